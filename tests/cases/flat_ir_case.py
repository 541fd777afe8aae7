# Small two-level design for the flat IR check
import os
import sys

import odb

PLATFORM = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
TECH_LEF = f"{PLATFORM}/lef/asap7_tech_1x_201209.lef"
CELL_LEF = f"{PLATFORM}/lef/asap7sc7p5t_28_R_1x_220121a.lef"
CELL = "INVx1_ASAP7_75t_R"

# Sizes in um: a 10.8 um slice placed twice, R0 and MX, beside the top's own rows
SLICE_SIZE = 10.8
TOP_WIDTH = 40.0
TOP_HEIGHT = 24.0
PLACEMENTS = [("u_slice_a", 2.0, 2.16, "R0"), ("u_slice_b", 14.0, 2.16, "MX")]
ROW_HEIGHT = 0.27
CELL_WATTS = 20e-6

# Damages, each one bad input that the check must refuse
DAMAGES = ("none", "far-load", "unpowered-cell", "one-rail-unfed")


def um(value):
    return round(value * 1000)


def database():
    db = odb.dbDatabase.create()
    odb.read_lef(db, TECH_LEF)
    odb.read_lef(db, CELL_LEF)
    return db


def supplies(block):
    nets = {}
    for name, kind in (("VDD", "POWER"), ("VSS", "GROUND")):
        net = odb.dbNet_create(block, name)
        net.setSigType(kind)
        net.setSpecial()
        nets[name] = (net, odb.dbSWire_create(net, "ROUTED"))
    return nets


def rect(nets, name, tech, layer, x0, y0, x1, y1):
    odb.dbSBox_create(nets[name][1], tech.findLayer(layer), um(x0), um(y0), um(x1), um(y1), "STRIPE")


def via_stack(nets, name, tech, x, y, first, last):
    """Tech vias from layer first up to layer last at one point."""
    for level in range(first, last):
        via = tech.findVia(f"VIA{level}{level + 1}")
        odb.dbSBox_create(nets[name][1], via, um(x), um(y), "STRIPE")


def rails(nets, tech, x0, x1, height, stacks):
    """M1 rails, VSS on even row edges, with stacks up to M5 or M7 where a strap of the net crosses."""
    rows = round(height / ROW_HEIGHT)
    for row in range(rows + 1):
        name = "VSS" if row % 2 == 0 else "VDD"
        y = row * ROW_HEIGHT
        rect(nets, name, tech, "M1", x0, y - 0.009, x1, y + 0.009)
        for strap_x, strap_net, top in stacks:
            if strap_net == name:
                via_stack(nets, name, tech, strap_x, y, 1, top)


def cell(block, master, nets, name, x, row):
    inst = odb.dbInst_create(block, master, name)
    inst.setOrient("R0" if row % 2 == 0 else "MX")
    inst.setLocation(um(x), um(row * ROW_HEIGHT))
    inst.setPlacementStatus("PLACED")
    for term in inst.getITerms():
        if term.getMTerm().getName() in nets:
            term.connect(nets[term.getMTerm().getName()][0])
    return inst


def write_power(path, rows):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as stream:
        stream.write("instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n")
        for name, watts in rows:
            stream.write(f"{name}\t{CELL}\t{watts}\t0.0\t0.0\t{watts}\n")


def main():
    work, damage = sys.argv[1], sys.argv[2]
    if damage not in DAMAGES:
        sys.exit(f"flat_ir_case: unknown damage {damage}; choose from {', '.join(DAMAGES)}")

    # Slice: M1 rails, M5 straps up and down, M6 straps across that are its supply pins
    db = database()
    tech = db.getTech()
    chip = odb.dbChip_create(db, tech)
    block = odb.dbBlock_create(chip, "tfu_slice")
    block.setDieArea(odb.Rect(0, 0, um(SLICE_SIZE), um(SLICE_SIZE)))
    nets = supplies(block)
    straps = [(2.0, "VDD"), (2.5, "VSS"), (7.0, "VDD"), (7.5, "VSS")]
    pins = [(2.7, "VDD"), (3.24, "VSS"), (7.56, "VSS"), (8.1, "VDD")]
    rails(nets, tech, 0, SLICE_SIZE, SLICE_SIZE - 0.27, [(x, name, 5) for x, name in straps])
    for x, name in straps:
        rect(nets, name, tech, "M5", x - 0.06, 0, x + 0.06, SLICE_SIZE)
    for y, name in pins:
        rect(nets, name, tech, "M6", 0, y - 0.144, SLICE_SIZE, y + 0.144)
        for x, strap_net in straps:
            if strap_net == name:
                via_stack(nets, name, tech, x, y, 5, 6)
    for name, (net, _) in nets.items():
        port = odb.dbBTerm_create(net, name)
        port.setSigType(net.getSigType())
        pin = odb.dbBPin_create(port)
        for y, pin_net in pins:
            if pin_net == name:
                odb.dbBox_create(pin, tech.findLayer("M6"), 0, um(y - 0.144), um(SLICE_SIZE), um(y + 0.144))
        pin.setPlacementStatus("FIRM")
    master = db.findMaster(CELL)
    slice_rows = []
    for index, (x, row) in enumerate([(1.0, 3), (4.0, 10), (8.5, 20), (5.0, 30), (9.0, 36)]):
        inst = cell(block, master, nets, f"u_cell{index}", x, row)
        slice_rows.append((inst.getName(), CELL_WATTS))
    if damage == "unpowered-cell":
        slice_rows.pop()
    os.makedirs(f"{work}/slice/layout", exist_ok=True)
    odb.write_db(db, f"{work}/slice/layout/final.odb")
    write_power(f"{work}/slice/power/instances.tsv", slice_rows)

    # Top: an abstract of the slice with its M6 pins, rows beside the placements, M7 straps over everything,
    # M8 and M9 straps above
    db = database()
    tech = db.getTech()
    library = odb.dbLib_create(db, "tfu_slice_abstract", tech)
    abstract = odb.dbMaster_create(library, "tfu_slice")
    abstract.setType("BLOCK")
    abstract.setWidth(um(SLICE_SIZE))
    abstract.setHeight(um(SLICE_SIZE))
    for name, kind in (("VDD", "POWER"), ("VSS", "GROUND")):
        term = odb.dbMTerm_create(abstract, name, "INOUT", kind)
        shape = odb.dbMPin_create(term)
        for y, pin_net in pins:
            if pin_net == name:
                odb.dbBox_create(shape, tech.findLayer("M6"), 0, um(y - 0.144), um(SLICE_SIZE), um(y + 0.144))
    abstract.setFrozen()
    chip = odb.dbChip_create(db, tech)
    block = odb.dbBlock_create(chip, "steppe_tfu")
    block.setDieArea(odb.Rect(0, 0, um(TOP_WIDTH), um(TOP_HEIGHT)))
    nets = supplies(block)
    for name, x, y, orient in PLACEMENTS:
        inst = odb.dbInst_create(block, abstract, name)
        inst.setOrient(orient)
        inst.setLocation(um(x), um(y))
        inst.setPlacementStatus("FIRM")
    m7 = [(1.0 + 5 * step, "VDD") for step in range(8)] + [(3.5 + 5 * step, "VSS") for step in range(8)]
    for x, name in m7:
        rect(nets, name, tech, "M7", x - 0.25, 0, x + 0.25, TOP_HEIGHT)
    rails(nets, tech, 26.0, TOP_WIDTH, TOP_HEIGHT - 0.27, [(x, name, 7) for x, name in m7 if x > 26.0])
    for name, x, y, orient in PLACEMENTS:
        for pin_y, pin_net in pins:
            level = y + (pin_y if orient == "R0" else SLICE_SIZE - pin_y)
            for strap_x, strap_net in m7:
                if strap_net == pin_net and x < strap_x < x + SLICE_SIZE:
                    via_stack(nets, pin_net, tech, strap_x, level, 6, 7)
    m8 = [(4.0, "VDD"), (12.0, "VSS"), (20.0, "VDD")]
    m9 = [(6.0, "VDD"), (16.0, "VSS"), (26.0, "VDD"), (36.0, "VSS")]
    for y, name in m8:
        rect(nets, name, tech, "M8", 0, y - 0.8, TOP_WIDTH, y + 0.8)
        for x, strap_net in m7:
            if strap_net == name:
                via_stack(nets, name, tech, x, y, 7, 8)
    for x, name in m9:
        rect(nets, name, tech, "M9", x - 0.8, 0, x + 0.8, TOP_HEIGHT)
        for y, strap_net in m8:
            if strap_net == name:
                via_stack(nets, name, tech, x, y, 8, 9)
    master = db.findMaster(CELL)
    top_rows = []
    for index, (x, row) in enumerate([(27.0, 5), (31.0, 40), (38.0, 70)]):
        inst = cell(block, master, nets, f"u_top{index}", x, row)
        top_rows.append((inst.getName(), CELL_WATTS))
    if damage == "far-load":
        # A 0.2 mW cell at the corner farthest from the bumps, 3.5 um along its M1 rail from a stack
        inst = cell(block, master, nets, "u_far", 39.5, 87)
        top_rows.append((inst.getName(), 0.2e-3))
    os.makedirs(f"{work}/top/layout", exist_ok=True)
    odb.write_db(db, f"{work}/top/layout/final.odb")
    write_power(f"{work}/top/power/instances.tsv", top_rows)

    # Bumps where each net's M9 and M8 straps cross
    sources = {"VDD": [(6.0, 4.0), (6.0, 20.0), (26.0, 4.0), (26.0, 20.0)], "VSS": [(16.0, 12.0), (36.0, 12.0)]}
    if damage == "one-rail-unfed":
        sources["VSS"] = []
    with open(f"{work}/sources.toml", "w") as stream:
        stream.write("[power.sources]\n")
        for name, points in sources.items():
            stream.write(f"{name} = [" + ", ".join(f'["M9", {x}, {y}]' for x, y in points) + "]\n")
    print(f"flat_ir_case: wrote a two-level case with damage {damage} to {work}")


if __name__ == "__main__":
    main()
