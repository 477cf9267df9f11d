import argparse
import math
import os
import re
import struct
import subprocess
import sys
import zlib

import numpy as np
import odb

parser = argparse.ArgumentParser()
parser.add_argument("--build", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--sdc", default="constraints/func.sdc")
parser.add_argument("--bin", type=float, default=10.0)
parser.add_argument("--excerpt")
parser.add_argument("--picture")
parser.add_argument("--skew-limit", type=float, default=62.5)
parser.add_argument("--timing", choices=["ss", "ff"])
args = parser.parse_args()

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
CLOCK_BUFFER = re.compile(r"^(clkbuf|delaybuf)")

# one corner per session, because the port delays take their reference pin from every corner defined
TIMING_TCL = """
set input_db $final
source flow/common.tcl
read_spef $spef
set ::clock_tree_built 1
read_constraints $sdc

proc endpoints { paths } {
  set names {}
  foreach path $paths {
    lappend names [get_full_name [get_property $path endpoint]]
  }
  return [join $names \\n]
}

# port registers as in the clock tree report
proc port_registers {} {
  set inputs {}
  foreach port [get_ports -filter "direction == input"] {
    if { ![regexp {^(clk|pclk|rst_n|presetn|scan_)} [get_name $port]] } {
      lappend inputs $port
    }
  }
  set outputs {}
  foreach port [get_ports -filter "direction == output"] {
    if { ![regexp {^scan_} [get_name $port]] } {
      lappend outputs $port
    }
  }
  set registers {}
  foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    dict set registers [get_full_name [get_cells -of_objects [get_property $path endpoint]]] 1
  }
  foreach path [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 -endpoint_path_count 8] {
    dict set registers [get_full_name [get_cells -of_objects [get_property $path startpoint]]] 1
  }
  set lines {}
  foreach pin [get_pins -hierarchical */CLK] {
    set clocks [get_property $pin clocks]
    if { [get_property $pin is_register_clock] && [llength $clocks] > 0 && [get_name [lindex $clocks 0]] == "core_clk" } {
      set cell [get_full_name [get_cells -of_objects $pin]]
      lappend lines "$cell [get_property $pin arrival_max_rise] [dict exists $registers $cell]"
    }
  }
  return [join $lines \\n]
}
"""


def timing(corner):
    import openroad
    build = os.path.abspath(args.build)
    os.environ.update(LIB_DIR=f"{build}/lib", STA_CORNERS=corner.upper())
    os.environ.setdefault("PLATFORM_DIR", f"{os.environ['FLOW_HOME']}/platforms/asap7")
    tech = openroad.Tech()
    design = openroad.Design(tech)
    tcl = design.evalTclString
    tcl(f"set final {build}/final.odb; set spef {build}/views/vanth_mwl_{corner}.spef; set sdc {args.sdc}")
    tcl(TIMING_TCL)
    found = []
    if corner == "ss":
        paths = "[find_timing_paths -path_delay max -slack_max 0 -group_path_count 10000 -endpoint_path_count 1]"
        found += [("setup", name) for name in tcl(f"endpoints {paths}").splitlines()]
        text = tcl("sta::redirect_string_begin; report_check_types -max_slew -violators; sta::redirect_string_end")
        found += [("slew", line.split()[0]) for line in text.splitlines() if line.endswith("(VIOLATED)")]
        arrivals = [line.rsplit(None, 2) for line in tcl("port_registers").splitlines()]
        with open(f"{args.out}/clock_arrivals_ss.tsv", "w") as handle:
            handle.writelines("\t".join(item) + "\n" for item in arrivals)
        mean = sum(float(arrival) for _, arrival, _ in arrivals) / len(arrivals)
        ports = [(cell, float(arrival)) for cell, arrival, port in arrivals if port == "1"]
        found += [("skew", cell + "/CLK") for cell, arrival in ports if abs(arrival - mean) > args.skew_limit]
        over = sum(abs(arrival - mean) > 62.5 for _, arrival in ports)
        found.append(("note", f"{len(ports)} port registers, mean clock arrival {mean:.1f} ps, worst "
                             f"{max(abs(arrival - mean) for _, arrival in ports):.1f} ps off, {over} over 62.5 ps, "
                             f"class skew taken over {args.skew_limit} ps"))
    else:
        paths = "[find_timing_paths -path_delay min -slack_max 0 -group_path_count 10000 -endpoint_path_count 1]"
        found += [("hold", name) for name in tcl(f"endpoints {paths}").splitlines()]
    with open(f"{args.out}/misses_{corner}.tsv", "w") as handle:
        for kind, name in found:
            handle.write(f"{kind}\t{name}\n")


if args.timing:
    timing(args.timing)
    sys.exit(0)

os.makedirs(args.out, exist_ok=True)
sessions = [subprocess.Popen(["openroad", "-python", "-no_splash", "-exit", "-threads", "1", sys.argv[0],
                              "--build", args.build, "--out", args.out, "--sdc", args.sdc,
                              "--skew-limit", str(args.skew_limit), "--timing", corner],
                             stdout=open(f"{args.out}/timing_{corner}.log", "w"), stderr=subprocess.STDOUT)
            for corner in ("ss", "ff")]


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


final = load(f"{args.build}/final.odb")
placed = load(f"{args.build}/placed.odb")
dbu = final.getDbUnitsPerMicron()
core = final.getCoreArea()
x0, y0, x1, y1 = (value / dbu for value in (core.xMin(), core.yMin(), core.xMax(), core.yMax()))
columns = round((x1 - x0) / SITE_WIDTH)
rows = round((y1 - y0) / ROW_HEIGHT)
bins_x = round((x1 - x0) / args.bin)
bins_y = round((y1 - y0) / args.bin)
bin_width = (x1 - x0) / bins_x
bin_height = (y1 - y0) / bins_y


def box_um(box):
    return box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu


def span(low, high, origin, pitch, limit, outward):
    if outward:
        first, last = math.floor((low - origin) / pitch + 1e-6), math.ceil((high - origin) / pitch - 1e-6)
    else:
        first, last = round((low - origin) / pitch), round((high - origin) / pitch)
    return slice(max(first, 0), min(last, limit))


def footprint(box, outward=False):
    left, bottom, right, top = box
    return (span(bottom, top, y0, ROW_HEIGHT, rows, outward), span(left, right, x0, SITE_WIDTH, columns, outward))


macros = [inst for inst in final.getInsts() if inst.getMaster().isBlock()]
halo = macros[0].getHalo().xMin() / dbu
macro_boxes = [box_um(inst.getBBox()) for inst in macros]
vertex = [box_um(inst.getBBox()) for inst in macros if inst.getMaster().getName() == "fakeram_256x64"
          and inst.getName().startswith("g_vertex")]
field_west = min(box[0] for box in vertex) - halo
field_east = max(box[2] for box in vertex) + halo
field_middle = (field_west + field_east) / 2
pair_split = max(box[2] for box in vertex if box[0] < field_middle)
field_south = min(box[1] for box in vertex) - halo
banks_north = max(box_um(inst.getBBox())[3] for inst in macros if inst.getName().startswith("g_prim")) + halo


def region(x, y):
    if x < field_west:
        return "west"
    if x > field_east:
        return "east"
    if y < field_south:
        return "south"
    return "pair0" if x < pair_split else "pair1"


REGIONS = ["west", "pair0", "pair1", "south", "east"]

# free sites and used sites on a raster of one site by one row
column_bin = np.minimum(((np.arange(columns) + 0.5) * SITE_WIDTH / bin_width).astype(int), bins_x - 1)
row_bin = np.minimum(((np.arange(rows) + 0.5) * ROW_HEIGHT / bin_height).astype(int), bins_y - 1)
bin_index = (row_bin[:, None] * bins_x + column_bin[None, :]).ravel()
column_x = x0 + (np.arange(columns) + 0.5) * SITE_WIDTH
row_y = y0 + (np.arange(rows) + 0.5) * ROW_HEIGHT
east = column_x[None, :] > field_east
inside = ~east & (column_x[None, :] >= field_west)
masks = {"west": np.broadcast_to(column_x[None, :] < field_west, (rows, columns)),
         "pair0": inside & (column_x[None, :] < pair_split) & (row_y[:, None] >= field_south),
         "pair1": inside & (column_x[None, :] >= pair_split) & (row_y[:, None] >= field_south),
         "south": inside & (row_y[:, None] < field_south),
         "east": np.broadcast_to(east, (rows, columns))}


def density(block):
    free = np.zeros((rows, columns), bool)
    for row in block.getRows():
        free[footprint(box_um(row.getBBox()))] = True
    for box in macro_boxes:
        free[footprint((box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo), outward=True)] = False
    used = np.zeros((rows, columns), np.float32)
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or PHYSICAL.match(master.getName()) or not inst.isPlaced():
            continue
        used[footprint(box_um(inst.getBBox()))] += 1
    free_bins = np.bincount(bin_index, free.ravel(), bins_x * bins_y).reshape(bins_y, bins_x)
    used_bins = np.bincount(bin_index, used.ravel(), bins_x * bins_y).reshape(bins_y, bins_x)
    ratio = np.where(free_bins > 0, used_bins / np.maximum(free_bins, 1), np.nan)
    bands = {name: used[mask].sum() / free[mask].sum() for name, mask in masks.items()}
    bands["core"] = used.sum() / free.sum()
    return ratio, free_bins * SITE_WIDTH * ROW_HEIGHT / (bin_width * bin_height), bands


def locate(block):
    places = {}
    for inst in block.getInsts():
        if not PHYSICAL.match(inst.getMaster().getName()):
            box = box_um(inst.getBBox())
            places[inst.getName().replace("\\", "")] = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
    for port in block.getBTerms():
        box = box_um(port.getBBox())
        places[port.getName()] = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
    return places


def bin_of(x, y):
    column = min(max(int((x - x0) / bin_width), 0), bins_x - 1)
    row = min(max(int((y - y0) / bin_height), 0), bins_y - 1)
    return row, column


placed_map, _, placed_bands = density(placed)
final_map, free_share, final_bands = density(final)
places = locate(final)

# densest tenth of the bins with at least a quarter of their area free
ranked = np.where(free_share >= 0.25, final_map, np.nan)
threshold = np.nanpercentile(ranked, 90)
dense = ranked >= threshold

cells = [(inst.getName(), places[inst.getName().replace("\\", "")]) for inst in final.getInsts()
         if not inst.getMaster().isBlock() and not PHYSICAL.match(inst.getMaster().getName())]
groups = {"all cells": [point for _, point in cells],
          "clock buffers": [point for name, point in cells if CLOCK_BUFFER.match(name)],
          "clock loads": [point for name, point in cells if name.startswith("clkload")],
          "hold buffers": [point for name, point in cells if name.startswith("hold")]}

for session in sessions:
    if session.wait() != 0:
        raise SystemExit(f"timing session failed, see {args.out}/timing_*.log")
notes = []
for corner in ("ss", "ff"):
    for line in open(f"{args.out}/misses_{corner}.tsv"):
        kind, name = line.rstrip("\n").split("\t")
        if kind == "note":
            notes.append(name)
            continue
        owner = name.rsplit("/", 1)[0] if "/" in name else name
        if owner not in places:
            raise SystemExit(f"{name} has no place in final.odb")
        groups.setdefault(kind, []).append(places[owner])


def count_bins(points):
    counts = np.zeros((bins_y, bins_x), int)
    for x, y in points:
        counts[bin_of(x, y)] += 1
    return counts


lines = [f"# openroad -python -no_splash -exit -threads 2 {' '.join(sys.argv)}",
         f"bins {bins_x} x {bins_y} of {bin_width:.2f} x {bin_height:.2f} um over the core; "
         f"cell area over free site area, fill and taps left out, macros and halos not free",
         f"field x {field_west:.1f} to {field_east:.1f} um, column pairs split at x {pair_split:.1f}, "
         f"south strip below y {field_south:.1f}",
         "",
         f"{'database':10s} {'core':>6s} " + " ".join(f"{name:>9s}" for name in masks) + f" {'max bin':>8s}"]
for name, ratio, bands in (("placed", placed_map, placed_bands), ("final", final_map, final_bands)):
    peak = np.nanmax(np.where(free_share >= 0.25, ratio, np.nan))
    lines.append(f"{name:10s} {bands['core']:6.3f} " + " ".join(f"{bands[region]:9.3f}" for region in masks)
                 + f" {peak:8.3f}")
lines += ["", f"densest bins of final.odb (threshold {threshold:.3f}, {int(dense.sum())} bins), lower left corner:"]
order = np.argsort(np.nan_to_num(ranked, nan=-1).ravel())[::-1][:8]
lines.append("  " + ", ".join(f"({x0 + (index % bins_x) * bin_width:.0f},{y0 + (index // bins_x) * bin_height:.0f}) "
                              f"{ranked.ravel()[index]:.2f}" for index in order))
centres = [(x0 + (column + 0.5) * bin_width, y0 + (row + 0.5) * bin_height) for row, column in zip(*np.nonzero(dense))]
lines.append("  by region: " + ", ".join(f"{name} {sum(region(x, y) == name for x, y in centres)}" for name in REGIONS))
lines += ["", f"{'class':14s} {'count':>6s} {'dense':>6s} {'share':>6s} {'centroid':>13s} {'bounding box':>27s} "
          + " ".join(f"{name:>6s}" for name in REGIONS)]
for kind, points in groups.items():
    if not points:
        lines.append(f"{kind:14s} {0:6d}")
        continue
    counts = count_bins(points)
    in_dense = int(counts[dense].sum())
    xs, ys = zip(*points)
    by_region = [sum(region(x, y) == name for x, y in points) for name in REGIONS]
    lines.append(f"{kind:14s} {len(points):6d} {in_dense:6d} {in_dense / len(points):6.1%} "
                 f"({np.mean(xs):5.1f},{np.mean(ys):5.1f}) ({min(xs):5.1f},{min(ys):5.1f})-({max(xs):5.1f},{max(ys):5.1f}) "
                 + " ".join(f"{count:6d}" for count in by_region))
for kind in ("clock buffers", "hold buffers"):
    counts = count_bins(groups[kind])
    top = np.argsort(counts.ravel())[::-1][:5]
    lines.append(f"most {kind} per bin: " + ", ".join(
        f"({x0 + (index % bins_x) * bin_width:.0f},{y0 + (index // bins_x) * bin_height:.0f}) {counts.ravel()[index]}"
        for index in top))
lines += [f"timing: {note}" for note in notes]
empty = [(row, column) for row in range(bins_y) for column in range(bins_x)
         if x0 + column * bin_width >= field_east and y0 + row * bin_height >= banks_north
         and final_map[row, column] < 0.01]
if empty:
    rows_empty, columns_empty = zip(*empty)
    lines.append(f"east band bins above the primitive banks under 1% used: {len(empty)}, "
                 f"within x {x0 + min(columns_empty) * bin_width:.0f} to {x0 + (max(columns_empty) + 1) * bin_width:.0f} and y {y0 + min(rows_empty) * bin_height:.0f} "
                 f"to {y0 + (max(rows_empty) + 1) * bin_height:.0f} um")
report = "\n".join(lines) + "\n"
open(f"{args.out}/density.txt", "w").write(report)
if args.excerpt:
    open(args.excerpt, "w").write(report)
print(report)

# picture: placed, final, final with the misses
SCALE = 1.5
STOPS = np.array([(68, 1, 84), (59, 82, 139), (33, 145, 140), (94, 201, 98), (253, 231, 37)], float)
MARKS = [("skew", (0, 0, 0)), ("hold", (255, 255, 255)), ("slew", (0, 255, 255)), ("setup", (255, 0, 0))]
width, height = math.ceil((x1 - x0) * SCALE), math.ceil((y1 - y0) * SCALE)


def colour(value):
    if np.isnan(value):
        return (200, 200, 200)
    position = min(max(value, 0.0), 1.0) * (len(STOPS) - 1)
    low = min(int(position), len(STOPS) - 2)
    return tuple((STOPS[low] + (STOPS[low + 1] - STOPS[low]) * (position - low)).astype(int))


def panel(ratio, marks):
    image = np.zeros((height, width, 3), np.uint8)
    pixel_x = np.minimum(((np.arange(width) + 0.5) / SCALE / bin_width).astype(int), bins_x - 1)
    pixel_y = np.minimum(((np.arange(height) + 0.5) / SCALE / bin_height).astype(int), bins_y - 1)
    palette = np.array([[colour(ratio[row, column]) for column in range(bins_x)] for row in range(bins_y)], np.uint8)
    image[:] = palette[pixel_y[:, None], pixel_x[None, :]]
    for left, bottom, right, top in macro_boxes:
        a, b = int((left - x0) * SCALE), min(int((right - x0) * SCALE), width - 1)
        c, d = int((bottom - y0) * SCALE), min(int((top - y0) * SCALE), height - 1)
        image[c:d + 1, a:b + 1] = (255, 255, 255)
        image[c + 1:d, a + 1:b] = (120, 120, 120)
    for kind, rgb in marks:
        for x, y in groups.get(kind, []):
            a, c = int((x - x0) * SCALE), int((y - y0) * SCALE)
            image[max(c - 1, 0):c + 2, max(a - 1, 0):a + 2] = rgb
    return image[::-1]


gap = np.full((height, 8, 3), 255, np.uint8)
picture = np.concatenate([panel(placed_map, []), gap, panel(final_map, []), gap, panel(final_map, MARKS)], axis=1)
scale_bar = np.array([colour(value) for value in np.linspace(0, 1, picture.shape[1])], np.uint8)
picture = np.concatenate([picture, np.full((6, picture.shape[1], 3), 255, np.uint8),
                          np.repeat(scale_bar[None], 10, axis=0)], axis=0)


def write_png(path, image):
    raw = b"".join(b"\x00" + row.tobytes() for row in image)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))
    header = struct.pack(">IIBBBBB", image.shape[1], image.shape[0], 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                     + chunk(b"IEND", b""))


write_png(f"{args.out}/density.png", picture)
if args.picture:
    write_png(args.picture, picture)
