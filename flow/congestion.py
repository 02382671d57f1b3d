#!/usr/bin/env python3
"""Draw the global-route congestion map (PNG) from flow/congestion_dump.tcl's dump."""

import sys

import numpy as np

from picture import write_png

MACRO = (60, 60, 60)
BLOCKAGE = (200, 200, 200)
OVERFLOW = (170, 0, 170)

# usage over capacity, and its colour
SCALE = [(0.0, (255, 255, 255)), (0.5, (120, 200, 120)), (0.8, (240, 220, 60)), (1.0, (220, 40, 30))]


def colour_of(ratio):
    if ratio > 1.0:
        return OVERFLOW
    for (low, low_colour), (high, high_colour) in zip(SCALE, SCALE[1:]):
        if ratio <= high:
            weight = (ratio - low) / (high - low)
            return tuple(int(a + weight * (b - a)) for a, b in zip(low_colour, high_colour))
    return SCALE[-1][1]


def main(dump_path, png_path, size=700):
    die = None
    grid_x = grid_y = None
    macros, blockages, gcells = [], [], []
    for line in open(dump_path):
        fields = line.split()
        if fields[0] == "die":
            die = [int(value) for value in fields[1:5]]
        elif fields[0] == "grid_x":
            grid_x = [int(value) for value in fields[1:]]
        elif fields[0] == "grid_y":
            grid_y = [int(value) for value in fields[1:]]
        elif fields[0] == "macro":
            macros.append([int(value) for value in fields[1:5]])
        elif fields[0] == "blockage":
            blockages.append([int(value) for value in fields[1:5]])
        elif fields[0] == "gcell":
            gcells.append((fields[1], fields[2], int(fields[3]), int(fields[4]), float(fields[5]), float(fields[6])))
        else:
            raise SystemExit(f"{dump_path}: unknown line: {line.strip()}")
    if die is None or not grid_x or not grid_y or not gcells:
        raise SystemExit(f"{dump_path}: die, grid or gcells missing")

    # Capacity and usage add up over the layers of one direction.
    shape = (len(grid_x), len(grid_y))
    capacity = {"HORIZONTAL": np.zeros(shape), "VERTICAL": np.zeros(shape)}
    usage = {"HORIZONTAL": np.zeros(shape), "VERTICAL": np.zeros(shape)}
    layers = {}
    for layer, direction, x, y, cap, used in gcells:
        capacity[direction][x, y] += cap
        usage[direction][x, y] += used
        total = layers.setdefault(layer, [0, 0, 0])
        total[0] += used
        total[1] += cap
        total[2] += used > cap
    ratio = np.zeros(shape)
    for direction in capacity:
        with np.errstate(divide="ignore", invalid="ignore"):
            share = np.where(capacity[direction] > 0, usage[direction] / capacity[direction], 0.0)
        ratio = np.maximum(ratio, share)

    for layer, (used, cap, over) in sorted(layers.items()):
        print(f"{layer}: usage {used} of {cap} tracks ({100.0 * used / max(cap, 1):.1f}%), {over} gcells over capacity")
    print(f"worst gcell: {ratio.max():.2f} of capacity; gcells above 0.9: {int((ratio > 0.9).sum())}")

    x0, y0, x1, y1 = die
    scale = size / max(x1 - x0, y1 - y0)
    image = np.full((size, size, 3), 255, dtype=np.uint8)

    def fill(box, colour):
        left = int((box[0] - x0) * scale)
        right = max(left + 1, int((box[2] - x0) * scale))
        top = size - int((box[3] - y0) * scale)
        bottom = max(top + 1, size - int((box[1] - y0) * scale))
        image[max(top, 0):bottom, max(left, 0):right] = colour

    edges_x = grid_x + [x1]
    edges_y = grid_y + [y1]
    for x in range(shape[0]):
        for y in range(shape[1]):
            fill([edges_x[x], edges_y[y], edges_x[x + 1], edges_y[y + 1]], colour_of(ratio[x, y]))
    def outline(box, colour):
        for edge in ([box[0], box[1], box[2], box[1]], [box[0], box[3], box[2], box[3]],
                     [box[0], box[1], box[0], box[3]], [box[2], box[1], box[2], box[3]]):
            fill(edge, colour)

    for box in blockages:
        outline(box, BLOCKAGE)
    for box in macros:
        outline(box, MACRO)
    write_png(png_path, image)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
