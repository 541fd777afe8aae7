# Binned map pictures for IR drop and power density
import math
import re

import klayout.db as kdb
import klayout.lay as lay

# Picture width in pixels, and colour steps of the scale
WIDTH = 640
STEPS = 32

# Blue through cyan, green and yellow to red
STOPS = [(0.0, (0, 0, 160)), (0.25, (0, 160, 255)), (0.5, (0, 200, 0)), (0.75, (255, 220, 0)), (1.0, (230, 0, 0))]


def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, start), (high, end) in zip(STOPS, STOPS[1:]):
        if fraction <= high:
            part = (fraction - low) / (high - low)
            red, green, blue = (round(a + (b - a) * part) for a, b in zip(start, end))
            return (red << 16) | (green << 8) | blue
    return 0


def nice_ceiling(value):
    """The next of 1, 2, 2.5 and 5 times a power of ten at or above value."""
    if value <= 0:
        return 1.0
    power = 10 ** math.floor(math.log10(value))
    for step in (1, 2, 2.5, 5, 10):
        if step * power >= value * 0.999:
            return step * power
    return 10 * power


def read_def_outlines(path, block=None):
    """The die's outline and the placed boxes of one block master from a DEF, in um."""
    text_units = 1000
    die = []
    boxes = []
    block_pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                text_units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = [(numbers[i] / text_units, numbers[i + 1] / text_units) for i in range(0, len(numbers), 2)]
                if len(die) == 2:
                    (x0, y0), (x1, y1) = die
                    die = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
            elif block and line.lstrip().startswith("- "):
                match = block_pattern.match(line)
                if match and match.group(2) == block[0]:
                    x, y = int(match.group(3)) / text_units, int(match.group(4)) / text_units
                    width, height = block[1]
                    if match.group(5) in ("R90", "R270", "MXR90", "MYR90", "E", "W", "FE", "FW"):
                        width, height = height, width
                    boxes.append((match.group(1).replace("\\", ""), x, y, x + width, y + height))
            elif line.startswith("END COMPONENTS"):
                break
    if not die:
        raise ValueError(f"{path} has no DIEAREA")
    return die, boxes


def render(path, bins, bin_size, die, outlines, title, unit, full_scale=None, labels=5):
    """Draws bins {(column, row): value} of bin_size um over the die, with outlines and a colour scale."""
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("MAP")
    worst = max(bins.values()) if bins else 0.0
    scale = full_scale or nice_ceiling(worst)

    # Paint bins, merged along each row by colour step
    layers = [layout.layer(step + 1, 0) for step in range(STEPS)]
    rows = {}
    for (column, row), value in bins.items():
        rows.setdefault(row, []).append((column, min(STEPS - 1, int(STEPS * value / scale))))
    for row, cells in rows.items():
        cells.sort()
        runs = []
        for column, step in cells:
            if runs and column == runs[-1][1] + 1 and step == runs[-1][2]:
                runs[-1][1] = column
            else:
                runs.append([column, column, step])
        for first, last, step in runs:
            top.shapes(layers[step]).insert(kdb.DBox(first * bin_size, row * bin_size, (last + 1) * bin_size,
                                                     (row + 1) * bin_size))

    # Draw the die and the outlines
    edge = layout.layer(100, 0)
    text = layout.layer(101, 0)
    xs = [x for x, _ in die]
    ys = [y for _, y in die]
    width = max(xs) - min(xs)
    height = max(ys) - min(ys)
    line = max(width, height) / 300
    for points in [die] + [[(x0, y0), (x0, y1), (x1, y1), (x1, y0)] for _, x0, y0, x1, y1 in outlines]:
        closed = [kdb.DPoint(x, y) for x, y in points + points[:1]]
        top.shapes(edge).insert(kdb.DPath(closed, line))

    # Add the colour scale at the right with its labels
    bar_x = max(xs) + 0.04 * width
    bar_width = 0.04 * width
    for step in range(STEPS):
        top.shapes(layers[step]).insert(kdb.DBox(bar_x, min(ys) + height * step / STEPS, bar_x + bar_width,
                                                 min(ys) + height * (step + 1) / STEPS))
    size = max(width, height) / 45
    for index in range(labels):
        value = scale * index / (labels - 1)
        label = f"{value:g} {unit}"
        top.shapes(text).insert(kdb.DText(label, kdb.DTrans(bar_x + 1.3 * bar_width,
                                                            min(ys) + height * index / (labels - 1) - size / 2)))
    top.shapes(text).insert(kdb.DText(title, kdb.DTrans(min(xs), max(ys) + 0.02 * height)))

    # Render at about 640 pixels across
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "0")
    view.show_layout(layout, False)
    view.max_hier()
    for step in range(STEPS):
        properties = lay.LayerProperties()
        properties.source = f"{step + 1}/0"
        properties.fill_color = colour((step + 0.5) / STEPS)
        properties.frame_color = properties.fill_color
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    for source, fill in (("100/0", 0x606060), ("101/0", 0x000000)):
        properties = lay.LayerProperties()
        properties.source = source
        properties.frame_color = fill
        properties.fill_color = fill
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    total_width = bar_x + 4.5 * bar_width - min(xs)
    total_height = 1.08 * height
    view.zoom_box(kdb.DBox(min(xs) - 0.01 * width, min(ys) - 0.02 * height, min(xs) + total_width,
                           min(ys) + total_height))
    pixels = round(WIDTH * total_height / total_width)
    view.save_image(path, WIDTH, pixels)
    return worst, scale
