import argparse
import re

import odb

parser = argparse.ArgumentParser()
parser.add_argument("input")
parser.add_argument("--layer", default="M6")
parser.add_argument("--report", required=True)
args = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, args.input)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
layer = db.getTech().findLayer(args.layer)
grid = block.getGCellGrid()
if grid is None:
    raise SystemExit("no global routing grid in the database")
xs, ys = list(grid.getGridX()), list(grid.getGridY())

# vertex macro columns, west to east
columns = {}
for inst in block.getInsts():
    if re.fullmatch(r"g_vertex\[\d\]\.u_bank\.u_sram_(lo|hi)\.u_macro", inst.getName().replace("\\", "")):
        box = inst.getBBox()
        column = columns.setdefault(box.xMin(), [box.xMin(), box.xMax(), box.yMin(), box.yMax()])
        column[2] = min(column[2], box.yMin())
        column[3] = max(column[3], box.yMax())

lines = [f"{args.layer} across each vertex macro column, from the global route",
         f"{'column x (um)':>18} {'wires':>7} {'tracks':>7} {'use':>6} {'peak gcell':>11}"]
for x0, x1, y0, y1 in sorted(columns.values()):
    inside = [index for index, x in enumerate(xs[:-1]) if x >= x0 and xs[index + 1] <= x1]
    rows = [index for index, y in enumerate(ys[:-1]) if y >= y0 and ys[index + 1] <= y1]
    middle = inside[len(inside) // 2]
    wires = sum(grid.getUsage(layer, middle, row) for row in rows)
    tracks = sum(grid.getCapacity(layer, middle, row) for row in rows)
    peak = max(grid.getUsage(layer, x, row) / grid.getCapacity(layer, x, row)
               for x in inside for row in rows if grid.getCapacity(layer, x, row) > 0)
    lines.append(f"{x0 / dbu:8.1f} to {x1 / dbu:6.1f} {wires:7.0f} {tracks:7.0f} "
                 f"{100 * wires / tracks:5.0f}% {100 * peak:10.0f}%")

with open(args.report, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
