import argparse
import os
import re
import sys

# A correct view agrees with the flat timing to within 5 ps, the rest being rounding of its tables and interpolation
# in load. A limit of 10 ps leaves room for that and still catches delays that lack the cell derate, 60 ps off at the
# fast corner and 150 ps at the slow one, and a view of the other corner on every arc but the holds near zero.
TOLERANCE_NS = 0.010


class ParseError(Exception):
    pass


class Group:
    def __init__(self, name, args, line):
        self.name = name
        self.args = args
        self.line = line
        self.attributes = {}
        self.groups = []

    def attribute(self, name, default=None):
        values = self.attributes.get(name)
        return values[0] if values else default

    def children(self, name):
        return [group for group in self.groups if group.name == name]


def split_arguments(text):
    return [item.strip().strip('"') for item in re.findall(r'\s*("[^"]*"|[^,]+)', text) if item.strip()]


def logical_lines(path):
    with open(path) as source:
        text = source.read()
    text = re.sub(r'/\*.*?\*/', lambda match: '\n' * match.group().count('\n'), text, flags=re.S)
    pending = ''
    start = 0
    for number, line in enumerate(text.split('\n'), 1):
        if not pending:
            start = number
        if line.rstrip().endswith('\\'):
            pending += line.rstrip()[:-1]
            continue
        yield start, (pending + line).strip()
        pending = ''
    if pending:
        raise ParseError(f'{path}:{start}: continued line runs past the end')


def parse_liberty(path):
    root = Group('root', [], 0)
    stack = [root]
    for number, text in logical_lines(path):
        if not text:
            continue
        opened = re.fullmatch(r'(\w+)\s*\((.*)\)\s*\{', text)
        simple = re.fullmatch(r'(\w+)\s*:\s*(.*?)\s*;', text)
        complex_attribute = re.fullmatch(r'(\w+)\s*\((.*)\)\s*;', text)
        if opened:
            group = Group(opened.group(1), split_arguments(opened.group(2)), number)
            stack[-1].groups.append(group)
            stack.append(group)
        elif text == '}':
            if len(stack) == 1:
                raise ParseError(f'{path}:{number}: unmatched closing brace')
            stack.pop()
        elif simple:
            stack[-1].attributes.setdefault(simple.group(1), []).append(simple.group(2).strip('"'))
        elif complex_attribute:
            stack[-1].attributes.setdefault(complex_attribute.group(1), []).append(
                split_arguments(complex_attribute.group(2)))
        else:
            raise ParseError(f'{path}:{number}: unparsed line: {text[:80]}')
    if len(stack) != 1:
        raise ParseError(f'{path}: group {stack[-1].name} opened at line {stack[-1].line} is not closed')
    libraries = root.children('library')
    if len(libraries) != 1:
        raise ParseError(f'{path}: {len(libraries)} library groups, expected one')
    return libraries[0]


def numbers(value):
    return [float(item) for item in ','.join(value).split(',')]


def lookup(table, templates, point):
    template = templates.get(table.args[0]) if table.args else None
    if template is None:
        raise ParseError(f'table at line {table.line} names no known template')
    axes = []
    for position in (1, 2):
        variable = template.attribute(f'variable_{position}')
        if variable is None:
            break
        index = table.attribute(f'index_{position}') or template.attribute(f'index_{position}')
        if variable not in point:
            raise ParseError(f'table at line {table.line} varies with {variable}, which the check does not set')
        axes.append((numbers(index), point[variable]))
    rows = [numbers([row]) for row in table.attribute('values')]

    def bracket(index, value):
        if not index[0] <= value <= index[-1]:
            raise ParseError(f'table at line {table.line}: {value} lies outside {index[0]} to {index[-1]}')
        if len(index) == 1:
            return 0, 0, 0.0
        lower = max(position for position in range(len(index) - 1) if index[position] <= value)
        return lower, lower + 1, (value - index[lower]) / (index[lower + 1] - index[lower])

    if len(axes) == 1:
        low, high, share = bracket(*axes[0])
        values = rows[0] if len(rows) == 1 else [row[0] for row in rows]
        return values[low] + share * (values[high] - values[low])
    row_low, row_high, row_share = bracket(*axes[0])
    column_low, column_high, column_share = bracket(*axes[1])

    def along(row):
        return rows[row][column_low] + column_share * (rows[row][column_high] - rows[row][column_low])

    return along(row_low) + row_share * (along(row_high) - along(row_low))


def read_constraints(path):
    load = None
    derates = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.split()
            if not words or words[0].startswith('#'):
                continue
            if words[0] in ('set_driving_cell', 'set_input_transition'):
                raise ParseError(f'{path}:{number}: the views are timed without {words[0]}')
            if words[0] == 'set_load':
                if len(words) != 3 or words[2] != '[all_outputs]':
                    raise ParseError(f'{path}:{number}: unparsed set_load: {line.strip()}')
                load = float(words[1])
            if words[0] == 'set_timing_derate':
                if len(words) != 4 or words[1] not in ('-early', '-late') or \
                        words[2] not in ('-cell_delay', '-net_delay'):
                    raise ParseError(f'{path}:{number}: unparsed set_timing_derate: {line.strip()}')
                derates[(words[1][1:], words[2][1:])] = float(words[3])
    if load is None:
        raise ParseError(f'{path}: no set_load on the outputs')
    for side in ('early', 'late'):
        derates.setdefault((side, 'cell_delay'), 1.0)
    return load, derates


def pins_of(cell):
    pins = {pin.args[0]: pin for pin in cell.children('pin')}
    for bus in cell.children('bus'):
        pins.update({pin.args[0]: pin for pin in bus.children('pin')})
    return pins


# The writer puts a port's early clock-to-output times in the timing group that has an sdf_cond and its late times
# in the one without. Its delays carry no on-chip derate, which the parent applies to the block's arcs as to any cell,
# whereas its setup and hold constraints already hold the derated clock and data paths. The view's delays are
# therefore derated here as the SDC derates cells.
def view_value(pin, row, templates, load, derates):
    arc, transition, clock = row['arc'], row['transition'], row['clock']
    groups = [group for group in pin.children('timing') if group.attribute('related_pin') == clock]
    if arc in ('setup', 'hold'):
        kind = f'{arc}_rising'
        matches = [group for group in groups if group.attribute('timing_type') == kind]
        table_name = f'{transition}_constraint'
        point = {'related_pin_transition': 0.0, 'constrained_pin_transition': 0.0}
        scale = 1.0
    else:
        matches = [group for group in groups if group.attribute('timing_type') == 'rising_edge']
        early = [group for group in matches if group.attribute('sdf_cond') is not None]
        late = [group for group in matches if group.attribute('sdf_cond') is None]
        if len(early) > 1 or len(late) > 1:
            return None, f'{len(matches)} rising_edge groups'
        matches = (early or late) if arc == 'delay_min' else (late or early)
        table_name = f'cell_{transition}'
        own = float(pin.attribute(f'{transition}_capacitance', pin.attribute('capacitance', '0')))
        point = {'input_net_transition': 0.0, 'total_output_net_capacitance': load + own}
        scale = derates[('early' if arc == 'delay_min' else 'late', 'cell_delay')]
    if len(matches) != 1:
        return None, f'{len(matches)} {arc} groups related to {clock}'
    tables = matches[0].children(table_name)
    if len(tables) != 1:
        return None, f'no {table_name} table'
    return scale * lookup(tables[0], templates, point), None


def main():
    parser = argparse.ArgumentParser(description='compare a Liberty view with the flat timing of the same layout')
    parser.add_argument('--liberty', required=True)
    parser.add_argument('--flat', required=True)
    parser.add_argument('--sdc', required=True)
    parser.add_argument('--database', required=True)
    parser.add_argument('--label', required=True)
    arguments = parser.parse_args()

    for path in (arguments.liberty, arguments.flat, arguments.sdc, arguments.database):
        if not os.path.isfile(path):
            print(f'FAIL {arguments.label}: {path} missing')
            print(f'liberty check ({arguments.label}): not run')
            return 1
    if os.path.getmtime(arguments.liberty) < os.path.getmtime(arguments.database):
        print(f'FAIL {arguments.label}: {arguments.liberty} is older than {arguments.database}')
        print(f'liberty check ({arguments.label}): not run')
        return 1

    try:
        library = parse_liberty(arguments.liberty)
        load, derates = read_constraints(arguments.sdc)
    except ParseError as error:
        print(f'FAIL {arguments.label}: {error}')
        print(f'liberty check ({arguments.label}): not run')
        return 1
    templates = {template.args[0]: template for template in library.children('lu_table_template')}
    cells = library.children('cell')
    if len(cells) != 1:
        print(f'FAIL {arguments.label}: {len(cells)} cells in {arguments.liberty}, expected one')
        return 1
    pins = pins_of(cells[0])

    with open(arguments.flat) as source:
        lines = source.read().splitlines()
    header = 'port direction arc transition clock flat_ns paths'.split()
    if not lines or lines[0].split('\t') != header:
        print(f'FAIL {arguments.label}: {arguments.flat} has no header line')
        return 1
    print(f'{arguments.label}: {arguments.liberty} against {arguments.flat}, output load {load} pF '
          f'and the view pin\'s own, input and clock slew 0, cell derates {derates[("early", "cell_delay")]} '
          f'early and {derates[("late", "cell_delay")]} late')

    compared = 0
    failed = 0
    for number, line in enumerate(lines[1:], 2):
        fields = line.split('\t')
        if len(fields) != len(header):
            print(f'FAIL {arguments.label}: {arguments.flat}:{number}: unparsed line: {line}')
            failed += 1
            continue
        row = dict(zip(header, fields))
        name = f'{row["port"]} {row["arc"]} {row["transition"]}'
        compared += 1
        if row['flat_ns'] == 'none':
            print(f'FAIL {name}: no flat timing')
            failed += 1
            continue
        flat = float(row['flat_ns'])
        pin = pins.get(row['port'])
        if pin is None:
            print(f'FAIL {name}: no pin in the view')
            failed += 1
            continue
        try:
            view, missing = view_value(pin, row, templates, load, derates)
        except ParseError as error:
            print(f'FAIL {name}: {error}')
            failed += 1
            continue
        if missing:
            print(f'FAIL {name}: missing arc, {missing}')
            failed += 1
            continue
        difference = view - flat
        verdict = 'PASS' if abs(difference) <= TOLERANCE_NS else 'FAIL'
        failed += verdict == 'FAIL'
        print(f'{verdict} {name} {row["clock"]}: view {view:.4f} flat {flat:.4f} difference {difference:+.4f} '
              f'limit {TOLERANCE_NS:.4f} ns')

    print(f'liberty check ({arguments.label}): {failed} of {compared} arcs failed')
    return 1 if failed or not compared else 0


if __name__ == '__main__':
    sys.exit(main())
