import argparse
import sys
from pathlib import Path

import odb

sys.path.insert(0, str(Path(__file__).parent))
from scan_common import clock_root, first_stage, is_flop, plain_name, read_synchronizers  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("input")
parser.add_argument("output")
parser.add_argument("--synchronizers", required=True)
parser.add_argument("--report", required=True)
args = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, args.input)
block = db.getChip().getBlock()

scan_enable = block.findBTerm("scan_en").getNet()
if scan_enable is None:
    scan_enable = odb.dbNet_create(block, "scan_en")
    block.findBTerm("scan_en").connect(scan_enable)

synchronizers = read_synchronizers(args.synchronizers)
flops = [inst for inst in block.getInsts() if is_flop(inst)]
domains = {inst.getName(): clock_root(inst) for inst in flops}

swapped = []
kept = []
for flop in flops:
    name = flop.getMaster().getName()
    if not name.startswith("DFFHQN"):
        kept.append((flop, "no scan twin"))
        continue
    if first_stage(flop, synchronizers):
        kept.append((flop, "synchronizer first stage"))
        continue
    if domains[flop.getName()] not in ("clk", "pclk"):
        raise SystemExit(f"{plain_name(flop)} has no clock port behind it")
    # DFFHQNx1 -> SDFHx1, same drive and flavour; the twin has two more pins,
    # so the cell is replaced under its own name rather than swapped
    twin = db.findMaster(name.replace("DFFHQN", "SDFH", 1))
    if twin is None:
        raise SystemExit(f"no scan twin for {plain_name(flop)} ({name})")
    instance_name = flop.getName()
    nets = {pin: flop.findITerm(pin).getNet() for pin in ("D", "CLK", "QN")}
    odb.dbInst_destroy(flop)
    scan_flop = odb.dbInst_create(block, twin, instance_name)
    for pin, net in nets.items():
        if net is not None:
            scan_flop.findITerm(pin).connect(net)
    scan_flop.findITerm("SE").connect(scan_enable)
    domains[instance_name] = domains.pop(instance_name)
    swapped.append(scan_flop)

with open(args.report, "w") as report:
    by_domain = {}
    for flop in swapped:
        by_domain[domains[flop.getName()]] = by_domain.get(domains[flop.getName()], 0) + 1
    for domain, count in sorted(by_domain.items()):
        report.write(f"scan flops on {domain}: {count}\n")
    report.write(f"flops kept: {len(kept)}\n")
    for flop, reason in sorted(kept, key=lambda item: plain_name(item[0])):
        report.write(f"  {plain_name(flop)} {flop.getMaster().getName()} ({reason})\n")
print(open(args.report).read())

odb.write_db(db, args.output)
