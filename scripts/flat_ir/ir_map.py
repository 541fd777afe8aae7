# IR drop map of one rail
import argparse
import csv
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import picture  # noqa: E402

# Bins a picture across
BINS = 200


def read_outline(path):
    """The die and slice outlines that the flat analysis wrote, in um."""
    die = []
    boxes = []
    with open(path) as stream:
        for line in stream:
            word, *values = line.split()
            if word == "die":
                numbers = [int(value) / 1000 for value in values]
                die = list(zip(numbers[0::2], numbers[1::2]))
            elif word == "slice":
                boxes.append((values[0],) + tuple(int(value) / 1000 for value in values[1:5]))
    return die, boxes


def main():
    parser = argparse.ArgumentParser(description="Draws the drop of each cell pin from a voltage file")
    parser.add_argument("--voltage", required=True, help="NET.voltage.csv of analyze_power_grid")
    parser.add_argument("--net", required=True, choices=("VDD", "VSS"))
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--def", dest="def_file", help="the level's DEF, for its die and slice outlines")
    parser.add_argument("--outline", help="outline.txt of the flat analysis, in place of a DEF")
    parser.add_argument("--block", default="tfu_slice")
    parser.add_argument("--block-def", help="the slice's DEF, for its size")
    parser.add_argument("--title", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # Read the outlines
    for path in (arguments.voltage, arguments.def_file or arguments.outline, arguments.block_def):
        if path and not os.path.isfile(path):
            sys.exit(f"ir_map: error: missing {path}")
    if arguments.outline:
        die, boxes = read_outline(arguments.outline)
    else:
        block = None
        if arguments.block_def:
            block_die, _ = picture.read_def_outlines(arguments.block_def)
            xs = [x for x, _ in block_die]
            ys = [y for _, y in block_die]
            block = (arguments.block, (max(xs) - min(xs), max(ys) - min(ys)))
        die, boxes = picture.read_def_outlines(arguments.def_file, block)

    # Bin the drop at each cell pin, the worst in each bin
    extent = max(max(x for x, _ in die) - min(x for x, _ in die), max(y for _, y in die) - min(y for _, y in die))
    size = extent / BINS
    bins = {}
    count = 0
    with open(arguments.voltage) as stream:
        rows = csv.reader(stream)
        header = next(rows, None)
        if header is None or header[3:6] != ["X location", "Y location", "Voltage"]:
            sys.exit(f"ir_map: error: {arguments.voltage} has the header {header}")
        for number, fields in enumerate(rows, start=2):
            try:
                x, y, volts = float(fields[3]), float(fields[4]), float(fields[5])
            except (IndexError, ValueError):
                sys.exit(f"ir_map: error: {arguments.voltage} line {number} cannot be parsed: {fields}")
            drop = 1e3 * (arguments.supply - volts if arguments.net == "VDD" else volts)
            key = (int(x // size), int(y // size))
            bins[key] = max(bins.get(key, drop), drop)
            count += 1
    if not count:
        sys.exit(f"ir_map: error: {arguments.voltage} holds no voltage")

    # Draw
    worst, scale = picture.render(arguments.out, bins, size, die, boxes, arguments.title, "mV")
    print(f"ir_map: {arguments.net}: worst {worst:.2f} mV over {count} pins, scale 0 to {scale:g} mV, "
          f"wrote {arguments.out}", flush=True)


if __name__ == "__main__":
    main()
