"""Route of the changed nets with every other wire held.

usage: openroad -python route.py EDITED.def ROUTED.def --lib LIB_DIR --record RECORD.json --threads N

The detailed router moves neighbours and clock trunks whatever their wires' FIXED or dont-touch
say, so each net that keeps its wiring becomes a special net here, with its shapes as special
wires and its RECT patches as special boxes (dbWirePathItr leaves patches out, and the router
cannot keep clear of a shape that it does not see). The session starts from the DEF, since the
same conversion on a database read from .odb stops the router. Only the changed nets' wiring is
taken from this session's DEF afterwards.
"""

import argparse
import glob
import json
import pathlib
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from wires import patches, path_shapes  # noqa: E402

# Corner spacing between the route and held wiring is not checked by the router (design review D41);
# eco/corners.py finds and mends it after the splice. Where a fault needs the changed net to take
# another way, that net is routed again here with --nets: the file names the nets and, for each
# fault, a block on the changed net's track over the held line end's corner zone, added to the held
# net's special wiring in this session only, so that the router keeps the spacing from it.


def hold(block, changed, blocks):
    held = 0
    shapes = 0
    rects = 0
    specials = {}
    for net in block.getNets():
        wire = net.getWire()
        if net.getName() in changed or wire is None or net.isSpecial():
            continue
        special = odb.dbSWire_create(net, "ROUTED")
        specials[net.getName()] = special
        for shape in path_shapes(wire):
            if shape[0] == "via":
                _, via, x, y = shape
                odb.dbSBox_create(special, via, x, y, "NONE")
            else:
                _, layer, box = shape
                odb.dbSBox_create(special, layer, box.xMin(), box.yMin(), box.xMax(), box.yMax(), "NONE")
            shapes += 1
        for layer, box in patches(wire):
            odb.dbSBox_create(special, layer, box.xMin(), box.yMin(), box.xMax(), box.yMax(), "NONE")
            rects += 1
        odb.dbWire_destroy(wire)
        net.setSpecial()
        held += 1
    # a net routed again leaves its first route here, or the global router gives it no guide
    cleared = 0
    for name in changed:
        net = block.findNet(name)
        if net is not None and net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
            cleared += 1
    placed = 0
    for layer_name, x0, y0, x1, y1, host in blocks:
        special = specials.get(host)
        if special is None:
            raise SystemExit(f"eco route: the block on {layer_name} at {x0} {y0} has no held net {host}")
        layer = block.getTech().findLayer(layer_name)
        odb.dbSBox_create(special, layer, x0, y0, x1, y1, "NONE")
        placed += 1
    return held, shapes, rects, placed, cleared


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("edited")
    parser.add_argument("routed")
    parser.add_argument("--lib", required=True)
    parser.add_argument("--record", required=True)
    parser.add_argument("--threads", type=int, required=True)
    parser.add_argument("--signal-layers", required=True)
    parser.add_argument("--clock-layers", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--nets", help="JSON of the nets to route again and the blocks beside them")
    args = parser.parse_args()

    record = json.load(open(args.record))
    changed = set(record["nets_changed"]) | set(record.get("nets_released", []))
    blocks = []
    if args.nets:
        again = json.load(open(args.nets))
        if not set(again["nets"]) <= changed:
            raise SystemExit("eco route: only changed nets may be routed again")
        changed = set(again["nets"])
        blocks = again["blocks"]
    tech = Tech()
    tech.readLef(f"{args.lib}/tech.lef")
    for lef in sorted(glob.glob(f"{args.lib}/lef/*.lef")):
        tech.readLef(lef)
    design = Design(tech)
    design.readDef(args.edited)
    block = design.getBlock()
    held, shapes, rects, placed, cleared = hold(block, changed, blocks)
    print(f"eco route: {held} nets held as {shapes} special shapes and {rects} patches, {len(changed)} nets to route"
          f" ({cleared} of them with a route to clear), {placed} corner blocks")

    commands = [
        f"set_thread_count {args.threads}",
        f"set_routing_layers -signal {args.signal_layers} -clock {args.clock_layers}",
    ]
    commands += [
        "global_route -allow_congestion",
        f"detailed_route -output_drc {args.report} -verbose 1",
    ]
    for command in commands:
        design.evalTclString(command)
    design.evalTclString(f"write_def {args.routed}")
    # the router leaves violations in its report and still writes the DEF
    report = pathlib.Path(args.report)
    if not report.exists():
        print(f"eco route: no router report {report}", file=sys.stderr)
        sys.exit(1)
    violations = report.read_text().count("violation type:")
    print(f"eco route: {violations} router violations")
    if violations:
        sys.exit(1)
    unrouted = [name for name in changed if block.findNet(name) is not None
                and block.findNet(name).getWire() is None
                and len([iterm for iterm in block.findNet(name).getITerms()]) + len(block.findNet(name).getBTerms()) > 1]
    if unrouted:
        print(f"eco route: {len(unrouted)} changed nets have no wire: {' '.join(sorted(unrouted)[:10])}",
              file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
