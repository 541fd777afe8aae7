# Abstract of a level
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from session import fail, log, microns, open_database  # noqa: E402

STAGE = "abstract"


def pin_boxes(block):
    """Returns each layer's pin rectangles, signal and supply apart, in dbu."""
    signal, supply = {}, {}
    for bterm in block.getBTerms():
        found = supply if bterm.getSigType() in ("POWER", "GROUND") else signal
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                rect = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
                found.setdefault(box.getTechLayer().getName(), []).append(rect)
    return signal, supply


def subtract(base, holes):
    """Cuts holes out of a rectangle and returns the rest as rectangles, on a grid of the holes' edges."""
    x0, y0, x1, y1 = base
    xs = sorted({x0, x1} | {min(max(x, x0), x1) for hole in holes for x in (hole[0], hole[2])})
    ys = sorted({y0, y1} | {min(max(y, y0), y1) for hole in holes for y in (hole[1], hole[3])})
    rects = []
    for low, high in zip(ys, ys[1:]):
        inside = [hole for hole in holes if hole[1] < high and hole[3] > low]
        start = None
        for left, right in zip(xs, xs[1:]):
            free = not any(hole[0] < right and hole[2] > left for hole in inside)
            if free and start is None:
                start = left
            if not free and start is not None:
                rects.append((start, low, left, high))
                start = None
        if start is not None:
            rects.append((start, low, xs[-1], high))
    return rects


def clearance(layer, size):
    """Returns the distance that clears a pin of its layer's cover, in whole pitches of the layer."""
    # The kit sets USEMINSPACING OBS OFF, so the router spaces a wire from the cover as from wide metal. On M4 to
    # M7 that is 0.072 um, more than one pitch, and a pin cleared by one pitch has no access point (DRT-0073).
    pitch = layer.getPitch()
    spacing = layer.getSpacing(size, size)
    return pitch * max(1, -(-spacing // pitch))


def outside(block):
    """Returns the rectangles of the die's bounding box outside its outline, in dbu: the top's notch."""
    # write_abstract_lef covers the whole bounding box, and the top's L leaves the texture L1 its notch.
    polygon = block.getDieAreaPolygon()
    if polygon.isRect():
        return []
    points = [(point.x(), point.y()) for point in polygon.getPoints()]
    edges = list(zip(points, points[1:] + points[:1]))

    def inside(x, y):
        crossings = 0
        for (x0, y0), (x1, y1) in edges:
            if (y0 > y) != (y1 > y) and x < x0 + (y - y0) * (x1 - x0) / (y1 - y0):
                crossings += 1
        return crossings % 2 == 1

    xs = sorted({x for x, _ in points})
    ys = sorted({y for _, y in points})
    return [(x0, y0, x1, y1) for x0, x1 in zip(xs, xs[1:]) for y0, y1 in zip(ys, ys[1:])
            if not inside((x0 + x1) / 2, (y0 + y1) / 2)]


def open_obstructions(text, block, pins):
    """Clears each pin of its layer's cover obstruction, so that the next level reaches it, and clears the area
    outside the die's outline on every layer."""
    tech = block.getTech()
    units = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    size = max(die.dx(), die.dy())
    section = re.search(r"^  OBS\n(.*?)^  END\n", text, re.S | re.M)
    if section is None:
        fail(STAGE, "the abstract has no obstructions")
    notch = outside(block)
    if notch:
        area = sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in notch) / units ** 2
        log(STAGE, f"{len(notch)} rectangles outside the outline left open on every layer, {area:.0f} um2")
    lines = []
    for layer, body in re.findall(r"^    LAYER (\S+) ;\n((?:     RECT .*\n)+)", section.group(1), re.M):
        covers = [tuple(round(float(value) * units) for value in rect.split())
                  for rect in re.findall(r"RECT\s+(.*?) ;", body)]
        if layer in pins:
            space = clearance(tech.findLayer(layer), size)
            holes = [(x0 - space, y0 - space, x1 + space, y1 + space) for x0, y0, x1, y1 in pins[layer]]
            covers = [rect for cover in covers for rect in subtract(cover, holes)]
            log(STAGE, f"{layer}: {len(pins[layer])} pins cleared by {microns(block, space):.3f} um, "
                f"{len(covers)} obstruction rectangles")
        if notch:
            covers = [rect for cover in covers for rect in subtract(cover, notch)]
        lines.append(f"    LAYER {layer} ;\n")
        for rect in covers:
            lines.append("     RECT  " + " ".join(f"{microns(block, value):.3f}" for value in rect) + " ;\n")
    return text[:section.start(1)] + "".join(lines) + text[section.end(1):]


def main():
    source, output = sys.argv[1], sys.argv[2]
    tech, design = open_database(source)
    block = design.getBlock()

    # Report the pin layers
    signal, supply = pin_boxes(block)
    for kind, found in (("signal", signal), ("supply", supply)):
        counts = ", ".join(f"{layer} {len(rects)}" for layer, rects in sorted(found.items()))
        log(STAGE, f"{kind} pin shapes by layer: {counts}")

    # Check them where the level sets them
    # The slice has its signal pins on M3 and M5 along its top edge and its supply pins on the M6 straps.
    signal_layers = os.environ.get("ABSTRACT_SIGNAL_LAYERS", "").split()
    supply_layers = os.environ.get("ABSTRACT_SUPPLY_LAYERS", "").split()
    if signal_layers or supply_layers:
        if sorted(signal) != sorted(signal_layers) or sorted(supply) != sorted(supply_layers):
            fail(STAGE, f"signal pins must be on {' '.join(signal_layers)}, supply pins on {' '.join(supply_layers)}")

    # Write the abstract
    # Each layer that the level uses is covered whole, so that the next level routes only above them.
    design.evalTclString(f"write_abstract_lef -bloat_occupied_layers {output}")

    # Clear the pins
    # write_abstract_lef covers the level's own pins too, and the next level's router then finds no access
    # point on them (DRT-0073).
    pins = {layer: signal.get(layer, []) + supply.get(layer, []) for layer in set(signal) | set(supply)}
    with open(output) as file:
        text = file.read()
    with open(output, "w") as file:
        file.write(open_obstructions(text, block, pins))
    log(STAGE, f"wrote {output} from {source}")


main()
