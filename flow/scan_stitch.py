import argparse
import json
import sys
from pathlib import Path

import odb

sys.path.insert(0, str(Path(__file__).parent))
from scan_common import clock_root, first_stage, plain_name, read_synchronizers  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("input")
parser.add_argument("output")
parser.add_argument("--synchronizers", required=True)
parser.add_argument("--core-chains", type=int, required=True)
parser.add_argument("--chains-json", required=True)
args = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, args.input)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
synchronizers = read_synchronizers(args.synchronizers)

scan_flops = [inst for inst in block.getInsts()
              if inst.getMaster().getName().startswith("SDFH")]
by_domain = {"clk": [], "pclk": []}
for flop in scan_flops:
    by_domain[clock_root(flop)].append(flop)


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def loop_order(flops):
    """Down the west half of a region and back up the east half, so that a chain starts and ends at the north edge."""
    xs = sorted(centre(flop)[0] for flop in flops)
    middle = xs[len(xs) // 2] if xs else 0
    west = sorted((flop for flop in flops if centre(flop)[0] < middle), key=lambda flop: -centre(flop)[1])
    east = sorted((flop for flop in flops if centre(flop)[0] >= middle), key=lambda flop: centre(flop)[1])
    return west + east


def clock_grouped(flops):
    """Keep the flops of each clock net together, in loop order, because the tree balances a
    gated net's flops among themselves but not against other nets, and every hop between
    two nets needs hold buffers."""
    order = loop_order(flops)
    position = {flop.getName(): index for index, flop in enumerate(order)}
    groups = {}
    for flop in order:
        groups.setdefault(flop.findITerm("CLK").getNet().getName(), []).append(flop)
    ranked = sorted(groups.values(), key=lambda group: sum(position[flop.getName()] for flop in group) / len(group))
    return [flop for group in ranked for flop in group]


def stripes(flops, count):
    """Split by x into count stripes of nearly equal length."""
    ordered = sorted(flops, key=lambda flop: centre(flop)[0])
    size, extra = divmod(len(ordered), count)
    result, start = [], 0
    for index in range(count):
        end = start + size + (1 if index < extra else 0)
        result.append(ordered[start:end])
        start = end
    return result


def port_net(name):
    term = block.findBTerm(name)
    if term is None:
        raise SystemExit(f"no port {name}")
    net = term.getNet()
    if net is None:
        net = odb.dbNet_create(block, name)
        term.connect(net)
    return term, net


def output_net(flop):
    net = flop.findITerm("QN").getNet()
    if net is None:
        net = odb.dbNet_create(block, f"{flop.getName()}_scan")
        flop.findITerm("QN").connect(net)
    return net


def drive_port(term, net):
    """Move an output port from its tie-off onto net."""
    old = term.getNet()
    if old is not None:
        term.disconnect()
        drivers = [iterm for iterm in old.getITerms() if iterm.isOutputSignal()]
        if not old.getBTerms() and len(old.getITerms()) == len(drivers):
            for iterm in drivers:
                inst = iterm.getInst()
                if inst.getMaster().getName().startswith("TIE"):
                    odb.dbInst_destroy(inst)
            odb.dbNet_destroy(old)
    term.connect(net)


chains = [(index, "clk", flops) for index, flops in enumerate(stripes(by_domain["clk"], args.core_chains))]
chains.append((args.core_chains, "pclk", by_domain["pclk"]))

record = []
for index, clock, flops in chains:
    order = clock_grouped(flops)
    if not order:
        raise SystemExit(f"chain {index} has no flops")
    if first_stage(order[-1], synchronizers):
        raise SystemExit(f"chain {index} ends on a synchronizer first stage")
    _, previous = port_net(f"scan_in[{index}]")
    for flop in order:
        flop.findITerm("SI").connect(previous)
        previous = output_net(flop)
    term, _ = port_net(f"scan_out[{index}]")
    drive_port(term, previous)
    length = sum(abs(centre(a)[0] - centre(b)[0]) + abs(centre(a)[1] - centre(b)[1])
                 for a, b in zip(order, order[1:])) / dbu
    record.append({"chain": index, "clock": clock,
                   "scan_in": f"scan_in[{index}]", "scan_out": f"scan_out[{index}]",
                   "length": len(order), "wire_um": round(length, 1),
                   "flops": [plain_name(flop) for flop in order]})
    print(f"chain {index} on {clock}: {len(order)} flops, {length:.0f} um")

with open(args.chains_json, "w") as handle:
    json.dump({"inverting": True, "scan_enable": "scan_en", "chains": record}, handle, indent=1)

odb.write_db(db, args.output)
