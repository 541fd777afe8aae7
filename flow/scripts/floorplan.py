# Slice floorplan
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import odb  # noqa: E402
from pins import place_pins, pin_span  # noqa: E402
from session import dbu, fail, log, microns, open_database  # noqa: E402

STAGE = "floorplan"


def snap_up(value, step):
    return int(math.ceil(value / step)) * step


def snap_down(value, step):
    return (value // step) * step


def natural_key(inst):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", inst.getName())]


def instances_of(block, master_name):
    """Finds a memory's instances by master, in the order of their names."""
    found = [inst for inst in block.getInsts() if inst.getMaster().getName() == master_name]
    return sorted(found, key=natural_key)


def cell_area(block):
    """Sums the area of every standard cell, in dbu squared."""
    total = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock():
            total += master.getWidth() * master.getHeight()
    return total


def port_buffer_area(design, block, pins):
    """Returns the area of the buffers that global placement and scan stitching give the ports, in dbu squared.

    Every signal port but the clock gets one. An output that the RTL ties to a constant keeps the netlist's own
    buffer, which the scan chain takes over.
    """
    master = design.getDb().findMaster(os.environ["PORT_BUFFER"])
    count = 0
    for bterm in pins:
        if bterm.getName() == os.environ["PIN_CENTRE"]:
            continue
        if bterm.getIoType() == "OUTPUT" and tied(bterm.getNet()):
            continue
        count += 1
    return count, count * master.getWidth() * master.getHeight()


def tied(net):
    """Tells whether a net is driven by a buffer whose input comes from a tie cell."""
    if net is None:
        return False
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if not iterm.isOutputSignal() or not inst.getMaster().getName().startswith("BUF"):
            continue
        source = inst.findITerm("A").getNet()
        if source is not None and any(other.isOutputSignal() and other.getInst().getMaster().getName().startswith("TIE")
                                      for other in source.getITerms()):
            return True
    return False


def site_size(design):
    for lib in design.getDb().getLibs():
        site = lib.findSite(os.environ["SITE"])
        if site is not None:
            return site.getWidth(), site.getHeight()
    fail(STAGE, f"site {os.environ['SITE']} not found")


def grid_step(block, row_height):
    """Returns the least step that keeps a memory on both the row grid and the M4 track grid.

    Memory pins sit 0.06 um above the memory's edge, so an edge on a multiple of the M4 pitch puts
    every pin on a track.
    """
    m4 = block.getTech().findLayer("M4").getPitch()
    return row_height * m4 // math.gcd(row_height, m4)


def place(inst, x, y, orientation):
    inst.setOrient(orientation)
    inst.setLocation(x, y)
    inst.setPlacementStatus("FIRM")


def place_memories(block, core, step, site_width):
    """Places set A on the left edge, set B on the right and the weight memory at the bottom centre."""
    x0, y0, x1, y1 = core
    banks = instances_of(block, os.environ["BANK_MASTER"])
    weights = instances_of(block, os.environ["WEIGHT_MASTER"])
    if len(banks) != 8 or len(weights) != 1:
        fail(STAGE, f"expected 8 banks and 1 weight memory, found {len(banks)} and {len(weights)}")

    # Stack each set from the bottom, lowest bank index lowest
    # The first four banks by name form set A, as the RTL numbers its sets. One grid step separates two banks:
    # a bank's M4 obstruction counts as wide metal, which needs 0.072 um to the lowest pin of the bank above,
    # and that pin lies 0.048 um above its edge.
    bottom = snap_up(y0, step)
    set_a, set_b = banks[:4], banks[4:]
    for index, inst in enumerate(set_a):
        height = inst.getMaster().getHeight()
        place(inst, x0, bottom + index * (height + step), "MY")
    for index, inst in enumerate(set_b):
        master = inst.getMaster()
        place(inst, x1 - master.getWidth(), bottom + index * (master.getHeight() + step), "R0")

    # Centre the weight memory at the bottom
    weight = weights[0]
    width = weight.getMaster().getWidth()
    place(weight, snap_down((x0 + x1 - width) // 2, site_width), bottom, "R0")


def check_memories(block, core, memories):
    """Fails on a memory outside the core, off the manufacturing grid or overlapping another."""
    x0, y0, x1, y1 = core
    grid = block.getTech().getManufacturingGrid() or 1
    boxes = []
    for inst in memories:
        box = inst.getBBox()
        name = inst.getName()
        if box.xMin() < x0 or box.yMin() < y0 or box.xMax() > x1 or box.yMax() > y1:
            fail(STAGE, f"{name} lies outside the core")
        if box.xMin() % grid or box.yMin() % grid:
            fail(STAGE, f"{name} is off the manufacturing grid")
        for other, other_box in boxes:
            if box.xMin() < other_box.xMax() and other_box.xMin() < box.xMax() \
                    and box.yMin() < other_box.yMax() and other_box.yMin() < box.yMax():
                fail(STAGE, f"{name} overlaps {other}")
        boxes.append((name, box))


def pin_edge(inst):
    """Returns the x of a memory's pin edge after its orientation."""
    box = inst.getBBox()
    return box.xMax() if inst.getOrient() == "MY" else box.xMin()


def reserve_hold_bands(block, memories):
    """Keeps a band in front of each memory's pins half empty for hold buffers."""
    band = dbu(block, float(os.environ["HOLD_BAND"]))
    halo = dbu(block, float(os.environ["MACRO_HALO"]))
    density = float(os.environ["HOLD_BAND_DENSITY"]) * 100
    for inst in memories:
        box = inst.getBBox()
        edge = pin_edge(inst)
        if inst.getOrient() == "MY":
            x_low, x_high = edge + halo, edge + halo + band
        else:
            x_low, x_high = edge - halo - band, edge - halo
        blockage = odb.dbBlockage_create(block, x_low, box.yMin(), x_high, box.yMax())
        blockage.setMaxDensity(density)
        log(STAGE, f"hold band {microns(block, x_high - x_low):.2f} um at {density:.0f}% beside {inst.getName()}")


def main():
    source, output = sys.argv[1], sys.argv[2]
    tech, design = open_database(source)
    block = design.getBlock()

    # Measure the netlist
    cells = cell_area(block)
    memories = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    macros = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in memories)
    pins = [bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]
    square = block.getDbUnitsPerMicron() ** 2
    log(STAGE, f"cell area {cells / square:.1f} um2, memory area {macros / square:.1f} um2, {len(pins)} pins")

    # Count the port buffers
    # The flow adds them before the placed utilization is measured, so the outline makes room for them.
    buffers, buffer_area = port_buffer_area(design, block, pins)
    cells += buffer_area
    log(STAGE, f"{buffers} port buffers to come, {buffer_area / square:.1f} um2")

    # Size the outline for the routed content
    # The tree, timing repair, hold buffers and taps add to the cells after the floorplan, and the utilization
    # target is that of the routed slice.
    site_width, row_height = site_size(design)
    utilization = float(os.environ["CORE_UTILIZATION"])
    growth = float(os.environ["CELL_GROWTH"])
    margin = dbu(block, float(os.environ["CORE_MARGIN"]))
    area = (cells * growth + macros) / utilization
    log(STAGE, f"routed cells expected at {cells * growth / square:.1f} um2 ({growth:.3f} times)")
    width = max(math.sqrt(area), pin_span(block, len(pins)) - 2 * margin)
    width = snap_up(width, site_width)
    height = snap_up(area / width, 2 * row_height)
    die = (0, 0, width + 2 * margin, height + 2 * margin)
    core = (margin, margin, margin + width, margin + height)
    log(STAGE, f"die {microns(block, die[2]):.3f} x {microns(block, die[3]):.3f} um, "
        f"core {microns(block, width):.3f} x {microns(block, height):.3f} um")

    # Make rows and tracks
    die_um = " ".join(f"{microns(block, value):.3f}" for value in die)
    core_um = " ".join(f"{microns(block, value):.3f}" for value in core)
    design.evalTclString(f"initialize_floorplan -die_area {{{die_um}}} -core_area {{{core_um}}} "
                         f"-site {os.environ['SITE']}")
    design.evalTclString(f"source {os.environ['MAKE_TRACKS']}")

    # Place memories
    step = grid_step(block, row_height)
    place_memories(block, core, step, site_width)
    check_memories(block, core, memories)
    for inst in memories:
        box = inst.getBBox()
        log(STAGE, f"{inst.getName()} {inst.getMaster().getName()} {inst.getOrient()} at "
            f"({microns(block, box.xMin()):.3f}, {microns(block, box.yMin()):.3f})")
    reserve_hold_bands(block, memories)

    # Place pins
    place_pins(block, pins, die)

    # Report utilization
    placed = (cells + macros) / (width * height)
    routed = (cells * growth + macros) / (width * height)
    log(STAGE, f"utilization {100 * placed:.1f}% of the core now, {100 * routed:.1f}% expected once routed")
    design.writeDb(output)
    log(STAGE, f"wrote {output}")


main()
