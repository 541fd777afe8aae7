# Power density and toggle rate maps of the workload
import argparse
import csv
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import picture  # noqa: E402
from ir_map import read_outline  # noqa: E402

# Bins a picture across
BINS = 120

# Output pins of the kit's cells, whose toggles stand for a cell's activity
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK"}

ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def report(message):
    print(f"activity_map: {message}", flush=True)


def fail(message):
    sys.exit(f"activity_map: error: {message}")


def read_cells(path, with_part):
    """Each cell's box in um and its power in watts."""
    cells = []
    with open(path) as stream:
        table = csv.DictReader(stream, delimiter="\t")
        for number, row in enumerate(table, start=2):
            try:
                box = tuple(int(row[key]) / 1000 for key in ("x0", "y0", "x1", "y1"))
                cells.append((row["part"] if with_part else "slice", row["instance"], box, float(row["watts"])))
            except (KeyError, TypeError, ValueError):
                fail(f"{path} line {number} cannot be parsed")
    if not cells:
        fail(f"{path} holds no cell")
    return cells


def read_activity(path):
    """Output toggles per second of each instance, and the clock's cycle rate, from the run's activity."""
    toggles = {}
    cycle_rate = None
    with open(path) as stream:
        for number, line in enumerate(stream, start=1):
            line = line.rstrip("\n")
            match = ACTIVITY.match(line)
            if match is None:
                if line.startswith("set "):
                    fail(f"{path} line {number} cannot be parsed: {line[:80]}")
                continue
            name = match.group(1).replace("\\", "")
            rate = float(match.group(2))
            if name == "clk":
                cycle_rate = rate / 2
            instance, _, pin = name.rpartition(".")
            if instance and pin in OUTPUT_PINS:
                toggles[instance] = toggles.get(instance, 0.0) + rate
    if cycle_rate is None or not toggles:
        fail(f"{path} gives no clk port or no cell output")
    return toggles, cycle_rate


def density(cells, size):
    """Each bin's power in W/mm2, with each cell's power spread over its own area."""
    bins = {}
    for _, _, (x0, y0, x1, y1), watts in cells:
        per_area = watts / max((x1 - x0) * (y1 - y0), 1e-6) / 1e-6
        for column in range(int(x0 // size), int(x1 // size) + 1):
            for row in range(int(y0 // size), int(y1 // size) + 1):
                width = min(x1, (column + 1) * size) - max(x0, column * size)
                height = min(y1, (row + 1) * size) - max(y0, row * size)
                if width > 0 and height > 0:
                    bins[(column, row)] = bins.get((column, row), 0.0) + per_area * width * height / size / size
    return bins


def main():
    parser = argparse.ArgumentParser(description="Draws the workload's power density and the slice's toggle rate")
    parser.add_argument("--flat", required=True, help="folder of the flat IR analysis")
    parser.add_argument("--slice-activity", required=True, help="the slice run's activity/activity.tcl")
    parser.add_argument("--title", default="power virus")
    parser.add_argument("--out", required=True, help="folder for the pictures")
    arguments = parser.parse_args()
    paths = {name: os.path.join(arguments.flat, name) for name in ("cells.tsv", "slice_cells.tsv", "outline.txt")}
    for path in list(paths.values()) + [arguments.slice_activity]:
        if not os.path.isfile(path):
            fail(f"missing {path}")
    os.makedirs(arguments.out, exist_ok=True)

    # Read the placed cells of the flat design and of the slice alone
    die, slices = read_outline(paths["outline.txt"])
    with open(paths["outline.txt"]) as stream:
        block = next((tuple(int(value) / 1000 for value in line.split()[1:5]) for line in stream
                      if line.startswith("block ")), None)
    if block is None:
        fail(f"{paths['outline.txt']} gives no slice outline")
    flat_cells = read_cells(paths["cells.tsv"], True)
    slice_cells = read_cells(paths["slice_cells.tsv"], False)
    block_die = [(block[0], block[1]), (block[0], block[3]), (block[2], block[3]), (block[2], block[1])]

    # Draw the power density over the L and over the slice alone
    total = sum(watts for *_, watts in flat_cells)
    extent = max(max(x for x, _ in die), max(y for _, y in die))
    size = extent / BINS
    worst, scale = picture.render(os.path.join(arguments.out, "power_flat.png"), density(flat_cells, size), size,
                                  die, slices, f"{arguments.title}: power density, {total * 1e3:.0f} mW", "W/mm2")
    report(f"flat: {total * 1e3:.1f} mW over {len(flat_cells)} cells, worst {worst:.2f} W/mm2 in {size:.1f} um bins")
    slice_total = sum(watts for *_, watts in slice_cells)
    size = max(block[2] - block[0], block[3] - block[1]) / (BINS / 2)
    worst, scale = picture.render(os.path.join(arguments.out, "power_slice.png"), density(slice_cells, size),
                                  size, block_die, [],
                                  f"{arguments.title}: slice power density, {slice_total * 1e3:.1f} mW", "W/mm2")
    report(f"slice: {slice_total * 1e3:.2f} mW over {len(slice_cells)} cells, worst {worst:.2f} W/mm2 in "
           f"{size:.2f} um bins")

    # Draw the slice's mean output toggle rate per cycle in each bin
    toggles, cycle_rate = read_activity(arguments.slice_activity)
    sums = {}
    unmatched = 0
    for _, name, (x0, y0, x1, y1), _ in slice_cells:
        if name not in toggles:
            unmatched += 1
            continue
        key = (int((x0 + x1) / 2 // size), int((y0 + y1) / 2 // size))
        total_rate, count = sums.get(key, (0.0, 0))
        sums[key] = (total_rate + toggles[name], count + 1)
    bins = {key: 100 * total_rate / count / cycle_rate for key, (total_rate, count) in sums.items()}

    # Scale to the 99th percentile, since the clock buffers' 200% would leave the logic dark
    ranked = sorted(bins.values())
    worst, scale = picture.render(os.path.join(arguments.out, "toggle_slice.png"), bins, size, block_die, [],
                                  f"{arguments.title}: slice output toggles a cycle, mean a cell", "%",
                                  picture.nice_ceiling(ranked[int(0.99 * (len(ranked) - 1))]))
    report(f"slice toggles: clock {cycle_rate / 1e6:.0f} MHz, {len(toggles)} cells with outputs, {unmatched} placed "
           f"cells without, worst bin {worst:.1f}% a cycle")
    report(f"wrote power_flat.png, power_slice.png and toggle_slice.png to {arguments.out}")


if __name__ == "__main__":
    main()
