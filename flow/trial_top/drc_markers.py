import argparse
import re
import sys
import xml.etree.ElementTree as tree
from collections import Counter

# A marker within this distance of the block's outline counts as the block's edge. It is the widest space rule of
# the stack (TM2.b, 2.0 um), so a fault between a top wire and a block shape near the edge lands here.
EDGE_BAND = 2.0

# Only the top's grid draws TopMetal2 and TopVia2, so their markers belong to the top wherever they lie.
TOP_RULES = ('TM2.', 'TV2.')

LOCATIONS = ('inside', 'edge', 'top')
NUMBER = r'-?\d+(?:\.\d*)?(?:e-?\d+)?'
GEOMETRY = ('polygon', 'box', 'edge', 'edge-pair', 'path')


class Unparsed(Exception):
    pass


def block_outline(def_path, lef_path, block):
    with open(def_path) as source:
        text = source.read()
    units = re.search(r'^UNITS DISTANCE MICRONS (\d+) ;', text, re.M)
    place = re.search(rf'^\s*- (\S+) {re.escape(block)} \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;', text, re.M)
    if not units or not place:
        raise Unparsed(f'{def_path}: no placed instance of {block}')
    if place.group(4) != 'N':
        raise Unparsed(f'{def_path}: {block} in orientation {place.group(4)}, only N is handled')
    with open(lef_path) as source:
        lef = source.read()
    macro = re.search(rf'^MACRO {re.escape(block)}\n(.*?)^END {re.escape(block)}', lef, re.M | re.S)
    size = macro and re.search(rf'^\s*SIZE ({NUMBER}) BY ({NUMBER}) ;', macro.group(1), re.M)
    if not size:
        raise Unparsed(f'{lef_path}: no SIZE of {block}')
    scale = int(units.group(1))
    x, y = int(place.group(2)) / scale, int(place.group(3)) / scale
    return x, y, x + float(size.group(1)), y + float(size.group(2))


def marker_box(values, where):
    points = []
    for value in values:
        kind, _, data = (value.text or '').partition(': ')
        if kind in GEOMETRY:
            pairs = re.findall(rf'({NUMBER}),({NUMBER})', data)
            rest = re.sub(rf'{NUMBER},{NUMBER}|\b(?:w|bx|ex)={NUMBER}|\br=(?:true|false)', '', data)
            if not pairs or not re.fullmatch(r'[\s();|/]*', rest):
                raise Unparsed(f'{where}: unparsed {kind} value {data[:80]}')
            points += [(float(x), float(y)) for x, y in pairs]
        elif kind not in ('float', 'text', 'string', 'int'):
            raise Unparsed(f'{where}: unknown value {(value.text or "")[:80]}')
    if not points:
        raise Unparsed(f'{where}: marker without geometry')
    xs, ys = zip(*points)
    return min(xs), min(ys), max(xs), max(ys)


def location(box, outline):
    x1, y1, x2, y2 = box
    left, bottom, right, top = outline
    if x2 < left - EDGE_BAND or x1 > right + EDGE_BAND or y2 < bottom - EDGE_BAND or y1 > top + EDGE_BAND:
        return 'top'
    if x1 >= left + EDGE_BAND and x2 <= right - EDGE_BAND and y1 >= bottom + EDGE_BAND and y2 <= top - EDGE_BAND:
        return 'inside'
    return 'edge'


def count(report, top_cell, block, outline):
    try:
        root = tree.parse(report).getroot()
    except (OSError, tree.ParseError) as error:
        raise Unparsed(f'{report}: {error}')
    if root.tag != 'report-database' or root.find('items') is None or root.find('categories') is None:
        raise Unparsed(f'{report}: not a finished marker database')
    if root.findtext('top-cell') != top_cell:
        raise Unparsed(f'{report}: top cell {root.findtext("top-cell")}, expected {top_cell}')

    # parents of each cell, to place a marker that the deck reports inside a cell of the hierarchy
    parents = {}
    for cell in root.iter('cell'):
        if cell.find('name') is None:
            continue
        name = cell.findtext('name')
        variant = cell.findtext('variant') or ''
        key = f'{name}:{variant}' if variant else name
        parents[key] = [reference.findtext('parent') for reference in cell.iter('ref')]

    def below_block(key, seen=()):
        if key.split(':')[0] == block:
            return True
        if key in seen:
            return False
        return any(below_block(parent, seen + (key,)) for parent in parents.get(key, []) if parent)

    markers = Counter()
    for number, item in enumerate(root.find('items').iter('item')):
        where = f'{report} item {number}'
        rule = (item.findtext('category') or '').strip("'")
        cell = item.findtext('cell') or ''
        values = item.find('values')
        if not rule or values is None:
            raise Unparsed(f'{where}: no rule or values')
        box = marker_box(values.iter('value'), where)
        if rule.startswith(TOP_RULES):
            place = 'top'
        elif cell.split(':')[0] == top_cell:
            place = location(box, outline)
        elif below_block(cell):
            place = 'inside'
        elif cell in parents:
            place = 'top'
        else:
            raise Unparsed(f'{where}: marker in unknown cell {cell}')
        markers[rule, place] += int(item.findtext('multiplicity') or 1)
    return markers


def run_time(log):
    with open(log) as source:
        found = re.findall(rf"KLayout DRC run for tables '.*' completed in ({NUMBER}) seconds", source.read())
    if len(found) != 1:
        raise Unparsed(f'{log}: no completion line of the deck')
    return float(found[0])


def main():
    parser = argparse.ArgumentParser(description='markers of the trial top DRC by rule and place')
    parser.add_argument('--def', dest='def_path', required=True)
    parser.add_argument('--lef', required=True)
    parser.add_argument('--top', default='trial_top')
    parser.add_argument('--block', default='barataria_dmc')
    parser.add_argument('--session', action='append', required=True, metavar='NAME:REPORT:LOG')
    parser.add_argument('--seconds', required=True, help='file with the wall time of all sessions')
    arguments = parser.parse_args()

    try:
        outline = block_outline(arguments.def_path, arguments.lef, arguments.block)
        markers = Counter()
        sessions = []
        for session in arguments.session:
            name, report, log = session.split(':')
            markers += count(report, arguments.top, arguments.block, outline)
            sessions.append(f'{name} {run_time(log):.0f} s')
        with open(arguments.seconds) as source:
            seconds = int(source.read().strip())
    except (Unparsed, OSError, ValueError) as error:
        print(f'error: {error}')
        return 1

    places = Counter()
    for (rule, place), markers_here in markers.items():
        places[place] += markers_here
    total = sum(places.values())
    print(f'trial top drc: {total} markers ({places["inside"]} inside the block\'s outline, {places["edge"]} at its '
          f'edge, {places["top"]} in the top\'s wiring), wall time {seconds} s (sessions {", ".join(sessions)})')
    for rule in sorted({rule for rule, place in markers}):
        counts = ' '.join(str(markers[rule, place]) for place in LOCATIONS)
        print(f'rule {rule} {counts}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
