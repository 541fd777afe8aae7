# Flat power grid of the top and its slices
import argparse
import csv
import sys

import odb

# Cells without logic, which draw no current and may be missing from a power table
PHYSICAL_TYPES = {"CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"}

ORIENTATIONS = ("R0", "R90", "R180", "R270", "MX", "MY", "MXR90", "MYR90")


def report(message):
    print(f"flat_ir: {message}", flush=True)


def fail(message):
    print(f"flat_ir: error: {message}", flush=True)
    sys.exit(1)


def matrix(orient):
    """The 2x2 matrix of an orientation, as OpenDB applies it."""
    columns = []
    for vector in ((1, 0), (0, 1)):
        point = odb.Point(*vector)
        odb.dbTransform(orient, odb.Point(0, 0)).apply(point)
        columns.append((point.getX(), point.getY()))
    return ((columns[0][0], columns[1][0]), (columns[0][1], columns[1][1]))


MATRICES = {name: matrix(name) for name in ORIENTATIONS}
ORIENTATION_OF = {value: name for name, value in MATRICES.items()}


def compose(outer, inner):
    """The orientation of a cell placed with inner inside a block placed with outer."""
    a, b = MATRICES[outer], MATRICES[inner]
    product = tuple(tuple(sum(a[row][k] * b[k][column] for k in range(2)) for column in range(2)) for row in range(2))
    return ORIENTATION_OF[product]


def transform_rect(transform, x0, y0, x1, y1):
    corners = [odb.Point(x0, y0), odb.Point(x1, y1)]
    for point in corners:
        transform.apply(point)
    xs = sorted(point.getX() for point in corners)
    ys = sorted(point.getY() for point in corners)
    return xs[0], ys[0], xs[1], ys[1]


def read_power(path):
    """Each instance's total power in watts from a run's power/instances.tsv, keyed by its unescaped name."""
    watts = {}
    cells = {}
    try:
        stream = open(path)
    except OSError as error:
        fail(f"cannot read the power table {path}: {error.strerror}")
    with stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            fail(f"{path}: unexpected header {header}")
        column = header.index("total_w")
        for number, line in enumerate(stream, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                value = float(fields[column])
            except (IndexError, ValueError):
                fail(f"{path} line {number}: cannot parse {line.strip()!r}")
            if len(fields) != len(header) or value < 0:
                fail(f"{path} line {number}: cannot parse {line.strip()!r}")
            watts[fields[0]] = value
            cells[fields[0]] = fields[1]
    if not watts:
        fail(f"{path} holds no instance")
    return watts, cells


def read_block(path):
    database = odb.dbDatabase.create()
    try:
        odb.read_db(database, path)
    except Exception as error:
        fail(f"cannot read {path}: {error}")
    if database.getChip() is None or database.getChip().getBlock() is None:
        fail(f"{path} holds no block")
    return database, database.getChip().getBlock()


def supply_nets(block):
    return {net.getName(): net for net in block.getNets() if net.getSigType() in ("POWER", "GROUND")}


def instance_loads(block, watts, cells, macro_watts, skip_master, level):
    """Pairs each instance that draws current with its power; fails on an instance that the table lacks."""
    loads = []
    seen = set()
    missing = []
    unfed = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName() == skip_master:
            continue
        key = inst.getName().replace("\\", "")
        seen.add(key)
        if key not in watts:
            if master.getType() in PHYSICAL_TYPES:
                continue
            missing.append(key)
            continue
        if cells[key] != master.getName():
            fail(f"{level}: the power table gives {key} as {cells[key]}, the database as {master.getName()}")
        power = watts[key] + macro_watts.get(master.getName(), 0.0)
        if power == 0 and master.getType() in PHYSICAL_TYPES:
            continue
        kinds = {term.getNet().getSigType() for term in inst.getITerms()
                 if term.getMTerm().getSigType() in ("POWER", "GROUND") and term.getNet() is not None}
        if not {"POWER", "GROUND"} <= kinds:
            unfed.append(key)
        loads.append((inst, power))
    if missing:
        fail(f"{level}: {len(missing)} instances have no power, for example {missing[0]}")
    if unfed:
        fail(f"{level}: {len(unfed)} instances lack a supply or ground connection, for example {unfed[0]} "
             f"(global_connect after adding cells)")
    stray = [name for name, cell in cells.items() if name not in seen and cell != skip_master]
    if stray:
        fail(f"{level}: {len(stray)} rows of the power table name no instance of the database, for example {stray[0]}")
    return loads


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-db", required=True)
    parser.add_argument("--top-power", required=True)
    parser.add_argument("--slice-db", required=True)
    parser.add_argument("--slice-power", required=True)
    parser.add_argument("--macro-power", action="append", default=[], help="MASTER=WATTS added to each instance")
    parser.add_argument("--scale", type=float, required=True)
    parser.add_argument("--sources", required=True, help="lines of NET LAYER X Y, in database units")
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()
    macro_watts = {}
    for item in arguments.macro_power:
        name, _, value = item.partition("=")
        macro_watts[name] = float(value)

    # Read both levels and their power
    report(f"reading {arguments.top_db} and {arguments.slice_db}")
    top_database, top = read_block(arguments.top_db)
    slice_database, block = read_block(arguments.slice_db)
    tech = top_database.getTech()
    slice_master = block.getName()
    top_watts, top_cells = read_power(arguments.top_power)
    slice_watts, slice_cells = read_power(arguments.slice_power)
    slices = [inst for inst in top.getInsts() if inst.getMaster().getName() == slice_master]
    if not slices:
        fail(f"the top holds no instance of {slice_master}")
    report(f"{len(slices)} placements of {slice_master}, {top.getInsts().__len__()} top instances")

    # Check that the slice's layout fits the outline the top placed
    master = slices[0].getMaster()
    die = block.getDieArea()
    if (die.dx(), die.dy()) != (master.getWidth(), master.getHeight()):
        fail(f"the slice's die is {die.dx()} x {die.dy()} and the top's abstract {master.getWidth()} x "
             f"{master.getHeight()} database units")

    # Pair every cell with its power
    top_loads = instance_loads(top, top_watts, top_cells, macro_watts, slice_master, "top")
    slice_loads = instance_loads(block, slice_watts, slice_cells, macro_watts, None, slice_master)
    for name, watts in macro_watts.items():
        count = sum(1 for inst, _ in slice_loads + top_loads if inst.getMaster().getName() == name)
        report(f"{name}: {watts * 1e3:.3f} mW added to each of {count} instances (per slice and top)")
    for level, level_loads in ((slice_master, slice_loads), ("top", top_loads)):
        memories = [(inst.getMaster().getName(), power) for inst, power in level_loads
                    if inst.getMaster().getType() == "BLOCK"]
        for master in sorted({name for name, _ in memories}):
            each = [power for name, power in memories if name == master]
            idle = macro_watts.get(master, 0.0)
            report(f"note: the {len(each)} {master} of {level} draw {sum(each) * 1e3:.2f} mW, on average "
                   f"{(sum(each) / len(each) - idle) * 1e3:.3f} mW each from the run's memory view and "
                   f"{idle * 1e3:.3f} mW idle, so every figure that follows is an estimate")
    top_power = sum(power for _, power in top_loads)
    slice_power = sum(power for _, power in slice_loads)
    report(f"power at the workload: top {top_power * 1e3:.3f} mW over {len(top_loads)} cells, "
           f"slice {slice_power * 1e3:.3f} mW over {len(slice_loads)} cells, "
           f"block {(top_power + len(slices) * slice_power) * 1e3:.3f} mW")

    # Find the supply nets that both levels share
    top_supplies = supply_nets(top)
    slice_supplies = supply_nets(block)
    for name in slice_supplies:
        if name not in top_supplies or top_supplies[name].getSigType() != slice_supplies[name].getSigType():
            fail(f"the slice's supply {name} has no net of its kind in the top")

    # Turn the top's supply pins into plain wires, since the bumps alone feed the grid
    for name, net in top_supplies.items():
        wire = None
        for port in list(net.getBTerms()):
            for pin in list(port.getBPins()):
                for box in pin.getBoxes():
                    if wire is None:
                        wire = odb.dbSWire_create(net, "ROUTED")
                    odb.dbSBox_create(wire, box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax(),
                                      "STRIPE")
            odb.dbBTerm_destroy(port)

    # Find the slice's cells in the top's libraries
    masters = {}
    for inst, _ in slice_loads:
        name = inst.getMaster().getName()
        if name not in masters:
            masters[name] = top_database.findMaster(name)
            if masters[name] is None:
                fail(f"the top's libraries lack the slice's cell {name}")

    # Copy each placement's cells with their supply connections
    loads = [(inst.getName(), power) for inst, power in top_loads]
    cells = [("top", inst, power) for inst, power in top_loads]
    for placement in slices:
        prefix = placement.getName()
        outer = placement.getTransform()
        orient = placement.getOrient()
        for inst, power in slice_loads:
            copy = odb.dbInst_create(top, masters[inst.getMaster().getName()], f"{prefix}/{inst.getName()}")
            box = inst.getBBox()
            x0, y0, x1, y1 = transform_rect(outer, box.xMin(), box.yMin(), box.xMax(), box.yMax())
            copy.setOrient(compose(orient, inst.getOrient()))
            copy.setLocation(x0, y0)
            copy.setPlacementStatus("FIRM")
            placed = copy.getBBox()
            if (placed.xMin(), placed.yMin(), placed.xMax(), placed.yMax()) != (x0, y0, x1, y1):
                fail(f"{copy.getName()} landed at {placed.xMin()} {placed.yMin()}, not at {x0} {y0}")
            for term in inst.getITerms():
                net = term.getNet()
                if net is not None and net.getName() in slice_supplies:
                    copy.findITerm(term.getMTerm().getName()).connect(top_supplies[net.getName()])
            loads.append((copy.getName(), power))
            cells.append((prefix, copy, power))
    report(f"copied {len(slice_loads)} cells into each placement, {len(loads)} loads in all")

    # Copy each placement's grid, with vias mirrored where a placement turns them
    vias = {}
    for placement in slices:
        outer = placement.getTransform()
        orient = placement.getOrient()
        for name, net in slice_supplies.items():
            wire = odb.dbSWire_create(top_supplies[name], "ROUTED")
            for wires in net.getSWires():
                for box in wires.getWires():
                    kind = box.getWireShapeType()
                    if box.isVia():
                        via = box.getBlockVia() or box.getTechVia()
                        if (via.getName(), orient) not in vias:
                            vias[(via.getName(), orient)] = copy_via(top, via, orient)
                        x, y = box.getViaXY()
                        point = odb.Point(x, y)
                        outer.apply(point)
                        odb.dbSBox_create(wire, vias[(via.getName(), orient)], point.getX(), point.getY(), kind)
                    else:
                        x0, y0, x1, y1 = transform_rect(outer, box.xMin(), box.yMin(), box.xMax(), box.yMax())
                        odb.dbSBox_create(wire, box.getTechLayer(), x0, y0, x1, y1, kind)
    report(f"copied the slice's grid into each placement with {len(vias)} via definitions")

    # Check that each placement's supply pins lie on its copied grid, as the top joined them
    shapes = {}
    for name, net in top_supplies.items():
        for wire in net.getSWires():
            for box in wire.getWires():
                if not box.isVia():
                    shapes.setdefault((name, box.getTechLayer().getName()), []).append(
                        (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    for placement in slices:
        outer = placement.getTransform()
        for term in master.getMTerms():
            if term.getName() not in slice_supplies:
                continue
            for pin in term.getMPins():
                for shape in pin.getGeometry():
                    layer = shape.getTechLayer()
                    x0, y0, x1, y1 = transform_rect(outer, shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
                    if not any(a <= x0 and b <= y0 and c >= x1 and d >= y1
                               for a, b, c, d in shapes.get((term.getName(), layer.getName()), [])):
                        fail(f"{placement.getName()}: its {term.getName()} pin on {layer.getName()} at "
                             f"({x0}, {y0}) lies on no copied wire")

    # Remove the abstracts
    outlines = []
    for placement in slices:
        box = placement.getBBox()
        outlines.append((placement.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        odb.dbInst_destroy(placement)

    # Feed each net at its bumps, a pin the strap's width square on the strap under each point
    points = {}
    with open(arguments.sources) as stream:
        for number, line in enumerate(stream, start=1):
            fields = line.split()
            if len(fields) != 4 or not fields[2].lstrip("-").isdigit() or not fields[3].lstrip("-").isdigit():
                fail(f"{arguments.sources} line {number}: cannot parse {line.strip()!r}")
            name, layer_name, x, y = fields[0], fields[1], int(fields[2]), int(fields[3])
            if name not in top_supplies:
                fail(f"a source names {name}, which is no supply net of the top")
            layer = tech.findLayer(layer_name)
            if layer is None:
                fail(f"a source names the layer {layer_name}, which the kit lacks")
            strap = next(((a, b, c, d) for a, b, c, d in shapes.get((name, layer_name), [])
                          if a <= x <= c and b <= y <= d), None)
            if strap is None:
                fail(f"the {name} source at ({x / 1000:g}, {y / 1000:g}) um touches no {name} wire on {layer_name}")
            half = min(strap[2] - strap[0], strap[3] - strap[1]) // 2
            port = top.findBTerm(name) or odb.dbBTerm_create(top_supplies[name], name)
            port.setSigType(top_supplies[name].getSigType())
            pin = odb.dbBPin_create(port)
            odb.dbBox_create(pin, layer, x - half, y - half, x + half, y + half)
            pin.setPlacementStatus("FIRM")
            points[name] = points.get(name, 0) + 1
    for name in top_supplies:
        if not points.get(name):
            fail(f"no source feeds {name}")
    report("fed at " + ", ".join(f"{count} {name} points" for name, count in sorted(points.items())))

    # Write the database, the loads and the outlines
    work = arguments.work
    odb.write_db(top_database, f"{work}/flat.odb")
    with open(f"{work}/loads.txt", "w") as stream:
        for name, power in loads:
            stream.write(f"{name}\t{power * arguments.scale:.6e}\n")
    with open(f"{work}/outline.txt", "w") as stream:
        points = [(point.getX(), point.getY()) for point in top.getDieAreaPolygon().getPoints()]
        stream.write("die " + " ".join(f"{x} {y}" for x, y in points) + "\n")
        for name, x0, y0, x1, y1 in outlines:
            stream.write(f"slice {name.replace(chr(92), '')} {x0} {y0} {x1} {y1}\n")
        stream.write(f"block {die.xMin()} {die.yMin()} {die.xMax()} {die.yMax()}\n")
    with open(f"{work}/cells.tsv", "w", newline="") as stream:
        table = csv.writer(stream, delimiter="\t")
        table.writerow(["part", "instance", "x0", "y0", "x1", "y1", "watts"])
        for part, inst, power in cells:
            box = inst.getBBox()
            table.writerow([part.replace("\\", ""), inst.getName().replace("\\", ""), box.xMin(), box.yMin(),
                            box.xMax(), box.yMax(), f"{power:.6e}"])
    with open(f"{work}/slice_cells.tsv", "w", newline="") as stream:
        table = csv.writer(stream, delimiter="\t")
        table.writerow(["instance", "x0", "y0", "x1", "y1", "watts"])
        for inst, power in slice_loads:
            box = inst.getBBox()
            table.writerow([inst.getName().replace("\\", ""), box.xMin(), box.yMin(), box.xMax(), box.yMax(),
                            f"{power:.6e}"])
    report(f"wrote {work}/flat.odb, loads.txt, outline.txt, cells.tsv and slice_cells.tsv")


def copy_via(block, via, orient):
    """A via of the top for a slice via, turned by the placement's orientation."""
    boxes = [(box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax()) for box in via.getBoxes()]
    transform = odb.dbTransform(orient, odb.Point(0, 0))
    turned = [(layer,) + transform_rect(transform, *rest) for layer, *rest in boxes]
    name = f"flat_{via.getName()}_{orient}"
    copy = odb.dbVia_create(block, name)
    if sorted(turned, key=key_of) == sorted(boxes, key=key_of) and getattr(via, "hasParams", lambda: False)():
        copy.setViaParams(via.getViaParams())
        if via.getViaGenerateRule() is not None:
            copy.setViaGenerateRule(via.getViaGenerateRule())
    else:
        for layer, x0, y0, x1, y1 in turned:
            odb.dbBox_create(copy, layer, x0, y0, x1, y1)
    return copy


def key_of(box):
    return (box[0].getName(),) + tuple(box[1:])




if __name__ == "__main__":
    main()
