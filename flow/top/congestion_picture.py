# Global-route congestion picture of the top
# Paints congestion_map.py's table: each bin's share of the busiest layer's tracks, blue at none through red at
# all of them or more, on a black die with the slices outlined in grey. Two pixels a micron.
import csv
import sys
from pathlib import Path

import klayout.lay as lay

from ir_map import colour

SCALE = 2


def main():
    table, outline, picture = Path(sys.argv[1]), Path(sys.argv[2]), Path(sys.argv[3])
    slices = []
    for line in outline.read_text().splitlines():
        word, *values = line.split()
        numbers = [int(value) / 1000 for value in values]
        if word == "die":
            width, height = numbers[2], numbers[3]
        else:
            slices.append(numbers)
    columns, rows = round(width * SCALE), round(height * SCALE)
    image = lay.PixelBuffer(columns, rows)
    image.fill(0xff000000)
    with open(table) as stream:
        for row in csv.DictReader(stream):
            x0, y0, x1, y1 = (float(row[key]) for key in ("x0", "y0", "x1", "y1"))
            share = min(float(row["share"]), 1.0)
            if share <= 0:
                continue
            for x in range(round(x0 * SCALE), min(round(x1 * SCALE), columns)):
                for y in range(round(y0 * SCALE), min(round(y1 * SCALE), rows)):
                    image.set_pixel(x, rows - 1 - y, colour(share))
    for x0, y0, x1, y1 in slices:
        for x in range(round(x0 * SCALE), min(round(x1 * SCALE), columns)):
            for y in (round(y0 * SCALE), min(round(y1 * SCALE), rows - 1)):
                image.set_pixel(x, rows - 1 - y, 0xffb0b0b0)
        for y in range(round(y0 * SCALE), min(round(y1 * SCALE), rows)):
            for x in (round(x0 * SCALE), min(round(x1 * SCALE), columns - 1)):
                image.set_pixel(x, rows - 1 - y, 0xffb0b0b0)
    image.write_png(str(picture))
    print(f"congestion_picture: wrote {picture}")


if __name__ == "__main__":
    main()
