import argparse
import re

import odb

parser = argparse.ArgumentParser()
parser.add_argument("input")
parser.add_argument("output")
parser.add_argument("--pitch", type=float, required=True)
args = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, args.input)
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()

PIN_LENGTH = int(0.2 * dbu)
terms = {term.getName().replace("\\", ""): term for term in block.getBTerms()}
placed = set()


def bus(name, first, last):
    return [f"{name}[{bit}]" for bit in range(first, last + 1)]


def group(*patterns):
    """Ports in the order given, buses by bit."""
    names = []
    for pattern in patterns:
        matched = [name for name in terms if re.fullmatch(pattern, name)]
        matched.sort(key=lambda name: [int(part) if part.isdigit() else part
                                       for part in re.split(r"(\d+)", name)])
        if not matched:
            raise SystemExit(f"no port matches {pattern}")
        names.extend(matched)
    return names


def track(layer, value, vertical):
    """The track of layer nearest to value, across the edge."""
    grid = block.findTrackGrid(tech.findLayer(layer))
    positions = grid.getGridX() if vertical else grid.getGridY()
    return min(positions, key=lambda position: abs(position - value))


def pin(name, layer, edge, position):
    term = terms[name]
    if name in placed:
        raise SystemExit(f"port {name} placed twice")
    placed.add(name)
    tech_layer = tech.findLayer(layer)
    half = tech_layer.getWidth() // 2
    vertical = edge in ("north", "south")
    centre = track(layer, int(round(position * dbu)), vertical)
    if edge == "west":
        box = (die.xMin(), centre - half, die.xMin() + PIN_LENGTH, centre + half)
    elif edge == "east":
        box = (die.xMax() - PIN_LENGTH, centre - half, die.xMax(), centre + half)
    else:
        box = (centre - half, die.yMax() - PIN_LENGTH, centre + half, die.yMax())
    bpin = odb.dbBPin_create(term)
    odb.dbBox_create(bpin, tech_layer, *box)
    bpin.setPlacementStatus("FIRM")


def line(names, edge, start, step, layers):
    """Pins from start, step um apart, on the layers in turn."""
    for index, name in enumerate(names):
        pin(name, layers[index % len(layers)], edge, start + index * step)
    return start + len(names) * step


die_x0, die_y0 = die.xMin() / dbu, die.yMin() / dbu
die_x1, die_y1 = die.xMax() / dbu, die.yMax() / dbu
core_y0, core_y1 = core.yMin() / dbu, core.yMax() / dbu
horizontal = ["M4", "M6"]

# west edge: write and completion port p together, port 0 at the north
west = []
for port in range(8):
    west += [f"wr_valid[{port}]", f"wr_ready[{port}]", f"wr_prim[{port}]"]
    west += bus("wr_addr", 11 * port, 11 * port + 10)
    west += bus("wr_data", 128 * port, 128 * port + 127)
    west += [f"cpl_valid[{port}]", f"cpl_ready[{port}]"]
    west += bus("cpl_desc", 6 * port, 6 * port + 5)
    west += bus("cpl_vcount", 7 * port, 7 * port + 6)
    west += bus("cpl_pcount", 8 * port, 8 * port + 7)
west += group("launch_valid", "launch_ready", r"launch_data\[\d+\]")
west += group("task_valid", "task_ready", r"task_data\[\d+\]")
west_step = (core_y1 - core_y0) / len(west)
line(west, "west", core_y1 - west_step / 2, -west_step, horizontal)

# east edge: raster vertex stream centred, primitive stream beside its banks
vertex = group("ras_vtx_valid", "ras_vtx_ready", "ras_vtx_last",
               r"ras_vtx_pos\[\d+\]", r"ras_vtx_data\[\d+\]")
centre = (core_y0 + core_y1) / 2
line(vertex, "east", centre + len(vertex) * args.pitch / 2, -args.pitch, horizontal)
banks = [inst.getBBox() for inst in block.getInsts()
         if re.fullmatch(r"g_prim\[\d\]\.u_bank\.u_sram\.u_macro", inst.getName().replace("\\", ""))]
if len(banks) != 4:
    raise SystemExit("primitive banks not found")
banks_centre = (min(box.yMin() for box in banks) + max(box.yMax() for box in banks)) / 2 / dbu
primitive = group("ras_prim_valid", "ras_prim_ready", "ras_prim_last", r"ras_prim_data\[\d+\]")
line(primitive, "east", banks_centre + len(primitive) * args.pitch / 2, -args.pitch, horizontal)

# north edge: APB over the west band, clocks and resets in the middle, scan after them
apb = group("psel", "penable", "pwrite", r"paddr\[\d+\]", r"pwdata\[\d+\]",
            r"prdata\[\d+\]", "pready", "pslverr")
end = line(apb, "north", die_x0 + 4.0, args.pitch, ["M5"])
line(["pclk", "presetn"], "north", end + 1.0, 1.0, ["M5"])
middle = (die_x0 + die_x1) / 2
line(["clk", "rst_n"], "north", middle, 1.0, ["M5"])
scan = group("scan_en", "scan_mode", r"scan_in\[\d\]", r"scan_out\[\d\]")
line(scan, "north", middle + 4.0, 1.0, ["M5"])

missing = sorted(set(terms) - placed)
if missing:
    raise SystemExit(f"ports without a place: {missing[:10]}")
print(f"placed {len(placed)} pins, west pitch {west_step:.3f} um")

odb.write_db(db, args.output)
