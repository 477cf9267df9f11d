import argparse
import collections
import math

import odb

parser = argparse.ArgumentParser()
parser.add_argument("input")
parser.add_argument("output")
parser.add_argument("--cells", nargs="+", required=True)
parser.add_argument("--pitch", type=float, required=True)
parser.add_argument("--field", type=float, nargs=3, required=True, metavar=("X0", "X1", "Y0"))
parser.add_argument("--report", required=True)
args = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, args.input)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()

masters = []
for name in args.cells:
    master = db.findMaster(name)
    if master is None:
        raise SystemExit(f"no cell {name} in the libraries")
    masters.append(master)
tie_low = db.findMaster("TIELOx1_ASAP7_75t_L")
tie_high = db.findMaster("TIEHIx1_ASAP7_75t_L")
if any(inst.getName().startswith("spare_") for inst in block.getInsts()):
    raise SystemExit("the database already holds spare cells")

# row grid
rows = list(block.getRows())
site = rows[0].getSite()
site_width, row_height = site.getWidth(), site.getHeight()
x_origin, y_origin = core.xMin(), core.yMin()
columns = (core.xMax() - x_origin) // site_width
row_count = (core.yMax() - y_origin) // row_height


def row_of(y):
    return (y - y_origin) // row_height


def prefix(counts):
    total, sums = 0, [0]
    for count in counts:
        total += count
        sums.append(total)
    return sums


def add_span(diff, x0, x1, weight=1):
    first = max(0, (x0 - x_origin) // site_width)
    last = min(columns, -(-(x1 - x_origin) // site_width))
    if first < last:
        diff[first] += weight
        diff[last] -= weight


# free sites, fixed cells and globally placed cells, as prefix sums per row
orients = {}
open_sites = collections.defaultdict(lambda: [0] * (columns + 1))
for row in rows:
    box = row.getBBox()
    index = row_of(box.yMin())
    orients[index] = row.getOrient()
    add_span(open_sites[index], box.xMin(), box.xMax())
fixed = collections.defaultdict(lambda: [0] * (columns + 1))
placed = collections.defaultdict(lambda: [0] * (columns + 1))
for inst in block.getInsts():
    if not inst.isPlaced():
        continue
    box = inst.getBBox()
    if inst.isFixed() or inst.getMaster().isBlock():
        for index in range(max(0, row_of(box.yMin())), min(row_count, row_of(box.yMax() - 1) + 1)):
            add_span(fixed[index], box.xMin(), box.xMax())
    else:
        add_span(placed[row_of((box.yMin() + box.yMax()) // 2)], box.xMin(), box.xMax())
for blockage in block.getBlockages():
    box = blockage.getBBox()
    for index in range(max(0, row_of(box.yMin())), min(row_count, row_of(box.yMax() - 1) + 1)):
        add_span(fixed[index], box.xMin(), box.xMax())


def sums_of(table, clip=True):
    result = {}
    for index, diff in table.items():
        running, levels = 0, []
        for value in diff[:-1]:
            running += value
            levels.append(min(running, 1) if clip else running)
        result[index] = prefix(levels)
    return result


open_sites, fixed, placed = sums_of(open_sites), sums_of(fixed), sums_of(placed, clip=False)


def span_sum(table, index, first, count):
    sums = table.get(index)
    return 0 if sums is None else sums[first + count] - sums[first]


def sites(master):
    return -(-master.getWidth() // site_width)


# the cluster takes two rows, the gates split by width and the tie cells at the end of the upper row
half = sum(sites(master) for master in masters) / 2
lower, upper, width = [], [], 0
for master in masters:
    (lower if width < half else upper).append(master)
    width += sites(master)
upper += [tie_low, tie_high]
lower_sites = sum(sites(master) for master in lower)
upper_sites = sum(sites(master) for master in upper)


def cost(index, first):
    """Overlap with placed cells in sites, or None where the cluster does not fit."""
    overlap = 0
    for row, count in ((index, lower_sites), (index + 1, upper_sites)):
        if first + count > columns or span_sum(open_sites, row, first, count) < count:
            return None
        if span_sum(fixed, row, first, count) > 0:
            return None
        overlap += span_sum(placed, row, first, count)
    return overlap


# regions and their tiles, in um from the core's lower left corner
core_width = (core.xMax() - core.xMin()) / dbu
core_height = (core.yMax() - core.yMin()) / dbu
field_x0, field_x1, field_y0 = args.field
regions = {
    "west": (0.0, 0.0, field_x0, core_height),
    "south": (field_x0, 0.0, field_x1, field_y0),
    "east": (field_x1, 0.0, core_width, core_height),
}

# spots within this reach of a tile's centre are taken by least overlap, farther ones by distance
NEAR = 6.0

clusters = []
skipped = []
for region, (x0, y0, x1, y1) in regions.items():
    across = math.ceil((x1 - x0) / args.pitch - 1e-6)
    up = math.ceil((y1 - y0) / args.pitch - 1e-6)
    tile_width, tile_height = (x1 - x0) / across, (y1 - y0) / up
    for row in range(up):
        for column in range(across):
            left, bottom = x0 + column * tile_width, y0 + row * tile_height
            centre_x, centre_y = left + tile_width / 2, bottom + tile_height / 2
            first_row = math.ceil(bottom * dbu / row_height - 1e-6)
            last_row = math.floor((bottom + tile_height) * dbu / row_height + 1e-6) - 2
            first_site = math.ceil(left * dbu / site_width - 1e-6)
            width_sites = max(lower_sites, upper_sites)
            last_site = math.floor((left + tile_width) * dbu / site_width + 1e-6) - width_sites
            best = None
            for index in range(first_row, last_row + 1):
                for first in range(first_site, last_site + 1):
                    overlap = cost(index, first)
                    if overlap is None:
                        continue
                    spot_x = (first + width_sites / 2) * site_width / dbu
                    spot_y = (index + 1) * row_height / dbu
                    distance = abs(spot_x - centre_x) + abs(spot_y - centre_y)
                    key = (0, overlap, distance) if distance <= NEAR else (1, distance, overlap)
                    if best is None or key < best[0]:
                        best = (key, index, first)
            if best is None:
                skipped.append(f"{region} tile at ({centre_x:.1f}, {centre_y:.1f})")
                continue
            clusters.append((region, best[1], best[2], best[0]))
if not clusters:
    raise SystemExit("no tile has room for a cluster")


# every input sits at its non-controlling value, so that a gate takes over a signal when one
# input is moved onto it (a NAND2 becomes an inverter of that input)
def tied_high(master, pin):
    name = master.getName()
    if name.startswith(("NAND", "AND")):
        return True
    if name.startswith(("AOI", "AO")):
        return pin.startswith("A")
    if name.startswith(("OAI", "OA")):
        return not pin.startswith("A")
    return False


# instances, tie nets and supplies; dont-touch last, since OpenDB refuses to reconnect a
# dont-touch instance or net
supplies = {net.getSigType(): net for net in block.getNets() if net.getSigType() in ("POWER", "GROUND")}
gates = []
centres = []
for number, (region, index, first, _key) in enumerate(clusters):
    low = odb.dbInst_create(block, tie_low, f"spare_{number:02d}_tielo")
    high = odb.dbInst_create(block, tie_high, f"spare_{number:02d}_tiehi")
    low_net = odb.dbNet_create(block, f"spare_{number:02d}_low")
    high_net = odb.dbNet_create(block, f"spare_{number:02d}_high")
    members = [low, high]
    serial = 0
    for row, cells in ((index, lower), (index + 1, upper)):
        x = x_origin + first * site_width
        y = y_origin + row * row_height
        for master in cells:
            if master is tie_low:
                inst = low
            elif master is tie_high:
                inst = high
            else:
                inst = odb.dbInst_create(block, master, f"spare_{number:02d}_{serial:02d}")
                serial += 1
                members.append(inst)
                gates.append((region, inst))
            inst.setOrient(orients[row])
            inst.setLocation(x, y)
            inst.setPlacementStatus("PLACED")
            x += sites(master) * site_width
    for inst in members:
        for iterm in inst.getITerms():
            kind = iterm.getSigType()
            if kind in supplies:
                iterm.connect(supplies[kind])
            elif inst is low and iterm.isOutputSignal():
                iterm.connect(low_net)
            elif inst is high and iterm.isOutputSignal():
                iterm.connect(high_net)
            elif iterm.isInputSignal():
                iterm.connect(high_net if tied_high(inst.getMaster(), iterm.getMTerm().getName()) else low_net)
    for inst in members:
        inst.setDoNotTouch(True)
    # a cell on no net is moved at will by improve_placement, into the vertex field as well
    for net in (low_net, high_net):
        if len(net.getITerms()) < 2:
            raise SystemExit(f"{net.getName()} has no load, so its tie cell would drift in placement")
        net.setDoNotTouch(True)
    centres.append(((first + max(lower_sites, upper_sites) / 2) * site_width / dbu, (index + 1) * row_height / dbu))

# reach: the farthest row site of the three regions from a cluster centre
reach, farthest = 0.0, None
for row_index in range(row_count):
    y = (row_index + 0.5) * row_height / dbu
    sums = open_sites.get(row_index)
    if sums is None:
        continue
    for first in range(0, columns, 10):
        if sums[first + 1] - sums[first] == 0:
            continue
        x = (first + 0.5) * site_width / dbu
        if field_x0 <= x < field_x1 and y >= field_y0:
            continue
        nearest = min(abs(x - cx) + abs(y - cy) for cx, cy in centres)
        if nearest > reach:
            reach, farthest = nearest, (x, y)

lines = [f"spare gates: {len(gates)} in {len(clusters)} clusters of {len(masters)}, "
         f"each with a TIELOx1_ASAP7_75t_L and a TIEHIx1_ASAP7_75t_L, tiles of at most {args.pitch:g} um"]
by_region = collections.Counter(region for region, _inst in gates)
lines.append("by region: " + ", ".join(f"{region} {by_region[region]}" for region in regions))
by_master = collections.Counter(inst.getMaster().getName() for _region, inst in gates)
lines += [f"  {name:24s} {count:4d}" for name, count in sorted(by_master.items())]
lines.append(f"farthest row site from a cluster centre: {reach:.1f} um (Manhattan) at "
             f"({farthest[0]:.1f}, {farthest[1]:.1f}) um from the core corner")
lines.append(f"tiles without room for a cluster: {len(skipped)} {skipped}")
lines.append("cluster centres in die coordinates, before legalization")
lines.append(f"{'cluster':>7} {'region':>6} {'x (um)':>8} {'y (um)':>8} {'overlap sites':>14}")
for number, ((region, _index, _first, key), (x, y)) in enumerate(zip(clusters, centres)):
    overlap = key[1] if key[0] == 0 else key[2]
    lines.append(f"{number:7d} {region:>6} {x + x_origin / dbu:8.2f} {y + y_origin / dbu:8.2f} {overlap:14d}")
with open(args.report, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines[:len(by_master) + 4]))

odb.write_db(db, args.output)
