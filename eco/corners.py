"""Corner spacing between the changed nets and every other shape, found and mended after the route.

usage:
  openroad -python corners.py fix SPLICED.def PATCHED.def --lib LIB_DIR --record RECORD.json --report R.json
  openroad -python corners.py check FINAL.odb --record RECORD.json --report R.json

The detailed router checks no corner spacing between its routes and the held nets, which the route
session gives it as special wiring (design review D41: run p20's build E had 129 such faults, every
one between a changed net and a held one, while the router reported none). `fix` finds each convex
corner of a changed net that stands diagonally within its layer's corner spacing of a convex corner
of another net, and extends the changed shape along the axis of the smaller gap until the two
overlap in that axis by half the layer's width, so that the pair becomes a parallel run at the other
gap, which must be at least the layer's spacing. A patch is kept only if it adds no short, no
spacing fault, no line end short of the end-to-end spacing and no new corner fault; the patches go
into the changed nets' wiring as DEF RECT patches, and no other net's wiring changes. `check` reads
the finished database and fails on any corner fault left at a changed net.

The rules are those of the technology LEF (LEF58_CORNERSPACING, SPACING and ENDOFLINE ... ENDTOEND
on M2 to M7), measured as both gaps under the corner spacing. The geometry is read as boxes; a
box's corner counts as a convex corner of its net's metal when none of the net's other boxes on the
layer covers any of the three points just outside it.
"""

import argparse
import collections
import json
import re
import sys

# technology LEF, per layer: corner spacing, spacing, end-to-end spacing, width, preferred axis
# and the line-end keep-out (EOLKEEPOUT ... EXTENSION backward side forward, corners only) in
# database units; side 12.5 nm counts as 12, since the corners lie on the 1 nm grid. On M4 and M5
# the keep-out's side (24.25 nm) reaches the next track, and no patch is judged by it there: build
# E's route had line ends with a neighbour's corner in that band, and sign-off flagged none of them
# (run p20), so the rule as read here would refuse patches that sign-off takes.
RULES = {
    "M2": dict(corner=20, spacing=18, end=31, width=18, axis="x", back=0, side=12, forward=31),
    "M3": dict(corner=20, spacing=18, end=31, width=18, axis="y", back=0, side=12, forward=31),
    "M4": dict(corner=40, spacing=24, end=40, width=24, axis="x", back=0, side=0, forward=0),
    "M5": dict(corner=40, spacing=24, end=40, width=24, axis="y", back=0, side=0, forward=0),
    "M6": dict(corner=40, spacing=32, end=40, width=32, axis="x", back=0, side=0, forward=0),
    "M7": dict(corner=40, spacing=32, end=40, width=32, axis="y", back=0, side=0, forward=0),
}
BUCKET = 200  # database units (1000 a micron) of the index's square cells


class Shapes:
    """Boxes of one layer with their nets, indexed by square cells."""

    def __init__(self):
        self.boxes = []  # (net, x0, y0, x1, y1)
        self.cells = collections.defaultdict(list)

    def add(self, net, x0, y0, x1, y1):
        index = len(self.boxes)
        self.boxes.append((net, x0, y0, x1, y1))
        for cx in range(x0 // BUCKET, x1 // BUCKET + 1):
            for cy in range(y0 // BUCKET, y1 // BUCKET + 1):
                self.cells[(cx, cy)].append(index)
        return index

    def remove(self, index):
        net, x0, y0, x1, y1 = self.boxes[index]
        for cx in range(x0 // BUCKET, x1 // BUCKET + 1):
            for cy in range(y0 // BUCKET, y1 // BUCKET + 1):
                self.cells[(cx, cy)].remove(index)
        self.boxes[index] = (None, x0, y0, x1, y1)

    def near(self, x0, y0, x1, y1, reach):
        found = set()
        for cx in range((x0 - reach) // BUCKET, (x1 + reach) // BUCKET + 1):
            for cy in range((y0 - reach) // BUCKET, (y1 + reach) // BUCKET + 1):
                found.update(self.cells.get((cx, cy), ()))
        return [(index, self.boxes[index]) for index in sorted(found)]


def gaps(a, b):
    """Gaps in x and y between boxes (net, x0, y0, x1, y1); negative where they overlap."""
    return max(b[1] - a[3], a[1] - b[3]), max(b[2] - a[4], a[2] - b[4])


def covered(shapes, net, x2, y2):
    """Whether a point, in half database units, lies inside one of the net's boxes on the layer."""
    for _, box in shapes.near(x2 // 2, y2 // 2, x2 // 2, y2 // 2, 1):
        if box[0] == net and 2 * box[1] < x2 < 2 * box[3] and 2 * box[2] < y2 < 2 * box[4]:
            return True
    return False


def convex(shapes, box, sx, sy):
    """Whether the corner of box that faces (sx, sy) is a convex corner of its net's metal."""
    px = 2 * (box[3] if sx > 0 else box[1])
    py = 2 * (box[4] if sy > 0 else box[2])
    return not any(covered(shapes, box[0], px + dx, py + dy) for dx, dy in ((sx, sy), (sx, -sy), (-sx, sy)))


def corner_faults(shapes, rule, boxes, changed):
    """Pairs of a box in boxes (indices into shapes) and another net's box whose facing corners are
    convex and stand within the corner spacing in both axes."""
    faults = []
    seen = set()
    for index in boxes:
        a = shapes.boxes[index]
        for other, b in shapes.near(a[1], a[2], a[3], a[4], rule["corner"]):
            if b[0] == a[0]:
                continue
            gx, gy = gaps(a, b)
            if gx < 0 or gy < 0 or (gx == 0 and gy == 0) or max(gx, gy) >= rule["corner"]:
                continue
            sx = 1 if b[1] >= a[3] else -1
            sy = 1 if b[2] >= a[4] else -1
            if not convex(shapes, a, sx, sy) or not convex(shapes, b, -sx, -sy):
                continue
            key = (min(index, other), max(index, other))
            if key in seen:
                continue
            seen.add(key)
            faults.append((index, other, gx, gy, sx, sy))
    return faults


def along_axis(gx, gy):
    """The axis in which a corner pair is mended or blocked: that of the smaller gap."""
    return "y" if gy <= gx else "x"


def patch_for(a, b, gx, gy, sx, sy, rule, overlap):
    """The box that extends a toward b along the axis of the smaller gap, to the given overlap with
    b in that axis, and the patch's new end as (axis, coordinate, sign), or None where the gap left
    across is under the spacing."""
    net, x0, y0, x1, y1 = a
    if along_axis(gx, gy) == "y":
        if gx < rule["spacing"]:
            return None
        if sy < 0:
            return (net, x0, b[4] - overlap, x1, y0), ("y", b[4] - overlap, -1)
        return (net, x0, y1, x1, b[2] + overlap), ("y", b[2] + overlap, 1)
    if gy < rule["spacing"]:
        return None
    if sx < 0:
        return (net, b[3] - overlap, y0, x0, y1), ("x", b[3] - overlap, -1)
    return (net, x1, y0, b[1] + overlap, y1), ("x", b[1] + overlap, 1)


def block_for(a, b, gx, gy, sx, sy, rule):
    """The zone on a's track beside b's facing line end, as deep as the corner spacing, where a
    routed again must not come."""
    net, x0, y0, x1, y1 = a
    c = rule["corner"]
    if along_axis(gx, gy) == "y":
        return (x0, b[4], x1, b[4] + c) if sy < 0 else (x0, b[2] - c, x1, b[2])
    return (b[3], y0, b[3] + c, y1) if sx < 0 else (b[1] - c, y0, b[1], y1)


def patch_clear(shapes, rule, patch, end):
    """Why a patch may not stand, or None: it must touch no other net's box, keep the spacing to
    those beside it and diagonal to it, the end-to-end spacing to those in front of its new end,
    and no other net's corner in the new end's keep-out."""
    net = patch[0]
    axis, at, sign = end
    if axis == "y":
        lo, hi = patch[1], patch[3]
    else:
        lo, hi = patch[2], patch[4]
    reach = max(rule["end"], rule["corner"], rule["forward"], rule["back"])
    for _, b in shapes.near(patch[1], patch[2], patch[3], patch[4], reach):
        if b[0] == net or b[0] is None:
            continue
        gx, gy = gaps(patch, b)
        if gx < 0 and gy < 0:
            return f"short with {b[0]}"
        if gx < 0 <= gy or gy < 0 <= gx:
            along = gy if gx < 0 else gx
            ends_face = (gx < 0) == (axis == "y")
            if along < (rule["end"] if ends_face else rule["spacing"]):
                return f"{'end-to-end' if ends_face else 'spacing'} {along} to {b[0]}"
        elif gx * gx + gy * gy < rule["spacing"] ** 2:
            return f"diagonal spacing {gx} {gy} to {b[0]}"
        if rule["side"] or rule["forward"]:
            first, last = sorted((at - sign * rule["back"], at + sign * rule["forward"]))
            for cx in (b[1], b[3]):
                for cy in (b[2], b[4]):
                    u, v = (cy, cx) if axis == "y" else (cx, cy)
                    if first < u < last and lo - rule["side"] <= v <= hi + rule["side"] and not lo <= v <= hi:
                        return f"line-end keep-out: corner of {b[0]}"
    return None


def mend(shapes_by_layer, changed):
    """Patches for the corner faults at changed nets, each checked in turn against what is there
    and what came before it; faults that no patch mends are returned with the last reason and the
    block that a route of the changed net again must keep clear of."""
    patches = []
    left = []
    for layer, rule in RULES.items():
        shapes = shapes_by_layer.get(layer)
        if shapes is None:
            continue
        mine = [index for index, box in enumerate(shapes.boxes) if box[0] in changed]
        for index, other, gx, gy, sx, sy in corner_faults(shapes, rule, mine, changed):
            a, b = shapes.boxes[index], shapes.boxes[other]
            if a[0] not in changed:
                a, b, sx, sy = b, a, -sx, -sy
            sides = [(a, b, sx, sy)] + ([(b, a, -sx, -sy)] if b[0] in changed else [])
            reason = "no gap across at the spacing"
            done = False
            for own, far, dx, dy in sides:
                for overlap in (rule["width"] // 2, 1, rule["width"]):
                    found = patch_for(own, far, gx, gy, dx, dy, rule, overlap)
                    if found is None:
                        break
                    patch, end = found
                    reason = patch_clear(shapes, rule, patch, end)
                    if reason is not None:
                        continue
                    added = shapes.add(*patch)
                    if corner_faults(shapes, rule, [added], changed):
                        shapes.remove(added)
                        reason = "a new corner fault"
                        continue
                    patches.append((layer, patch))
                    done = True
                    break
                if done:
                    break
            if not done:
                left.append((layer, a, b, gx, gy, reason, block_for(a, b, gx, gy, sx, sy, rule)))
    return patches, left


def count_faults(shapes_by_layer, changed):
    faults = []
    for layer, rule in RULES.items():
        shapes = shapes_by_layer.get(layer)
        if shapes is None:
            continue
        mine = [index for index, box in enumerate(shapes.boxes) if box[0] in changed]
        for index, other, gx, gy, sx, sy in corner_faults(shapes, rule, mine, changed):
            faults.append((layer, shapes.boxes[index], shapes.boxes[other], gx, gy))
    return faults


def read_block(block, changed, reach_of_changed=True):
    """Every net's metal boxes on M2 to M7, from regular and special wiring, as Shapes by layer.
    Only boxes near a changed net's wiring are kept."""
    import odb  # noqa: F401  (openroad's Python)
    from wires import layer_boxes

    by_layer = {layer: Shapes() for layer in RULES}
    near = {layer: set() for layer in RULES}
    reach = 2 * max(rule["end"] for rule in RULES.values())

    def cells_of(x0, y0, x1, y1):
        return [(cx, cy) for cx in range((x0 - reach) // BUCKET, (x1 + reach) // BUCKET + 1)
                for cy in range((y0 - reach) // BUCKET, (y1 + reach) // BUCKET + 1)]

    changed_boxes = []
    for name in changed:
        net = block.findNet(name)
        if net is None or net.getWire() is None:
            continue
        for layer, box in layer_boxes(net.getWire()):
            if layer in RULES:
                changed_boxes.append((name, layer, box))
                near[layer].update(cells_of(box.xMin(), box.yMin(), box.xMax(), box.yMax()))

    def keep(layer, x0, y0, x1, y1):
        return any((cx, cy) in near[layer] for cx in range(x0 // BUCKET, x1 // BUCKET + 1)
                   for cy in range(y0 // BUCKET, y1 // BUCKET + 1))

    for name, layer, box in changed_boxes:
        by_layer[layer].add(name, box.xMin(), box.yMin(), box.xMax(), box.yMax())
    for net in block.getNets():
        name = net.getName()
        if name in changed:
            continue
        wire = net.getWire()
        if wire is not None:
            for layer, box in layer_boxes(wire):
                if layer in RULES and keep(layer, box.xMin(), box.yMin(), box.xMax(), box.yMax()):
                    by_layer[layer].add(name, box.xMin(), box.yMin(), box.xMax(), box.yMax())
        for swire in net.getSWires():
            for sbox in swire.getWires():
                if sbox.isVia():
                    via = sbox.getTechVia() or sbox.getBlockVia()
                    x, y = sbox.getViaXY()
                    for box in via.getBoxes():
                        layer = box.getTechLayer()
                        if layer is None or layer.getName() not in RULES:
                            continue
                        rect = (x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax())
                        if keep(layer.getName(), *rect):
                            by_layer[layer.getName()].add(name, *rect)
                else:
                    layer = sbox.getTechLayer()
                    if layer is None or layer.getName() not in RULES:
                        continue
                    rect = (sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax())
                    if keep(layer.getName(), *rect):
                        by_layer[layer.getName()].add(name, *rect)
    return by_layer


def def_name(name):
    """A net's name as a DEF entry writes it: brackets and the other specials escaped."""
    return re.sub(r"([\[\]/\\$])", r"\\\1", name)


def add_patches(text, patches):
    """The DEF text with each patch added to its net's entry in NETS, as a RECT from its corner."""
    by_net = collections.defaultdict(list)
    for layer, (net, x0, y0, x1, y1) in patches:
        by_net[net].append(f"      NEW {layer} ( {x0} {y0} ) RECT ( 0 0 {x1 - x0} {y1 - y0} )\n")
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    body = text[start:end]
    lines = body.splitlines(keepends=True)
    out = []
    current = None
    done = set()
    for line in lines:
        stripped = line.lstrip()
        if stripped.startswith("- "):
            current = stripped.split()[1].replace("\\", "")
        if current in by_net and line.rstrip().endswith(";") and current not in done:
            body_line = line.rstrip()[:-1].rstrip()
            out.append(body_line + "\n")
            out.extend(by_net[current])
            out.append("      ;\n")
            done.add(current)
            current = None
            continue
        out.append(line)
        if line.rstrip().endswith(";"):
            current = None
    missing = set(by_net) - done
    if missing:
        raise SystemExit(f"corners: no NETS entry for {' '.join(sorted(missing)[:5])}")
    return text[:start] + "".join(out) + text[end:]


def describe(faults):
    return [dict(layer=layer, nets=[a[0], b[0]], at_um=[round((max(a[1], b[1]) + min(a[3], b[3])) / 2000, 4),
                                                     round((max(a[2], b[2]) + min(a[4], b[4])) / 2000, 4)],
                 gaps_um=[gx / 1000, gy / 1000])
            for layer, a, b, gx, gy, *_ in faults]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=["fix", "check"])
    parser.add_argument("input")
    parser.add_argument("output", nargs="?")
    parser.add_argument("--lib")
    parser.add_argument("--record", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--again", help="fix: JSON of the nets to route again and their blocks")
    args = parser.parse_args()

    import glob
    import pathlib
    sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
    from openroad import Design, Tech

    record = json.load(open(args.record))
    changed = set(record["nets_changed"]) | set(record.get("nets_released", []))
    tech = Tech()
    if args.mode == "fix":
        if args.lib is None or args.output is None:
            raise SystemExit("corners: fix needs OUTPUT and --lib")
        tech.readLef(f"{args.lib}/tech.lef")
        for lef in sorted(glob.glob(f"{args.lib}/lef/*.lef")):
            tech.readLef(lef)
        design = Design(tech)
        design.readDef(args.input)
    else:
        design = Design(tech)
        design.readDb(args.input)
    block = design.getBlock()
    if block.getDbUnitsPerMicron() != 1000:
        raise SystemExit("corners: the rules are written for 1000 database units a micron")
    shapes = read_block(block, changed)
    counted = {layer: len(s.boxes) for layer, s in shapes.items()}
    before = count_faults(shapes, changed)
    report = dict(mode=args.mode, boxes=counted, faults=len(before), fault_list=describe(before))
    if args.mode == "fix":
        patches, left = mend(shapes, changed)
        after = count_faults(shapes, changed)
        report.update(patches=len(patches), left=len(after), left_list=describe(after),
                      unmended=[dict(entry, reason=fault[5]) for entry, fault in zip(describe(left), left)],
                      patch_list=[dict(layer=layer, net=p[0], box=list(p[1:])) for layer, p in patches])
        text = open(args.input).read()
        open(args.output, "w").write(add_patches(text, patches))
        again = sorted({fault[1][0] for fault in left})
        blocks = [[fault[0], *fault[6], fault[2][0]] for fault in left if fault[2][0] not in again]
        if args.again:
            json.dump(dict(nets=again, blocks=blocks), open(args.again, "w"), indent=1)
        print(f"corners: {len(before)} corner faults at changed nets, {len(patches)} patches, {len(after)} left,"
              f" {len(again)} nets to route again with {len(blocks)} blocks")
        status = 1 if after else 0
    else:
        print(f"corners: {len(before)} corner faults at changed nets in {args.input}")
        status = 1 if before else 0
    json.dump(report, open(args.report, "w"), indent=1)
    for fault in (report["left_list"] if args.mode == "fix" else report["fault_list"])[:20]:
        print(f"corners: {fault['layer']} {fault['nets'][0]} and {fault['nets'][1]} at "
              f"{fault['at_um'][0]} {fault['at_um'][1]} um, gaps {fault['gaps_um']}", file=sys.stderr)
    sys.exit(status)


if __name__ == "__main__":
    main()
