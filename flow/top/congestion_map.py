# Global-route congestion map of the top
# Reads the global routes that the detailed router starts from (each net's guides), and writes, for each bin of
# the die, the demand on the busiest routing layer as a share of that layer's tracks in the bin. Slices count no
# capacity of their own: the top has M2 to M6 over them only in their pin band, so a bin over a slice shows
# demand against the full track count and reads low. Run by openroad -python: database, table out, outline out
# (the die and each slice, in database units).
import csv
import sys

import odb

BIN_UM = 5.7  # ten of the global router's tiles of 0.57 um


def main():
    database, table, outline = sys.argv[1], sys.argv[2], sys.argv[3]
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    units = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    columns = int(die.xMax() / units / BIN_UM) + 1
    rows = int(die.yMax() / units / BIN_UM) + 1
    tech = db.getTech()
    layers = {}
    for layer in tech.getLayers():
        if layer.getType() == "ROUTING" and 2 <= layer.getRoutingLevel() <= 7:
            layers[layer.getName()] = (layer.getDirection() == "HORIZONTAL", layer.getPitch() / units)
    demand = {name: [[0.0] * rows for _ in range(columns)] for name in layers}
    guides = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        for guide in net.getGuides():
            name = guide.getLayer().getName()
            if name not in layers:
                continue
            guides += 1
            horizontal = layers[name][0]
            box = guide.getBox()
            x0, y0, x1, y1 = (value / units for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
            # The guide's length along the layer's direction, shared over the bins it crosses
            low, high = (x0, x1) if horizontal else (y0, y1)
            across = (y0 + y1) / 2 if horizontal else (x0 + x1) / 2
            fixed = int(across / BIN_UM)
            start = int(low / BIN_UM)
            end = int(max(low, high - 1e-6) / BIN_UM)
            for step in range(start, end + 1):
                part = min(high, (step + 1) * BIN_UM) - max(low, step * BIN_UM)
                column, row = (step, fixed) if horizontal else (fixed, step)
                if 0 <= column < columns and 0 <= row < rows:
                    demand[name][column][row] += max(part, 0.0)
    if not guides:
        sys.exit(f"congestion_map: {database} holds no global routes")
    with open(outline, "w") as stream:
        stream.write(f"die {die.xMin()} {die.yMin()} {die.xMax()} {die.yMax()}\n")
        for inst in block.getInsts():
            if inst.getMaster().isBlock():
                box = inst.getBBox()
                stream.write(f"slice {box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}\n")
    with open(table, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["x0", "y0", "x1", "y1", "share", "layer"])
        for column in range(columns):
            for row in range(rows):
                best, where = 0.0, ""
                for name, (horizontal, pitch) in layers.items():
                    tracks = BIN_UM / pitch
                    share = demand[name][column][row] / (tracks * BIN_UM)
                    if share > best:
                        best, where = share, name
                writer.writerow([f"{column * BIN_UM:.2f}", f"{row * BIN_UM:.2f}", f"{(column + 1) * BIN_UM:.2f}",
                                 f"{(row + 1) * BIN_UM:.2f}", f"{best:.4f}", where])
    print(f"congestion_map: {guides} guides in {columns} x {rows} bins of {BIN_UM} um, written to {table}")


main()
