#!/usr/bin/env python3
import argparse
import math
import os
import statistics
import struct
import zlib

PIXELS_PER_CELL = 3
WHITE = (255, 255, 255)
GREY = (128, 128, 128)
# an SRAM's obstruction fills its grid cells, so they are drawn apart from the wiring
SRAM = (64, 64, 64)
BLACK = (0, 0, 0)
OVERFLOW = (255, 0, 255)

# colour stops by usage over capacity, dark blue up to the first and red at the last
STOPS = [
    (0.50, (0, 0, 140)),
    (0.70, (0, 170, 60)),
    (0.85, (255, 220, 0)),
    (1.00, (220, 0, 0)),
]

LEGEND_GAP = 8
LEGEND_HEIGHT = 12
TICK = 4


def fail(message):
    raise SystemExit(f"congestion map: {message}")


def colour(ratio):
    if ratio is None:
        return BLACK
    if ratio > 1.0:
        return OVERFLOW
    if ratio <= STOPS[0][0]:
        return STOPS[0][1]
    for (low, low_colour), (high, high_colour) in zip(STOPS, STOPS[1:]):
        if ratio <= high:
            part = (ratio - low) / (high - low)
            return tuple(round(a + (b - a) * part) for a, b in zip(low_colour, high_colour))
    return STOPS[-1][1]


def numbers(fields):
    values = [float(field) for field in fields]
    if not all(math.isfinite(value) for value in values):
        raise ValueError
    return values


def read_map(path):
    die = core = layers = None
    srams = []
    cells = []
    with open(path) as table:
        for number, line in enumerate(table, 1):
            line = line.rstrip("\n")
            fields = line.split("\t")
            kind = fields[0]
            try:
                if kind in ("die", "core") and len(fields) == 5:
                    box = numbers(fields[1:])
                    if kind == "die":
                        die = box
                    else:
                        core = box
                elif kind == "sram" and len(fields) == 6:
                    srams.append(numbers(fields[2:]))
                elif kind == "x0_um" and layers is None:
                    names = [field.rsplit("_", 1)[0] for field in fields[4::2]]
                    expected = ["x0_um", "y0_um", "x1_um", "y1_um"]
                    for name in names:
                        expected += [f"{name}_usage", f"{name}_capacity"]
                    if not names or fields != expected:
                        raise ValueError
                    layers = names
                elif layers is not None and len(fields) == 4 + 2 * len(layers):
                    values = numbers(fields)
                    if values[2] <= values[0] or values[3] <= values[1] or min(values[4:]) < 0:
                        raise ValueError
                    cells.append(values)
                else:
                    raise ValueError
            except ValueError:
                fail(f"{path}:{number}: cannot parse line '{line}'")
    if die is None or core is None:
        fail(f"{path}: no die or core outline")
    if not cells:
        fail(f"{path}: the grid is empty")
    return die, core, srams, layers, cells


# A layer without capacity that still carries usage counts as over capacity. A cell without capacity on any layer
# reads None and is drawn black.
def worst_ratio(values):
    worst = None
    for usage, capacity in zip(values[4::2], values[5::2]):
        if capacity > 0:
            ratio = usage / capacity
        elif usage > 0:
            ratio = math.inf
        else:
            continue
        worst = ratio if worst is None else max(worst, ratio)
    return worst


def write_png(path, rows):
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    width = len(rows[0]) // 3
    raw = b"".join(b"\0" + bytes(row) for row in rows)
    with open(path + ".part", "wb") as picture:
        picture.write(b"\x89PNG\r\n\x1a\n")
        picture.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, len(rows), 8, 2, 0, 0, 0)))
        picture.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        picture.write(chunk(b"IEND", b""))
    os.replace(path + ".part", path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table")
    parser.add_argument("picture")
    arguments = parser.parse_args()

    die, core, srams, layers, cells = read_map(arguments.table)

    # scale from the usual cell width, so that the odd cell at the die edge keeps its own size
    scale = PIXELS_PER_CELL / statistics.median(values[2] - values[0] for values in cells)
    width = max(1, round((die[2] - die[0]) * scale))
    height = max(1, round((die[3] - die[1]) * scale))
    total_height = height + LEGEND_GAP + LEGEND_HEIGHT + TICK * 2
    rows = [bytearray(WHITE * width) for _ in range(total_height)]

    def column(x):
        return min(max(round((x - die[0]) * scale), 0), width)

    def row(y):
        return height - min(max(round((y - die[1]) * scale), 0), height)

    def fill(left, top, right, bottom, paint):
        for line in rows[top:bottom]:
            line[left * 3:right * 3] = bytes(paint) * (right - left)

    def frame(box):
        left, right = column(box[0]), max(column(box[2]) - 1, column(box[0]))
        top, bottom = row(box[3]), max(row(box[1]) - 1, row(box[3]))
        fill(left, top, right + 1, top + 1, GREY)
        fill(left, bottom, right + 1, bottom + 1, GREY)
        fill(left, top, left + 1, bottom + 1, GREY)
        fill(right, top, right + 1, bottom + 1, GREY)

    tolerance = 0.01
    worst = None
    over = 0
    empty = 0
    for values in cells:
        x0, y0, x1, y1 = values[:4]
        if x0 < die[0] - tolerance or y0 < die[1] - tolerance or x1 > die[2] + tolerance or y1 > die[3] + tolerance:
            fail(f"grid cell {x0} {y0} {x1} {y1} um lies outside the die")
        ratio = worst_ratio(values)
        if ratio is None:
            empty += 1
        elif ratio > 1.0:
            over += 1
        if ratio is not None and (worst is None or ratio > worst[0]):
            worst = (ratio, x0, y0)
        paint = colour(ratio)
        centre_x, centre_y = (x0 + x1) / 2, (y0 + y1) / 2
        if any(box[0] <= centre_x <= box[2] and box[1] <= centre_y <= box[3] for box in srams):
            paint = SRAM
        fill(column(x0), row(y1), column(x1), row(y0), paint)

    for box in srams:
        frame(box)
    frame(core)

    # legend: the scale from 0 to 100% over four fifths of the width with ticks every 10%, then the over-capacity colour
    strip_top = height + LEGEND_GAP
    strip_width = width * 4 // 5
    for x in range(strip_width):
        fill(x, strip_top, x + 1, strip_top + LEGEND_HEIGHT, colour(x / max(strip_width - 1, 1)))
    fill(strip_width + 10, strip_top, width, strip_top + LEGEND_HEIGHT, OVERFLOW)
    for tenth in range(11):
        x = min(tenth * strip_width // 10, strip_width - 1)
        length = TICK * 2 if tenth in (0, 5, 10) else TICK
        fill(x, strip_top + LEGEND_HEIGHT, x + 1, strip_top + LEGEND_HEIGHT + length, GREY)

    write_png(arguments.picture, rows)

    summary = f"{len(cells)} grid cells on {', '.join(layers)}, {over} over capacity"
    if empty:
        summary += f", {empty} without capacity"
    if worst is not None:
        summary += f", worst {100 * worst[0]:.1f}% at the cell from x {worst[1]:.1f} y {worst[2]:.1f} um"
    print(f"{summary}, drawn to {arguments.picture} ({width} by {total_height} pixels)")


if __name__ == "__main__":
    main()
