# Top abstract
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
from session import fail, log, microns, open_database  # noqa: E402

STAGE = "abstract"


def pin_boxes(block):
    """Returns each layer's pin rectangles, in dbu."""
    found = {}
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                rect = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
                found.setdefault(box.getTechLayer().getName(), []).append(rect)
    return found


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
    # The kit sets USEMINSPACING OBS OFF, so a router spaces a wire from the cover as from wide metal. On M4 to
    # M7 that is 0.072 um, more than one pitch, and a pin cleared by one pitch has no access point (DRT-0073).
    pitch = layer.getPitch()
    spacing = layer.getSpacing(size, size)
    return pitch * max(1, -(-spacing // pitch))


def open_obstructions(text, block, pins):
    """Clears each pin of its layer's cover obstruction, so that the next level reaches it."""
    tech = block.getTech()
    units = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    size = max(die.dx(), die.dy())
    section = re.search(r"^  OBS\n(.*?)^  END\n", text, re.S | re.M)
    if section is None:
        fail(STAGE, "the abstract has no obstructions")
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
        lines.append(f"    LAYER {layer} ;\n")
        for rect in covers:
            lines.append("     RECT  " + " ".join(f"{microns(block, value):.3f}" for value in rect) + " ;\n")
    return text[:section.start(1)] + "".join(lines) + text[section.end(1):]


def main():
    source, output = sys.argv[1], sys.argv[2]
    tech, design = open_database(source)
    block = design.getBlock()

    # Report the pin layers
    pins = pin_boxes(block)
    counts = ", ".join(f"{layer} {len(rects)}" for layer, rects in sorted(pins.items()))
    log(STAGE, f"pin shapes by layer: {counts}")

    # Write the abstract
    # Each layer that the top uses is covered whole over the L.
    design.evalTclString(f"write_abstract_lef -bloat_occupied_layers {output}")

    # Clear the pins
    # write_abstract_lef covers the top's own pins too, and the next level's router then finds no access point.
    with open(output) as file:
        text = file.read()
    with open(output, "w") as file:
        file.write(open_obstructions(text, block, pins))
    log(STAGE, f"wrote {output} from {source}")


main()
