import argparse
import math
import re

import odb

parser = argparse.ArgumentParser()
parser.add_argument("input")
parser.add_argument("output")
parser.add_argument("--halo", type=float, required=True)
parser.add_argument("--channel", type=float, required=True)
parser.add_argument("--raster-gap", type=float, required=True)
args = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, args.input)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
core_x0, core_y0 = core.xMin() / dbu, core.yMin() / dbu
core_x1, core_y1 = core.xMax() / dbu, core.yMax() / dbu

# macro pins sit on the M4 tracks when the origin is on this pitch
TRACK_PITCH = 0.048
SITE_WIDTH = 0.054


def find(master, path):
    """The one instance of master whose path (without escapes) matches."""
    found = [inst for inst in block.getInsts()
             if inst.getMaster().getName() == master
             and re.fullmatch(path, inst.getName().replace("\\", ""))]
    if len(found) != 1:
        raise SystemExit(f"expected one {master} at {path}, found {len(found)}")
    return found[0]


def size(inst):
    master = inst.getMaster()
    return master.getWidth() / dbu, master.getHeight() / dbu


def snap(value, pitch, up):
    steps = value / pitch
    return (math.ceil(steps - 1e-6) if up else math.floor(steps + 1e-6)) * pitch


def place(inst, x, y, orient, right_of=True):
    """Put the lower-left corner of inst at (x, y) um, snapped away from its neighbour."""
    x = core_x0 + snap(x - core_x0, SITE_WIDTH, right_of)
    y = snap(y, TRACK_PITCH, False)
    inst.setOrient(orient)
    inst.setLocation(int(round(x * dbu)), int(round(y * dbu)))
    box = inst.getBBox()
    inst.setLocation(2 * inst.getLocation()[0] - box.xMin(),
                     2 * inst.getLocation()[1] - box.yMin())
    inst.setPlacementStatus("FIRM")
    margin = int(round(args.halo * dbu))
    inst.setHalo(margin, margin, margin, margin, False)
    return inst


def right_edge(inst):
    return inst.getBBox().xMax() / dbu


def facing_pair(west, east, x, y, from_east=False):
    """Two macros with their pin edges facing across the channel, x at the west or the east end."""
    width = size(west)[0]
    if from_east:
        place(east, x - width, y, "R0", right_of=False)
        place(west, east.getBBox().xMin() / dbu - args.channel - width, y, "MY", right_of=False)
    else:
        place(west, x, y, "MY")
        place(east, right_edge(west) + args.channel, y, "R0")
    return right_edge(east)


def channel(x0, y0, x1, y1):
    """A routing channel: a placement blockage with the rows under it removed."""
    box = [int(round(value * dbu)) for value in (x0, y0, x1, y1)]
    odb.dbBlockage_create(block, *box)
    for row in list(block.getRows()):
        rect = row.getBBox()
        if rect.yMax() <= box[1] or rect.yMin() >= box[3]:
            continue
        if rect.xMax() <= box[0] or rect.xMin() >= box[2]:
            continue
        site = row.getSite()
        pitch = site.getWidth()
        name, orient, spacing = row.getName(), row.getOrient(), row.getSpacing()
        y = row.getOrigin()[1]
        pieces = [(rect.xMin(), box[0]), (box[2], rect.xMax())]
        odb.dbRow_destroy(row)
        for number, (start, end) in enumerate(pieces):
            start = rect.xMin() + -(-(start - rect.xMin()) // pitch) * pitch
            sites = (end - start) // pitch
            if sites > 0:
                odb.dbRow_create(block, f"{name}_{number}", site, start, y,
                                 orient, "HORIZONTAL", sites, spacing)


vertex_width, vertex_height = size(find("fakeram_256x64", r"g_vertex\[0\]\.u_bank\.u_sram_lo\.u_macro"))
prim_width, prim_height = size(find("fakeram7_256x32", r"g_prim\[0\]\.u_bank\.u_sram\.u_macro"))
pair_width = 2 * vertex_width + args.channel
prim_pair_width = 2 * prim_width + args.channel

# east band: primitive banks flush with the south-east corner, banks 0 and 1 on top;
# the two rows keep both halos between them, since a pin at the foot of an upper bank
# that abuts the lower bank's obstruction leaves the router an M4 spacing violation
prim_x = core_x1 - prim_pair_width
prim_row_pitch = snap(prim_height + 2 * args.halo, TRACK_PITCH, True)
for row, (west, east) in enumerate([(2, 3), (0, 1)]):
    y = core_y0 + row * prim_row_pitch
    facing_pair(find("fakeram7_256x32", rf"g_prim\[{west}\]\.u_bank\.u_sram\.u_macro"),
                find("fakeram7_256x32", rf"g_prim\[{east}\]\.u_bank\.u_sram\.u_macro"),
                core_x1, y, from_east=True)

# vertex field: banks 2r and 2r+1 side by side in row r, row 0 at the north
field_x1 = prim_x - args.raster_gap
field_x0 = field_x1 - 2 * pair_width
south_height = vertex_height
row_gap = (core_y1 - core_y0 - south_height - 4 * vertex_height) / 4
if row_gap < 2 * args.halo + 1.0:
    raise SystemExit(f"core too short for the macro field: row gap {row_gap:.2f} um")
for row in range(4):
    y = core_y1 - (row + 1) * vertex_height - row * row_gap
    x = field_x0
    for column in range(2):
        bank = 2 * row + column
        x = facing_pair(find("fakeram_256x64", rf"g_vertex\[{bank}\]\.u_bank\.u_sram_lo\.u_macro"),
                        find("fakeram_256x64", rf"g_vertex\[{bank}\]\.u_bank\.u_sram_hi\.u_macro"),
                        x, y)

# south strip: task store pair below column pair 0, descriptor table below pair 1
facing_pair(find("fakeram_256x64", r"u_task_intake\.u_store_even\.u_macro"),
            find("fakeram_256x64", r"u_task_intake\.u_store_odd\.u_macro"),
            field_x0, core_y0)
table_even = find("fakeram7_64x28", r"u_desc_table\.u_sram_even\.u_macro")
table_odd = find("fakeram7_64x28", r"u_desc_table\.u_sram_odd\.u_macro")
table_height = size(table_even)[1]
table_x = field_x0 + pair_width + vertex_width
# the chip's M8 straps cross the block every 20 um in y, centred in the core (integration
# notes), and only one M7 strap of each net crosses a descriptor macro, so each is centred on a
# crossing: run p7, with the odd macro 10 um from one, read 6.2% of static drop there
CHIP_STRAP_PITCH = 20.0
strap_count = int((core_y1 - core_y0) // CHIP_STRAP_PITCH)
strap_first = core_y0 + (core_y1 - core_y0 - (strap_count - 1) * CHIP_STRAP_PITCH) / 2
strap_rows = [strap_first + index * CHIP_STRAP_PITCH for index in range(strap_count)]
table_centre = min(strap_rows, key=lambda row: abs(row - (core_y0 + south_height / 2 - table_height)))
place(table_even, table_x, table_centre - table_height / 2, "R0")
place(table_odd, table_x, table_centre + CHIP_STRAP_PITCH - table_height / 2, "R0")
if table_odd.getBBox().yMax() / dbu + 2 * args.halo > core_y0 + south_height + row_gap:
    raise SystemExit("the odd descriptor macro reaches the vertex field")

# routing channels between macro rows stay free of cells
rows = [[find("fakeram_256x64", rf"g_vertex\[{2 * row + column}\]\.u_bank\.u_sram_{half}\.u_macro").getBBox()
         for column in range(2) for half in ("lo", "hi")] for row in range(4)]
west = min(box.xMin() for row in rows for box in row) / dbu
east = max(box.xMax() for row in rows for box in row) / dbu
row_bottom = [row[0].yMin() / dbu for row in rows]
row_top = [row[0].yMax() / dbu for row in rows]
for row in range(3):
    channel(west, row_top[row + 1], east, row_bottom[row])
store = find("fakeram_256x64", r"u_task_intake\.u_store_odd\.u_macro").getBBox()
channel(west, store.yMax() / dbu, store.xMax() / dbu, row_bottom[3])

for inst in block.getInsts():
    if inst.getMaster().isBlock():
        box = inst.getBBox()
        print(f"{inst.getName():45s} {inst.getOrient():3s} "
              f"({box.xMin() / dbu:8.3f}, {box.yMin() / dbu:8.3f}) ({box.xMax() / dbu:8.3f}, {box.yMax() / dbu:8.3f})")
print(f"field x {field_x0:.3f} to {field_x1:.3f}, row gap {row_gap:.3f} um")

odb.write_db(db, args.output)
