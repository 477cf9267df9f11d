#!/usr/bin/env python3

import argparse
import json
import pathlib
import re
import subprocess
import sys

UTILIZATION = 0.48
ASPECT = 1.2
TOP_SIGNAL_LAYER = 7

# placed utilization may rise from the floorplan's by the scan flops, taps and repair buffers
PLACED_UTILIZATION = (0.47, 0.58)

MACRO_COUNTS = {"fakeram_256x64": 18, "fakeram7_256x32": 4, "fakeram7_64x28": 2}
FACING_MASTERS = {"fakeram_256x64", "fakeram7_256x32"}

EDGES = {
    "west": [r"wr_\w+", r"cpl_\w+", r"task_\w+", r"launch_\w+"],
    "east": [r"ras_\w+"],
    "north": [r"psel", r"penable", r"pwrite", r"paddr", r"pwdata", r"prdata", r"pready", r"pslverr",
              r"clk", r"pclk", r"rst_n", r"presetn", r"scan_\w+"],
}

CHAINS = 8
CHAIN_CLOCKS = {chain: "clk" for chain in range(7)} | {7: "pclk"}
PHYSICAL_ONLY = re.compile(r"^(FILLER|FILLERxp5|DECAP|TAPCELL)")
SYNCHRONIZER_FIRST_STAGE = re.compile(r"(^|\.)u_sync_\w+\.stage1\b")


class Unreadable(Exception):
    pass


class Report:
    def __init__(self):
        self.failures = 0

    def item(self, name, passed, text):
        print(f"{'PASS' if passed else 'FAIL'}  {name:14s} {text}")
        if not passed:
            self.failures += 1


def read_settings(path):
    settings = {}
    for line in path.read_text().splitlines():
        line = line.split("#", 1)[0].strip()
        match = re.match(r"^(?:export\s+)?(\w+)\s*(?::=|\?=|=)\s*(.*)$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


def setting(settings, name, convert=str):
    if name not in settings:
        raise Unreadable(f"the flow settings have no {name}")
    try:
        return convert(settings[name])
    except ValueError:
        raise Unreadable(f"{name} = {settings[name]} is not a {convert.__name__}")


def layer_range(text):
    match = re.fullmatch(r"M(\d)-M(\d)", text)
    if not match:
        raise Unreadable(f"layer range {text} is not of the form M1-M7")
    return int(match.group(1)), int(match.group(2))


def name_of(object_):
    return object_.getName().replace("\\", "")


def microns(value, dbu):
    return value / dbu


def check_settings(report, settings):
    utilization = setting(settings, "CORE_UTILIZATION", float)
    report.item("settings", abs(utilization - UTILIZATION) <= 0.005,
                f"CORE_UTILIZATION {utilization:g}, the floorplan's {UTILIZATION:g}")
    aspect = setting(settings, "CORE_ASPECT", float)
    report.item("settings", abs(aspect - ASPECT) <= 0.01, f"CORE_ASPECT {aspect:g}, the floorplan's {ASPECT:g}")
    halo = setting(settings, "MACRO_HALO", float)
    report.item("settings", halo > 0, f"MACRO_HALO {halo:g} um")
    for name in ("SIGNAL_LAYERS", "CLOCK_LAYERS"):
        bottom, top = layer_range(setting(settings, name))
        report.item("settings", top <= TOP_SIGNAL_LAYER and bottom >= 1, f"{name} M{bottom} to M{top}, at most M{TOP_SIGNAL_LAYER}")
    return halo


def check_outline(report, block, dbu):
    core = block.getCoreArea()
    width = microns(core.xMax() - core.xMin(), dbu)
    height = microns(core.yMax() - core.yMin(), dbu)
    aspect = height / width
    report.item("outline", abs(aspect - ASPECT) <= 0.02 * ASPECT,
                f"core {width:.2f} x {height:.2f} um, height {aspect:.3f} times the width")
    cells = macros = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = microns(master.getWidth(), dbu) * microns(master.getHeight(), dbu)
        if master.isBlock():
            macros += area
        elif not PHYSICAL_ONLY.match(master.getName()):
            cells += area
    utilization = (cells + macros) / (width * height)
    low, high = PLACED_UTILIZATION
    report.item("utilization", low <= utilization <= high,
                f"{100 * utilization:.1f}% of the core (cells {cells:.0f} um2, macros {macros:.0f} um2), "
                f"within {100 * low:.0f}% to {100 * high:.0f}%")


def boxes_overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def check_macros(report, block, dbu, halo):
    core = block.getCoreArea()
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    counts = {}
    for inst in macros:
        counts[inst.getMaster().getName()] = counts.get(inst.getMaster().getName(), 0) + 1
    report.item("macros", counts == MACRO_COUNTS, f"{sorted(counts.items())}, expected {sorted(MACRO_COUNTS.items())}")

    margin = int(round(halo * dbu))
    unplaced, outside, short_halo = [], [], []
    keep_outs = []
    for inst in macros:
        box = inst.getBBox()
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            unplaced.append(name_of(inst))
        if box.xMin() < core.xMin() or box.yMin() < core.yMin() or box.xMax() > core.xMax() or box.yMax() > core.yMax():
            outside.append(name_of(inst))
        halo_box = inst.getHalo()
        if halo_box is None or min(halo_box.xMin(), halo_box.yMin(), halo_box.xMax(), halo_box.yMax()) < margin:
            short_halo.append(name_of(inst))
        keep_outs.append((name_of(inst), (box.xMin() - margin, box.yMin() - margin, box.xMax() + margin, box.yMax() + margin)))
    report.item("macros", not unplaced and not outside,
                f"{len(unplaced)} not fixed {unplaced[:3]}, {len(outside)} outside the core {outside[:3]}")
    report.item("halos", not short_halo, f"{len(short_halo)} of {len(macros)} macros lack a {halo:g} um halo {short_halo[:3]}")

    rows = []
    for row in block.getRows():
        box = row.getBBox()
        rows.append((row.getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
    covered = [f"{row} under {macro}" for row, row_box in rows for macro, keep_out in keep_outs
               if boxes_overlap(row_box, keep_out)]
    report.item("halos", not covered, f"{len(covered)} placement rows inside a macro keep-out {covered[:3]}")

    # global placement may still overlap a keep-out; only a legalized placement is held to it
    row_origins = {row_box[1] for _name, row_box in rows}
    cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock() and inst.isPlaced()]
    if any(inst.getBBox().yMin() not in row_origins for inst in cells):
        print(f"note  halos          the placement is not legalized, so cells in keep-outs are left to the rows")
        return macros
    intruders = []
    for inst in cells:
        box = inst.getBBox()
        cell = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
        for macro, keep_out in keep_outs:
            if boxes_overlap(cell, keep_out):
                intruders.append(f"{name_of(inst)} in {macro}")
                break
    report.item("halos", not intruders, f"{len(intruders)} cells inside a macro keep-out {intruders[:3]}")
    return macros


def check_orientations(report, macros, dbu, channel):
    facing = [inst for inst in macros if inst.getMaster().getName() in FACING_MASTERS]
    paired, problems = set(), []
    for west in sorted(facing, key=lambda inst: inst.getBBox().xMin()):
        if name_of(west) in paired:
            continue
        box = west.getBBox()
        partners = [inst for inst in facing
                    if inst is not west and name_of(inst) not in paired
                    and inst.getMaster().getName() == west.getMaster().getName()
                    and inst.getBBox().yMin() == box.yMin()
                    and abs(microns(inst.getBBox().xMin() - box.xMax(), dbu) - channel) <= 0.1]
        if len(partners) != 1:
            problems.append(f"{name_of(west)} faces no macro across a {channel:g} um channel")
            continue
        east = partners[0]
        paired.update((name_of(west), name_of(east)))
        if west.getOrient() != "MY" or east.getOrient() != "R0":
            problems.append(f"{name_of(west)} {west.getOrient()} and {name_of(east)} {east.getOrient()}")
    others = [inst for inst in macros if inst.getMaster().getName() not in FACING_MASTERS]
    turned = [f"{name_of(inst)} {inst.getOrient()}" for inst in others if inst.getOrient() not in ("R0", "MY")]
    report.item("orientation", not problems and not turned,
                f"{len(paired) // 2} facing pairs, west MY and east R0; problems {problems[:3]} {turned[:3]}")


def check_pins(report, block):
    die = block.getDieArea()
    wrong, unplaced, layers = [], [], []
    sides = {}
    for term in block.getBTerms():
        name = name_of(term)
        shapes = [box for pin in term.getBPins() for box in pin.getBoxes()]
        layers += [f"{name} on {box.getTechLayer().getName()}" for box in shapes
                   if box.getTechLayer().getRoutingLevel() > TOP_SIGNAL_LAYER][:1]
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        base = re.sub(r"\[\d+\]$", "", name)
        expected = [edge for edge, patterns in EDGES.items() if any(re.fullmatch(pattern, base) for pattern in patterns)]
        if not shapes:
            unplaced.append(name)
            continue
        box = shapes[0]
        if box.xMin() == die.xMin():
            side = "west"
        elif box.xMax() == die.xMax():
            side = "east"
        elif box.yMax() == die.yMax():
            side = "north"
        elif box.yMin() == die.yMin():
            side = "south"
        else:
            side = "inside"
        sides[name] = (side, (box.yMin() + box.yMax()) / 2)
        if expected != [side]:
            wrong.append(f"{name} on {side}, expected {expected or 'no port'}")
    report.item("pins", not wrong and not unplaced,
                f"{len(sides)} pins on their edges; {len(wrong)} on a wrong edge {wrong[:3]}, {len(unplaced)} unplaced {unplaced[:3]}")
    report.item("layers", not layers, f"{len(layers)} signal or supply pins above M{TOP_SIGNAL_LAYER} {layers[:3]}")

    # write and completion port p together, port 0 at the north end; task and launch at the south end
    spans = []
    for port in range(8):
        ys = [y for name, (side, y) in sides.items()
              if re.fullmatch(rf"(wr|cpl)_\w+\[\d+\]", name) and port_of(name) == port]
        spans.append((min(ys), max(ys)) if ys else None)
    task_launch = [y for name, (side, y) in sides.items() if re.match(r"(task|launch)_", name)]
    ordered = all(spans) and all(spans[port][0] > spans[port + 1][1] for port in range(7))
    ordered = ordered and bool(task_launch) and max(task_launch) < spans[7][0]
    report.item("pin order", ordered, "write and completion ports 0 to 7 from north to south, task and launch below them")


def port_of(name):
    """The write or completion port that a bit belongs to."""
    match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    bit = int(match.group(2))
    widths = {"wr_addr": 11, "wr_data": 128, "cpl_desc": 6, "cpl_vcount": 7, "cpl_pcount": 8}
    return bit // widths.get(match.group(1), 1)


def driver(net):
    if net is None:
        return None, None
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm.getInst(), iterm
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return None, bterm
    return None, None


def trace_back(net, stop):
    """Follow net back through buffers, inverters and clock gates until stop(inst) holds or a port drives it."""
    for _ in range(128):
        inst, pin = driver(net)
        if inst is None:
            return None, pin
        if stop(inst):
            return inst, pin
        master = inst.getMaster().getName()
        if master.startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
            continue
        inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getNet() is not None]
        if len(inputs) != 1:
            return inst, pin
        net = inputs[0].getNet()
    return None, None


def is_flop(inst):
    return inst.getMaster().getName().startswith(("SDFH", "SDFL", "DFF"))


def clock_port(flop):
    inst, pin = trace_back(flop.findITerm("CLK").getNet(), lambda inst: False)
    return name_of(pin) if inst is None and pin is not None else None


def check_chains(report, block, chains_path):
    record = json.loads(chains_path.read_text())
    chains = record.get("chains")
    if not isinstance(chains, list):
        raise Unreadable(f"{chains_path}: no list of chains")
    numbers = sorted(chain.get("chain") for chain in chains)
    report.item("chains", numbers == list(range(CHAINS)), f"chains {numbers}, expected 0 to {CHAINS - 1}")

    instances = {name_of(inst): inst for inst in block.getInsts()}
    on_chain = {}
    for chain in chains:
        number = chain.get("chain")
        problems = []
        flops = [instances.get(name) for name in chain.get("flops", [])]
        if not flops or None in flops:
            problems.append("flops missing from the database")
            report.item(f"chain {number}", False, "; ".join(problems))
            continue
        for flop in flops:
            if name_of(flop) in on_chain:
                problems.append(f"{name_of(flop)} also on chain {on_chain[name_of(flop)]}")
            on_chain[name_of(flop)] = number
        clocks = {clock_port(flop) for flop in flops}
        if clocks != {CHAIN_CLOCKS.get(number)} or chain.get("clock") != CHAIN_CLOCKS.get(number):
            problems.append(f"clocked by {sorted(clocks, key=str)}, expected {CHAIN_CLOCKS.get(number)}")
        previous_name = f"scan_in[{number}]"
        for flop in flops:
            source, pin = trace_back(flop.findITerm("SI").getNet(), is_flop)
            source_name = name_of(pin) if source is None and pin is not None else (name_of(source) if source else None)
            if source_name != previous_name:
                problems.append(f"{name_of(flop)}/SI comes from {source_name}, not {previous_name}")
                break
            enable, enable_pin = trace_back(flop.findITerm("SE").getNet(), lambda inst: False)
            if enable is not None or enable_pin is None or name_of(enable_pin) != "scan_en":
                problems.append(f"{name_of(flop)}/SE is not driven from scan_en")
                break
            previous_name = name_of(flop)
        out_term = block.findBTerm(f"scan_out[{number}]")
        source, _pin = trace_back(out_term.getNet() if out_term else None, is_flop)
        if source is None or name_of(source) != previous_name:
            problems.append(f"scan_out[{number}] is not driven by the last flop {previous_name}")
        if SYNCHRONIZER_FIRST_STAGE.search(name_of(flops[-1])):
            problems.append("ends on a synchronizer first stage")
        report.item(f"chain {number}", not problems,
                    f"{len(flops)} flops on {chain.get('clock')}" + (f"; {'; '.join(problems[:3])}" if problems else ""))

    scan_flops = {name_of(inst) for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF")}
    off_chain = sorted(scan_flops - set(on_chain))
    report.item("chains", not off_chain, f"{len(scan_flops)} scan flops, {len(off_chain)} on no chain {off_chain[:3]}")
    plain = sorted(name_of(inst) for inst in block.getInsts()
                   if inst.getMaster().getName().startswith("DFFHQN") and not SYNCHRONIZER_FIRST_STAGE.search(name_of(inst)))
    report.item("chains", not plain, f"{len(plain)} plain flops besides synchronizer first stages {plain[:3]}")


def check_routing(report, block):
    top = block.getMaxRoutingLayer()
    if top:
        report.item("layers", top <= TOP_SIGNAL_LAYER, f"routing layers end at M{top}")
    high = []
    for net in block.getNets():
        special = net.getSigType() in ("POWER", "GROUND")
        if special:
            for swire in net.getSWires():
                for box in swire.getWires():
                    layer = box.getTechLayer() if not box.isVia() else None
                    if layer is not None and layer.getRoutingLevel() > TOP_SIGNAL_LAYER:
                        high.append(f"{name_of(net)} strap on {layer.getName()}")
                        break
            continue
        for guide in net.getGuides():
            if guide.getLayer().getRoutingLevel() > TOP_SIGNAL_LAYER:
                high.append(f"{name_of(net)} guide on {guide.getLayer().getName()}")
                break
        wire = net.getWire()
        if wire is not None:
            levels = wire_levels(wire)
            if levels and max(levels) > TOP_SIGNAL_LAYER:
                high.append(f"{name_of(net)} wire on M{max(levels)}")
    report.item("layers", not high, f"{len(high)} nets with wires, guides or straps on M8 or M9 {high[:3]}")


def wire_levels(wire):
    """The routing levels of every segment and via end of a routed wire."""
    import odb

    levels = set()
    iterator = odb.dbWirePathItr()
    iterator.begin(wire)
    path = odb.dbWirePath()
    while iterator.getNextPath(path):
        levels.add(path.layer.getRoutingLevel())
        shape = odb.dbWirePathShape()
        while iterator.getNextShape(shape):
            levels.add(shape.layer.getRoutingLevel())
    return levels


def run_checks(arguments):
    import odb

    settings = read_settings(arguments.settings)
    database = odb.dbDatabase.create()
    if odb.read_db(database, str(arguments.odb)) is None or database.getChip() is None:
        raise Unreadable(f"{arguments.odb}: OpenDB could not read it")
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    if not any(inst.isPlaced() and not inst.getMaster().isBlock() for inst in block.getInsts()):
        raise Unreadable(f"{arguments.odb}: no standard cell is placed")

    report = Report()
    halo = check_settings(report, settings)
    check_outline(report, block, dbu)
    macros = check_macros(report, block, dbu, halo)
    check_orientations(report, macros, dbu, setting(settings, "FACING_CHANNEL", float))
    check_pins(report, block)
    check_chains(report, block, arguments.chains)
    check_routing(report, block)
    return report.failures


def run_in_openroad():
    # OpenDB is only importable inside openroad, so run this script again there
    command = ["openroad", "-python", "-exit", "-no_splash", "-threads", "1", __file__, *sys.argv[1:], "--inside-openroad"]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=1800)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise Unreadable(f"openroad did not run: {error}")
    lines = [line for line in result.stdout.splitlines()
             if not line.startswith(("OpenROAD", "Features", "This program", "Components", "[WARNING ORD-0039]", "[INFO ORD-0030]"))]
    print("\n".join(lines))
    if result.returncode not in (0, 1) or not any(line.startswith(("PASS check_floorplan", "FAIL check_floorplan")) for line in lines):
        sys.stderr.write(result.stderr[-4000:])
        raise Unreadable(f"openroad exited with {result.returncode} and no verdict")
    return result.returncode


def main():
    parser = argparse.ArgumentParser(description="hold a placed database and the flow settings to the floorplan and scan targets")
    parser.add_argument("odb", type=pathlib.Path, help="placed and stitched database")
    parser.add_argument("--settings", type=pathlib.Path, default=pathlib.Path("flow/config.mk"))
    parser.add_argument("--chains", type=pathlib.Path, default=pathlib.Path("build/vanth_mwl/scan_chains.json"))
    parser.add_argument("--inside-openroad", action="store_true", help=argparse.SUPPRESS)
    arguments = parser.parse_args()

    try:
        for path in (arguments.odb, arguments.settings, arguments.chains):
            if not path.is_file():
                raise Unreadable(f"{path}: no such file")
        if not arguments.inside_openroad:
            return run_in_openroad()
        failures = run_checks(arguments)
    except (Unreadable, OSError, ValueError, KeyError) as error:
        print(f"ERROR {error}", file=sys.stderr)
        print("FAIL check_floorplan: the design could not be judged")
        return 1

    if failures:
        print(f"FAIL check_floorplan: {failures} item(s) failed")
        return 1
    print("PASS check_floorplan")
    return 0


if __name__ == "__main__":
    sys.exit(main())
