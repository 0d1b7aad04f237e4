import argparse
import re
import sys
from collections import defaultdict

BIN = 50000


class LefError(Exception):
    pass


def minimum_spacing(path):
    spacing = {}
    layer = None
    table = False
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] == 'LAYER' and len(words) == 2:
                layer = words[1]
                table = False
            elif layer and words[0] == 'END' and words[1:] == [layer]:
                layer = None
            elif layer and words[0] == 'SPACING':
                spacing[layer] = min(spacing.get(layer, float('inf')), float(words[1]))
            elif layer and words[0] == 'SPACINGTABLE':
                table = True
            elif layer and table and words[0] == 'WIDTH':
                spacing[layer] = min(spacing.get(layer, float('inf')), float(words[2]))
                table = False
    return spacing


def read_abstract(path):
    with open(path) as source:
        lines = source.read().split('\n')
    units = None
    size = None
    pins = defaultdict(list)
    uses = {}
    obstructions = defaultdict(list)
    obstruction_start = obstruction_end = None
    pin = layer = None
    for number, line in enumerate(lines):
        words = line.replace(';', ' ; ').split()
        if not words:
            continue
        where = f'{path}:{number + 1}'
        if words[:2] == ['DATABASE', 'MICRONS']:
            units = int(words[2])
        elif words[0] == 'SIZE':
            size = (float(words[1]), float(words[3]))
        elif words[0] == 'PIN' and obstruction_start is None:
            pin = words[1]
            uses[pin] = 'SIGNAL'
        elif pin and words[0] == 'USE':
            uses[pin] = words[1]
        elif pin and words == ['END', pin]:
            pin = None
        elif words[0] == 'OBS':
            obstruction_start = number
        elif obstruction_start is not None and obstruction_end is None:
            if words[0] == 'LAYER':
                layer = words[1]
            elif words[0] == 'RECT' and layer:
                obstructions[layer].append(rectangle(words, units, where))
            elif words == ['END']:
                obstruction_end = number
            else:
                raise LefError(f'{where}: unparsed line in the obstructions: {line.strip()}')
        elif pin and words[0] == 'LAYER':
            layer = words[1]
        elif pin and words[0] == 'RECT':
            pins[pin].append((layer, rectangle(words, units, where)))
        elif pin and words[0] in ('POLYGON', 'VIA', 'PATH'):
            raise LefError(f'{where}: pin {pin} has a {words[0].lower()} shape, only rectangles are cut around')
    if units is None or size is None:
        raise LefError(f'{path}: no database units or no SIZE')
    if obstruction_start is None or obstruction_end is None:
        raise LefError(f'{path}: no complete OBS section')
    return lines, units, size, pins, uses, obstructions, obstruction_start, obstruction_end


def rectangle(words, units, where):
    if units is None or len(words) < 6 or words[5] != ';':
        raise LefError(f'{where}: unparsed rectangle')
    return tuple(round(float(value) * units) for value in words[1:5])


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def subtract(box, cut):
    if not overlaps(box, cut):
        return [box]
    x1, y1, x2, y2 = box
    pieces = [(x1, y1, cut[0], y2), (cut[2], y1, x2, y2),
              (max(x1, cut[0]), y1, min(x2, cut[2]), cut[1]), (max(x1, cut[0]), cut[3], min(x2, cut[2]), y2)]
    return [piece for piece in pieces if piece[0] < piece[2] and piece[1] < piece[3]]


def bins(box):
    return range(box[0] // BIN, box[2] // BIN + 1)


def microns(value, units):
    text = f'{value / units:.4f}'.rstrip('0').rstrip('.')
    return text if text != '-0' else '0'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('technology')
    parser.add_argument('abstract')
    parser.add_argument('output')
    arguments = parser.parse_args()

    try:
        spacing = minimum_spacing(arguments.technology)
        lines, units, size, pins, uses, obstructions, start, end = read_abstract(arguments.abstract)
    except (LefError, OSError, ValueError, IndexError) as error:
        print(f'error: {error}')
        return 1
    outline = (0, 0, round(size[0] * units), round(size[1] * units))

    # signal pins on the outline
    inside = []
    for name, shapes in pins.items():
        if uses[name] in ('POWER', 'GROUND'):
            continue
        for layer, box in shapes:
            if box[0] > outline[0] and box[1] > outline[1] and box[2] < outline[2] and box[3] < outline[3]:
                inside.append(name)
    if inside:
        print(f'error: {len(inside)} signal pins touch no edge of the outline, first {inside[0]}')
        return 1

    # clearances: each pin shape grown by its layer's minimum spacing
    clearances = defaultdict(lambda: defaultdict(list))
    cleared = defaultdict(set)
    for name, shapes in pins.items():
        for layer, box in shapes:
            if layer not in spacing:
                print(f'error: pin {name} lies on {layer}, which has no spacing rule in {arguments.technology}')
                return 1
            grow = round(spacing[layer] * units)
            clearance = (box[0] - grow, box[1] - grow, box[2] + grow, box[3] + grow)
            for column in bins(clearance):
                clearances[layer][column].append((name, clearance))

    # obstructions cut back from the clearances
    result = {}
    for layer, boxes in obstructions.items():
        kept = []
        for box in boxes:
            pieces = [box]
            seen = set()
            for column in bins(box):
                for name, clearance in clearances[layer].get(column, []):
                    if clearance in seen or not overlaps(box, clearance):
                        continue
                    seen.add(clearance)
                    cleared[layer].add(name)
                    pieces = [part for piece in pieces for part in subtract(piece, clearance)]
            kept.extend(pieces)
        result[layer] = kept

    # no obstruction left within a clearance
    for layer, boxes in result.items():
        for box in boxes:
            for column in bins(box):
                for name, clearance in clearances[layer].get(column, []):
                    if overlaps(box, clearance):
                        print(f'error: obstruction on {layer} still reaches pin {name}')
                        return 1

    body = ['  OBS']
    for layer, boxes in result.items():
        if not boxes:
            continue
        body.append(f'    LAYER {layer} ;')
        body.extend(f'     RECT  {" ".join(microns(value, units) for value in box)} ;' for box in boxes)
    body.append('  END')
    with open(arguments.output, 'w') as output:
        output.write('\n'.join(lines[:start] + body + lines[end + 1:]))

    counts = ', '.join(f'{layer} {len(names)}' for layer, names in sorted(cleared.items())) or 'none'
    before = sum(len(boxes) for boxes in obstructions.values())
    after = sum(len(boxes) for boxes in result.values())
    print(f'abstract pins: {len(pins)} pins; obstruction cut back from the pins by layer: {counts}; '
          f'{before} obstruction rectangles became {after}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
