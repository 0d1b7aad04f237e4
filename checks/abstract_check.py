import argparse
import os
import sys
from collections import defaultdict

import klayout.db as db


class ParseError(Exception):
    pass


# statements each LEF section may hold; any other line is an error
STATEMENTS = {
    'library': {'VERSION', 'BUSBITCHARS', 'DIVIDERCHAR', 'NAMESCASESENSITIVE', 'UNITS', 'DATABASE', 'MACRO'},
    'macro': {'CLASS', 'FOREIGN', 'ORIGIN', 'SIZE', 'SYMMETRY', 'SITE', 'PIN', 'OBS'},
    'pin': {'DIRECTION', 'USE', 'SHAPE', 'PORT', 'ANTENNAPARTIALMETALAREA', 'ANTENNAPARTIALMETALSIDEAREA',
            'ANTENNAPARTIALCUTAREA', 'ANTENNADIFFAREA', 'ANTENNAMODEL', 'ANTENNAGATEAREA', 'ANTENNAMAXAREACAR',
            'ANTENNAMAXSIDEAREACAR', 'ANTENNAMAXCUTCAR'},
    'port': {'LAYER', 'RECT', 'CLASS'},
    'obs': {'LAYER', 'RECT'},
}


class Abstract:
    def __init__(self):
        self.name = None
        self.units = None
        self.size = None
        self.origin = (0.0, 0.0)
        self.pins = {}
        self.uses = {}
        self.directions = {}
        self.obstructions = defaultdict(list)


def read_lef(path):
    abstract = Abstract()
    stack = ['library']
    layer = None
    pin = None
    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.split('#')[0].replace(';', ' ; ').split()
            if not words:
                continue
            where = f'{path}:{number}'
            section = stack[-1]
            keyword = words[0]
            if keyword == 'END':
                if section == 'library' and words[1:2] in (['LIBRARY'], ['UNITS']):
                    continue
                stack.pop()
                if not stack:
                    raise ParseError(f'{where}: END outside any section')
                if section == 'pin':
                    pin = None
                continue
            if section == 'library' and keyword == 'DATABASE':
                abstract.units = int(words[2])
            elif section == 'library' and keyword == 'MACRO':
                if abstract.name is not None:
                    raise ParseError(f'{where}: a second macro, {words[1]}')
                abstract.name = words[1]
                stack.append('macro')
            elif section == 'library' and keyword in STATEMENTS['library']:
                pass
            elif section == 'macro' and keyword == 'SIZE':
                abstract.size = (float(words[1]), float(words[3]))
            elif section == 'macro' and keyword == 'ORIGIN':
                abstract.origin = (float(words[1]), float(words[2]))
            elif section == 'macro' and keyword == 'PIN':
                pin = words[1]
                abstract.pins[pin] = []
                abstract.uses[pin] = 'SIGNAL'
                stack.append('pin')
            elif section == 'macro' and keyword == 'OBS':
                layer = None
                stack.append('obs')
            elif section == 'macro' and keyword in STATEMENTS['macro']:
                pass
            elif section == 'pin' and keyword == 'USE':
                abstract.uses[pin] = words[1]
            elif section == 'pin' and keyword == 'DIRECTION':
                abstract.directions[pin] = words[1]
            elif section == 'pin' and keyword == 'PORT':
                layer = None
                stack.append('port')
            elif section == 'pin' and keyword in STATEMENTS['pin']:
                pass
            elif section in ('port', 'obs') and keyword == 'LAYER':
                layer = words[1]
            elif section in ('port', 'obs') and keyword == 'RECT':
                if layer is None or len(words) != 6 or words[5] != ';':
                    raise ParseError(f'{where}: unparsed rectangle: {line.strip()}')
                box = tuple(float(value) for value in words[1:5])
                if section == 'port':
                    abstract.pins[pin].append((layer, box))
                else:
                    abstract.obstructions[layer].append(box)
            elif section == 'port' and keyword in STATEMENTS['port']:
                pass
            else:
                raise ParseError(f'{where}: unparsed line in {section}: {line.strip()}')
    if stack != ['library']:
        raise ParseError(f'{path}: ends inside {stack[-1]}')
    if abstract.name is None or abstract.size is None or abstract.units is None:
        raise ParseError(f'{path}: no macro, SIZE or database units')
    return abstract


# one line for the outline, then one for each pin rectangle, sorted
def pin_lines(abstract):
    lines = [f'outline {abstract.size[0]:.3f} {abstract.size[1]:.3f} {abstract.origin[0]:.3f} {abstract.origin[1]:.3f}']
    for name, pin_shapes in abstract.pins.items():
        for layer, box in pin_shapes:
            lines.append(f'pin {name} {abstract.directions.get(name, "-")} {abstract.uses[name]} {layer} '
                         + ' '.join(f'{value:.3f}' for value in box))
    return sorted(lines)


def read_lines(path):
    with open(path) as source:
        return [line.rstrip('\n') for line in source if line.strip() and not line.startswith('#')]


# stream layers of the pin shapes, labels and outline
def read_map(path):
    pins = {}
    labels = {}
    outline = None
    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.split()
            if not words or words[0].startswith('#'):
                continue
            if len(words) != 4:
                raise ParseError(f'{path}:{number}: unparsed line: {line.strip()}')
            name, purposes, layer, datatype = words[0], words[1].split(','), int(words[2]), int(words[3])
            if name == 'NAME' and purposes[0].endswith('/PIN'):
                labels[purposes[0][:-4]] = (layer, datatype)
            elif name == 'DIEAREA':
                outline = (layer, datatype)
            elif purposes == ['PIN', 'LEFPIN']:
                pins[name] = (layer, datatype)
    if outline is None:
        raise ParseError(f'{path}: no DIEAREA layer')
    return pins, labels, outline


def main():
    parser = argparse.ArgumentParser(description='compare an abstract LEF with the layout it was made from')
    parser.add_argument('--lef', required=True)
    parser.add_argument('--gds')
    parser.add_argument('--write-pins', help='write the outline and pin rectangles of the LEF, and stop')
    parser.add_argument('--release-pins', help='outline and pin rectangles of the release whose pins must stay')
    parser.add_argument('--order', help='pin order view of this layout')
    parser.add_argument('--release-order', help='pin order view of the release whose pins must stay')
    parser.add_argument('--positions', choices=('release', 'own'), default='release',
                        help="'own' holds names, directions, uses, layers, edges and order, not the outline and places")
    parser.add_argument('--map', default=os.path.join(os.environ.get('PDK_ROOT', ''),
                                                      'ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map'))
    arguments = parser.parse_args()

    failures = []

    def verdict(name, ok, detail):
        print(f'{"PASS" if ok else "FAIL"} {name} {detail}')
        if not ok:
            failures.append(name)

    if arguments.write_pins:
        abstract = read_lef(arguments.lef)
        with open(arguments.write_pins, 'w') as output:
            output.write(f'# outline and pin rectangles of {abstract.name}, written by checks/abstract_check.py '
                         f'--write-pins\n')
            output.write('\n'.join(pin_lines(abstract)) + '\n')
        return 0

    release = (arguments.release_pins, arguments.order, arguments.release_order)
    if any(release) and not all(release):
        parser.error('--release-pins, --order and --release-order go together')
    if arguments.gds is None:
        parser.error('--gds is needed')
    print(f'abstract {arguments.lef} against layout {arguments.gds}')
    for path in (arguments.lef, arguments.gds, arguments.map) + (release if all(release) else ()):
        if not os.path.isfile(path):
            print(f'FAIL input {path} missing')
            print('abstract check: not run')
            return 1
    try:
        abstract = read_lef(arguments.lef)
        pin_layers, label_layers, outline_layer = read_map(arguments.map)
    except (ParseError, ValueError, IndexError) as error:
        print(f'FAIL parse {error}')
        print('abstract check: not run')
        return 1

    layout = db.Layout()
    layout.read(arguments.gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [abstract.name]:
        print(f'FAIL top_cell the layout has the top cells {tops}, the abstract is {abstract.name}')
        print('abstract check: 1 failed')
        return 1
    top = layout.top_cell()

    def dbu(value):
        return round(value / layout.dbu)

    def shapes(pair):
        index = layout.find_layer(*pair)
        return [] if index is None else list(top.shapes(index).each())

    # outline
    outlines = [shape.bbox() for shape in shapes(outline_layer)]
    origin = (-dbu(abstract.origin[0]), -dbu(abstract.origin[1]))
    expected = db.Box(origin[0], origin[1], origin[0] + dbu(abstract.size[0]), origin[1] + dbu(abstract.size[1]))
    if len(outlines) != 1:
        verdict('outline', False, f'{len(outlines)} outline shapes on {outline_layer[0]}/{outline_layer[1]}, expected one')
    else:
        verdict('outline', outlines[0] == expected,
                f'SIZE {abstract.size[0]} BY {abstract.size[1]} and ORIGIN {abstract.origin[0]} {abstract.origin[1]} against the '
                f'layout outline {outlines[0].to_s()} in database units of {layout.dbu} um')
        verdict('extent', top.bbox().inside(outlines[0]),
                f'all shapes and cells {top.bbox().to_s()} within the outline')

    # pin shapes of the layout by layer, and their labels
    layout_shapes = {}
    labels = defaultdict(list)
    for layer in sorted({layer for shapes_of_pin in abstract.pins.values() for layer, _ in shapes_of_pin}):
        if layer not in pin_layers or layer not in label_layers:
            verdict('layers', False, f'{layer} has no pin or label layer in {arguments.map}')
            continue
        boxes = set()
        for shape in shapes(pin_layers[layer]):
            if not shape.is_box() and not (shape.is_polygon() and shape.polygon.is_box()):
                verdict('layers', False, f'{layer} has a pin shape that is no rectangle at {shape.bbox().to_s()}')
                continue
            boxes.add(shape.bbox())
        layout_shapes[layer] = boxes
        for shape in shapes(label_layers[layer]):
            if shape.is_text():
                labels[layer].append((shape.text.string, db.Point(shape.text.trans.disp.x, shape.text.trans.disp.y)))

    # each pin's rectangles against the layout's pin shapes
    owner = {}
    mismatched = []
    for name, pin_shapes in abstract.pins.items():
        missing = []
        for layer, box in pin_shapes:
            rectangle = db.Box(origin[0] + dbu(box[0]), origin[1] + dbu(box[1]),
                               origin[0] + dbu(box[2]), origin[1] + dbu(box[3]))
            owner[(layer, rectangle)] = name
            if rectangle not in layout_shapes.get(layer, set()):
                missing.append(f'{layer} {rectangle.to_s()}')
        if not pin_shapes:
            mismatched.append(name)
            print(f'FAIL pin {name} has no shape in the abstract')
        elif missing:
            mismatched.append(name)
            print(f'FAIL pin {name}: no layout pin shape at {", ".join(missing)}')
    verdict('pin_shapes', not mismatched,
            f'{len(abstract.pins) - len(mismatched)} of {len(abstract.pins)} pins have every rectangle, on its layer, '
            f'among the layout\'s pin shapes')
    extra = [(layer, box) for layer, boxes in layout_shapes.items() for box in boxes if (layer, box) not in owner]
    for layer, box in extra[:20]:
        print(f'FAIL layout pin shape {layer} {box.to_s()} is no rectangle of the abstract')
    verdict('layout_shapes', not extra,
            f'{sum(len(boxes) for boxes in layout_shapes.values()) - len(extra)} of '
            f'{sum(len(boxes) for boxes in layout_shapes.values())} layout pin shapes are rectangles of the abstract')

    # labels: each names the pin whose rectangle it lies on, and each pin has one
    labelled = set()
    wrong = []
    for layer, texts in labels.items():
        for text, point in texts:
            on = {owner[(layer, box)] for box in layout_shapes[layer]
                  if box.contains(point) and (layer, box) in owner}
            if on == {text}:
                labelled.add(text)
            else:
                wrong.append(text)
                print(f'FAIL label {text} on {layer} at {point.to_s()} lies on '
                      f'{", ".join(sorted(on)) if on else "no pin rectangle of the abstract"}')
    unlabelled = sorted(set(abstract.pins) - labelled)
    for name in unlabelled[:20]:
        print(f'FAIL pin {name} has no label of its name on its layout pin shapes')
    verdict('labels', not wrong and not unlabelled,
            f'{len(labelled)} of {len(abstract.pins)} pins labelled on their own shapes, {len(wrong)} labels elsewhere')

    # no obstruction over a pin on its layer
    covered = sorted({name for name, pin_shapes in abstract.pins.items() for layer, box in pin_shapes
                      for obstruction in abstract.obstructions.get(layer, [])
                      if box[0] < obstruction[2] and obstruction[0] < box[2]
                      and box[1] < obstruction[3] and obstruction[1] < box[3]})
    verdict('pins_clear', not covered,
            f'{len(covered)} pins under an obstruction of their own layer'
            + (f', first {covered[0]}' if covered else ''))

    # pins, pin order and outline against the release whose pins must stay. A layout with pin positions of its own
    # keeps each pin's name, direction, use and layer and each signal pin's edge, layer and place in the order.
    if all(release):
        own = arguments.positions == 'own'
        current = pin_lines(abstract)
        kept = read_lines(arguments.release_pins)
        if own:
            current = sorted({' '.join(line.split()[:5]) for line in current if line.startswith('pin ')})
            kept = sorted({' '.join(line.split()[:5]) for line in kept if line.startswith('pin ')})
        moved = sorted(set(kept) - set(current))
        added = sorted(set(current) - set(kept))
        for line in (moved + added)[:20]:
            print(f'FAIL {"release only" if line in moved else "new only"}: {line}')
        what = 'pin name, direction, use and layer' if own else 'outline and pin rectangle'
        verdict('release_pins', not moved and not added,
                f'{len(set(kept) & set(current))} of {len(kept)} {what} lines of '
                f'{arguments.release_pins} equal, {len(added)} new')
        order = read_lines(arguments.order)
        release_order = read_lines(arguments.release_order)
        fields = 3 if own else None
        differing = [number for number, (line, old) in enumerate(zip(order, release_order), 1)
                     if line.split()[:fields] != old.split()[:fields]]
        for number in differing[:20]:
            print(f'FAIL pin order line {number}: {order[number - 1]} against {release_order[number - 1]}')
        verdict('release_pin_order', not differing and len(order) == len(release_order),
                f'{len(order)} lines against {len(release_order)} of {arguments.release_order}'
                + (' by pin, edge and layer' if own else '') + f', {len(differing)} differ')

    signal = [name for name, use in abstract.uses.items() if use not in ('POWER', 'GROUND')]
    print(f'abstract check: {len(failures)} failed; {len(signal)} signal and '
          f'{len(abstract.pins) - len(signal)} supply pins')
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
