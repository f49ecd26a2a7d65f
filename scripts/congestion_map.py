#!/usr/bin/env python3
# usage: congestion_map.py USAGE.csv PNG
import csv
import sys

from png import write_png

SIZE = 480
TILE = 4
SCALE = [(0.0, (255, 255, 255)), (0.4, (255, 240, 160)), (0.7, (250, 160, 60)), (1.0, (200, 20, 20))]


def colour_of(usage):
    for (low, low_colour), (high, high_colour) in zip(SCALE, SCALE[1:]):
        if usage <= high:
            share = (usage - low) / (high - low)
            return tuple(round(a + (b - a) * share) for a, b in zip(low_colour, high_colour))
    return (90, 0, 90)


def main():
    with open(sys.argv[1]) as handle:
        rows = list(csv.DictReader(handle))
    if not rows:
        print(f"FAIL no gcells in {sys.argv[1]}")
        return 1
    width = max(float(row["x1"]) for row in rows)
    height = max(float(row["y1"]) for row in rows)
    scale = SIZE / max(width, height)

    # Gcells are averaged in tiles of TILE x TILE, because single gcells are too small to read.
    step = (float(rows[0]["x1"]) - float(rows[0]["x0"])) * TILE
    tiles = {}
    for row in rows:
        key = (int(float(row["x0"]) / step), int(float(row["y0"]) / step))
        tiles.setdefault(key, []).append(float(row["usage"]))
    pixels = [[(255, 255, 255)] * SIZE for _ in range(SIZE)]
    for (column, line), usages in tiles.items():
        colour = colour_of(sum(usages) / len(usages))
        for y in range(int(line * step * scale), min(SIZE, int((line + 1) * step * scale))):
            for x in range(int(column * step * scale), min(SIZE, int((column + 1) * step * scale))):
                pixels[SIZE - 1 - y][x] = colour
    write_png(sys.argv[2], pixels)
    worst = max(sum(usages) / len(usages) for usages in tiles.values())
    print(f"{len(rows)} gcells drawn into {sys.argv[2]} in {step:.2f} um tiles, worst tile usage {worst:.2f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
