# Damaged floorplan copies
import argparse
import os
import re

import odb

BANK_MASTER = "fakeram7_128x64"
SCAN_FLOP = re.compile(r"^SDFH")
FIRST_STAGE = re.compile(r"first_stage")
SLICE = re.compile(r"g_slice\[(\d+)\]\.u_slice$")
SHIFT_UM = 20.0
FILL_MASTER = "FILLER_ASAP7_75t_R"
FILL_ROWS = 40


def report(message):
    print(f"damage_floorplan: {message}", flush=True)


def left_bank(block):
    banks = [inst for inst in block.getInsts() if inst.getMaster().getName() == BANK_MASTER]
    return min(banks, key=lambda inst: (inst.getBBox().xMin(), inst.getBBox().yMin()))


def unlock(inst):
    """Frees a fixed instance, since OpenDB refuses to move one."""
    status = inst.getPlacementStatus()
    inst.setPlacementStatus("PLACED")
    return status


def rotate_bank(block):
    inst = left_bank(block)
    x, y = inst.getBBox().xMin(), inst.getBBox().yMin()
    status = unlock(inst)
    inst.setOrient("R0")
    inst.setLocation(x, y)
    inst.setPlacementStatus(status)
    return f"{inst.getName()} turned from MY to R0"


def move_bank(block):
    inst = left_bank(block)
    x, y = inst.getLocation()
    status = unlock(inst)
    inst.setLocation(x + int(SHIFT_UM * block.getDbUnitsPerMicron()), y)
    inst.setPlacementStatus(status)
    return f"{inst.getName()} moved {SHIFT_UM} um right"


def pin_to_bottom(block):
    bterm = block.findBTerm("cmd_valid")
    pin = bterm.getBPins()[0]
    box = pin.getBoxes()[0]
    layer = box.getTechLayer()
    width = box.xMax() - box.xMin()
    depth = box.yMax() - box.yMin()
    odb.dbBPin_destroy(pin)
    pin = odb.dbBPin_create(bterm)
    die = block.getDieArea()
    odb.dbBox_create(pin, layer, box.xMin(), die.yMin(), box.xMin() + width, die.yMin() + depth)
    pin.setPlacementStatus("FIRM")
    return "cmd_valid moved to the bottom edge"


def scan_flops(block):
    flops = [inst for inst in block.getInsts()
             if SCAN_FLOP.match(inst.getMaster().getName()) and not FIRST_STAGE.search(inst.getName())]
    return sorted(flops, key=lambda inst: (inst.getLocation()[1], inst.getLocation()[0]))


def connect(iterm, net):
    iterm.disconnect()
    iterm.connect(net)


def stitch(block, sizes):
    """Stitches the flops in location order into chains of the given sizes, scan_in[i] to scan_out[i]."""
    flops = scan_flops(block)
    start = 0
    for chain, size in enumerate(sizes):
        members = flops[start:start + size]
        start += size
        net = block.findBTerm(f"scan_in[{chain}]").getNet()
        for inst in members:
            connect(inst.findITerm("SI"), net)
            net = inst.findITerm("QN").getNet()
        scan_out = block.findBTerm(f"scan_out[{chain}]")
        scan_out.disconnect()
        scan_out.connect(net)
    return flops


def even_sizes(count, chains):
    return [count // chains + (1 if chain < count % chains else 0) for chain in range(chains)]


def stitch_even(block):
    flops = stitch(block, even_sizes(len(scan_flops(block)), 6))
    return f"{len(flops)} flops stitched into 6 chains"


def stitch_long(block):
    count = len(scan_flops(block))
    sizes = [1200] + even_sizes(count - 1200, 5)
    stitch(block, sizes)
    return f"chains of {sizes} flops"


def stitch_mixed(block):
    flops = stitch(block, even_sizes(len(scan_flops(block)), 6))
    net = odb.dbNet_create(block, "test_clock")
    bterm = odb.dbBTerm_create(net, "test_clock")
    bterm.setIoType("INPUT")
    connect(flops[10].findITerm("CLK"), net)
    return f"{flops[10].getName()} clocked from a second port"


def slices(block):
    found = {}
    for inst in block.getInsts():
        match = SLICE.search(inst.getName().replace("\\", ""))
        if match:
            found[int(match.group(1))] = inst
    return found


def move_slice(block):
    inst = slices(block)[1]
    x, y = inst.getLocation()
    status = unlock(inst)
    inst.setLocation(x + int(SHIFT_UM * block.getDbUnitsPerMicron()), y)
    inst.setPlacementStatus(status)
    return f"s1 moved {SHIFT_UM} um right"


def flip_slice(block):
    inst = slices(block)[5]
    x, y = inst.getBBox().xMin(), inst.getBBox().yMin()
    status = unlock(inst)
    inst.setOrient("MX")
    inst.setLocation(x, y)
    inst.setPlacementStatus(status)
    return "s5 flipped from R0 to MX"


def layers_up_to(level):
    def limit(block):
        block.setMinRoutingLayer(2)
        block.setMaxRoutingLayer(level)
        return f"routing layers recorded as levels 2 to {level}"
    return limit


def wire_on(layer_name):
    def wire(block):
        net = block.findBTerm("cmd_valid").getNet()
        layer = block.getDataBase().getTech().findLayer(layer_name)
        x, y = net.getBTerms()[0].getBBox().xMin(), net.getBTerms()[0].getBBox().yMin()
        encoder = odb.dbWireEncoder()
        encoder.begin(odb.dbWire_create(net))
        encoder.newPath(layer, "ROUTED")
        encoder.addPoint(x, y)
        encoder.addPoint(x, y - block.getDbUnitsPerMicron())
        encoder.end()
        return f"{net.getName()} given a wire on {layer_name}"
    return wire


def add_fill(block):
    """Places filler cells over the first rows, as a final database has them in every gap."""
    master = block.getDataBase().findMaster(FILL_MASTER)
    rows = list(block.getRows())[:FILL_ROWS]
    count = 0
    for row in rows:
        box = row.getBBox()
        for x in range(box.xMin(), box.xMax() - master.getWidth(), master.getWidth() * 4):
            inst = odb.dbInst_create(block, master, f"test_fill_{count}")
            inst.setOrient(row.getOrient())
            inst.setLocation(x, box.yMin())
            inst.setPlacementStatus("PLACED")
            count += 1
    return f"{count} {FILL_MASTER} placed over {len(rows)} rows"


DAMAGES = {
    "copy": lambda block: "unchanged",
    "rotate-bank": rotate_bank,
    "move-bank": move_bank,
    "pin-to-bottom": pin_to_bottom,
    "stitch": stitch_even,
    "stitch-long": stitch_long,
    "stitch-mixed": stitch_mixed,
    "move-slice": move_slice,
    "flip-slice": flip_slice,
    "layers-m6": layers_up_to(6),
    "layers-m7": layers_up_to(7),
    "wire-m6": wire_on("M6"),
    "wire-m7": wire_on("M7"),
    "fill": add_fill,
}


def main():
    parser = argparse.ArgumentParser(prog="damage_floorplan.py")
    parser.add_argument("source")
    parser.add_argument("output")
    parser.add_argument("damage", choices=sorted(DAMAGES))
    arguments = parser.parse_args()

    # Read, damage and write the copy
    db = odb.dbDatabase.create()
    odb.read_db(db, arguments.source)
    block = db.getChip().getBlock()
    change = DAMAGES[arguments.damage](block)
    os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
    odb.write_db(db, arguments.output)
    report(f"{arguments.output}: {change}")


main()
