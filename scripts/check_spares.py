#!/usr/bin/env python3

import argparse
import collections
import json
import pathlib
import re
import subprocess
import sys

SPARE_GATE = re.compile(r"^spare_(\d+)_(\d+)$")
SPARE_TIE = re.compile(r"^spare_(\d+)_tie(lo|hi)$")
TIE_MASTER = re.compile(r"^TIE(LO|HI)x\d+_ASAP7_75t_\w+$")
REGIONS = ("west", "south", "east")
# sample step along the rows for the reach, in um
STEP = 1.0


class Unreadable(Exception):
    pass


class Report:
    def __init__(self):
        self.failures = 0

    def item(self, name, passed, text):
        print(f"{'PASS' if passed else 'FAIL'}  {name:10s} {text}")
        if not passed:
            self.failures += 1


def read_settings(path):
    settings = {}
    text = re.sub(r"\\\n", " ", path.read_text())
    for line in text.splitlines():
        line = line.split("#", 1)[0].strip()
        match = re.match(r"^(?:export\s+)?(\w+)\s*(?::=|\?=|=)\s*(.*)$", line)
        if match:
            settings[match.group(1)] = match.group(2).split()
    return settings


def setting(settings, name, count=None, convert=str):
    if name not in settings:
        raise Unreadable(f"the flow settings have no {name}")
    values = settings[name]
    if not values or (count is not None and len(values) != count):
        raise Unreadable(f"{name} has {len(values)} value(s), expected {count or 'some'}")
    try:
        return [convert(value) for value in values]
    except ValueError:
        raise Unreadable(f"{name} = {' '.join(values)} is not a list of {convert.__name__}")


def region_of(x, y, field, size):
    """The region of a point in um from the core corner, or None in the vertex field or outside the core."""
    field_x0, field_x1, field_y0 = field
    width, height = size
    if x < 0 or y < 0 or x > width or y > height:
        return None
    if x < field_x0:
        return "west"
    if x >= field_x1:
        return "east"
    return "south" if y < field_y0 else None


def read_spares(block):
    gates = collections.defaultdict(list)
    ties = collections.defaultdict(list)
    for inst in block.getInsts():
        name = inst.getName()
        match = SPARE_GATE.match(name)
        if match:
            gates[int(match.group(1))].append(inst)
            continue
        match = SPARE_TIE.match(name)
        if match:
            ties[int(match.group(1))].append(inst)
    return gates, ties


def short_name(master):
    return master.split("_ASAP7")[0]


def check_spares(report, block, mix, field, reach, used=()):
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    size = ((core.xMax() - core.xMin()) / dbu, (core.yMax() - core.yMin()) / dbu)

    def position(box):
        return ((box.xMin() + box.xMax()) / 2 - core.xMin()) / dbu, ((box.yMin() + box.yMax()) / 2 - core.yMin()) / dbu

    gates, ties = read_spares(block)
    clusters = sorted(set(gates) | set(ties))
    count = sum(len(members) for members in gates.values())
    report.item("count", bool(clusters) and count == len(clusters) * len(mix),
                f"{count} spare gates in {len(clusters)} clusters, {len(mix)} gates each expected")
    print(f"FIGURE spare_gates {count}")

    wanted = collections.Counter(mix)
    wrong_mix = []
    for number in clusters:
        held = collections.Counter(inst.getMaster().getName() for inst in gates[number])
        if held != wanted:
            wrong_mix.append(f"cluster {number}: {dict(held - wanted)} extra, {dict(wanted - held)} missing")
    report.item("mix", not wrong_mix, f"{len(clusters) - len(wrong_mix)} of {len(clusters)} clusters hold the mix {wrong_mix[:3]}")

    untouchable, untied, driving, unsupplied, bad_ties = [], [], [], [], []
    for number in clusters:
        tie_cells = ties.get(number, [])
        found = {SPARE_TIE.match(inst.getName()).group(2): inst.getMaster().getName() for inst in tie_cells}
        if len(tie_cells) != 2 or any(not re.match(rf"TIE{kind.upper()}x\d+_", found.get(kind, "")) for kind in ("lo", "hi")):
            bad_ties.append(f"cluster {number} has {sorted(found.values())}")
        tie_names = {inst.getName() for inst in tie_cells}
        for inst in gates[number] + tie_cells:
            in_use = inst.getName() in used
            if not inst.isDoNotTouch() and not in_use:
                untouchable.append(inst.getName())
            for iterm in inst.getITerms():
                net = iterm.getNet()
                kind = iterm.getSigType()
                if kind in ("POWER", "GROUND"):
                    if net is None or net.getSigType() != kind:
                        unsupplied.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
                    continue
                if inst.getName() in tie_names or in_use:
                    continue
                pin = f"{inst.getName()}/{iterm.getMTerm().getName()}"
                if iterm.isOutputSignal():
                    if net is not None:
                        driving.append(f"{pin} drives {net.getName()}")
                    continue
                if net is None:
                    untied.append(f"{pin} is open")
                    continue
                drivers = [other for other in net.getITerms() if other.isOutputSignal()]
                loads = [other.getInst() for other in net.getITerms() if not other.isOutputSignal()]
                if (len(drivers) != 1 or not TIE_MASTER.match(drivers[0].getInst().getMaster().getName())
                        or net.getBTerms() or any(not other.getName().startswith("spare_") for other in loads)):
                    untied.append(f"{pin} on {net.getName()}")
                elif not net.isDoNotTouch():
                    untouchable.append(net.getName())
    report.item("ties", not bad_ties and not untied,
                f"{len(bad_ties)} clusters without one TIELO and one TIEHI {bad_ties[:3]}, "
                f"{len(untied)} inputs not on a tie net of spares alone {untied[:3]}")
    report.item("outputs", not driving, f"{len(driving)} spare gate outputs connected {driving[:3]}")
    report.item("dont-touch", not untouchable, f"{len(set(untouchable))} spare cells or tie nets without dont-touch {sorted(set(untouchable))[:3]}")
    report.item("supplies", not unsupplied, f"{len(unsupplied)} spare supply pins off their nets {unsupplied[:3]}")

    # unused gates by cluster
    columns = [short_name(master) for master in dict.fromkeys(mix)]
    widths = [max(len(column), 3) for column in columns]
    print("      unused spare gates by cluster")
    print(f"      {'cluster':>7} {'unused':>6}  " + " ".join(f"{column:>{width}}" for column, width in zip(columns, widths)))
    unused = 0
    for number in clusters:
        free = collections.Counter(short_name(inst.getMaster().getName()) for inst in gates[number]
                                   if inst.getName() not in used)
        unused += sum(free.values())
        others = sorted(set(free) - set(columns))
        print(f"      {number:7d} {sum(free.values()):6d}  "
              + " ".join(f"{free[column]:>{width}d}" for column, width in zip(columns, widths))
              + (f"  {', '.join(f'{name} {free[name]}' for name in others)}" if others else ""))
    print(f"FIGURE spare_gates_unused {unused}")

    # where they are
    unplaced, outside, centres = [], [], {}
    by_region = collections.Counter()
    for number in clusters:
        members = gates[number] + ties.get(number, [])
        points = []
        for inst in members:
            if not inst.isPlaced():
                unplaced.append(inst.getName())
                continue
            box = inst.getBBox()
            corners = [((box.xMin() - core.xMin()) / dbu, (box.yMin() - core.yMin()) / dbu),
                       ((box.xMax() - core.xMin()) / dbu - 1e-3, (box.yMax() - core.yMin()) / dbu - 1e-3)]
            if any(region_of(x, y, field, size) is None for x, y in corners):
                outside.append(f"{inst.getName()} at ({corners[0][0]:.2f}, {corners[0][1]:.2f})")
            points.append(position(box))
        if points:
            centre = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
            centres[number] = centre
            by_region[region_of(*centre, field, size)] += 1
    report.item("placement", not unplaced, f"{len(unplaced)} spare cells not placed {unplaced[:3]}")
    report.item("regions", not outside and all(by_region[region] for region in REGIONS),
                f"clusters {', '.join(f'{region} {by_region[region]}' for region in REGIONS)}; "
                f"{len(outside)} cells in the vertex field or outside the core {outside[:3]}")

    farthest, where = 0.0, None
    for row in block.getRows():
        box = row.getBBox()
        y = ((box.yMin() + box.yMax()) / 2 - core.yMin()) / dbu
        x = (box.xMin() - core.xMin()) / dbu + STEP / 2
        while x < (box.xMax() - core.xMin()) / dbu:
            if region_of(x, y, field, size) is not None and centres:
                nearest = min(abs(x - cx) + abs(y - cy) for cx, cy in centres.values())
                if nearest > farthest:
                    farthest, where = nearest, (x, y)
            x += STEP
    report.item("reach", bool(centres) and farthest <= reach,
                f"farthest row site of the three regions {farthest:.1f} um from a cluster centre, at most {reach:g} um"
                + (f", at ({where[0]:.1f}, {where[1]:.1f}) um from the core corner" if where else ""))
    print(f"FIGURE spare_reach_um {farthest:.1f}")


def check_kept(report, block, start_block, used=()):
    """Every spare cell of the start database is still there, of the same cell and on the same nets."""
    start_gates, start_ties = read_spares(start_block)
    for number, members in start_ties.items():
        start_gates[number] += members
    now = {inst.getName(): inst for table in read_spares(block) for members in table.values() for inst in members}
    lost, resized, rewired, moves = [], [], [], []
    dbu = start_block.getDbUnitsPerMicron()
    for members in start_gates.values():
        for before in members:
            inst = now.get(before.getName())
            if inst is None:
                lost.append(before.getName())
                continue
            if inst.getMaster().getName() != before.getMaster().getName():
                resized.append(f"{inst.getName()} {before.getMaster().getName()} -> {inst.getMaster().getName()}")
                continue
            for iterm in before.getITerms():
                if iterm.getSigType() in ("POWER", "GROUND") or inst.getName() in used:
                    continue
                old = iterm.getNet()
                new = inst.findITerm(iterm.getMTerm().getName()).getNet()
                if (old is None) != (new is None) or (old is not None and old.getName() != new.getName()):
                    rewired.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
            (x0, y0), (x1, y1) = before.getLocation(), inst.getLocation()
            moves.append((abs(x1 - x0) + abs(y1 - y0)) / dbu)
    total = sum(len(members) for members in start_gates.values())
    report.item("kept", total > 0 and not lost and not resized and not rewired,
                f"{total - len(lost)} of {total} spare cells of the start kept; {len(resized)} resized {resized[:3]}, "
                f"{len(rewired)} rewired {rewired[:3]}, {len(lost)} lost {lost[:3]}")
    if moves:
        print(f"      moved      {sum(1 for move in moves if move > 0)} of {len(moves)}, "
              f"at most {max(moves):.2f} um, mean {sum(moves) / len(moves):.2f} um")


def read_record(path):
    """The spares and new cells of an ECO record, with the fields that the check reads."""
    try:
        record = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise Unreadable(f"{path}: not JSON ({error})")
    if not isinstance(record, dict) or not isinstance(record.get("spares"), list):
        raise Unreadable(f"{path}: no list of spares")
    fields = {"name": str, "cluster": int, "master": str, "pins": dict, "origin": list, "orient": str}
    for entry in record["spares"]:
        if not isinstance(entry, dict):
            raise Unreadable(f"{path}: a spare entry is not an object")
        for field, kind in fields.items():
            if not isinstance(entry.get(field), kind) or isinstance(entry.get(field), bool):
                raise Unreadable(f"{path}: spare {entry.get('name')} has no {kind.__name__} {field}")
        if entry.get("function") is not None and not isinstance(entry["function"], str):
            raise Unreadable(f"{path}: spare {entry['name']} has a function that is not a string")
        if any(not isinstance(pin, str) or not isinstance(net, str) for pin, net in entry["pins"].items()):
            raise Unreadable(f"{path}: spare {entry['name']} has a pin or net that is not a name")
        origin = entry["origin"]
        if len(origin) != 2 or any(isinstance(value, bool) or not isinstance(value, (int, float)) for value in origin):
            raise Unreadable(f"{path}: spare {entry['name']} has an origin other than [x, y]")
    new_cells = record.get("new_cells", [])
    if not isinstance(new_cells, list) or any(not isinstance(cell, dict) or not isinstance(cell.get("name"), str)
                                              for cell in new_cells):
        raise Unreadable(f"{path}: new_cells is not a list of named cells")
    return record["spares"], new_cells


def check_used(report, block, start_block, spares, new_cells):
    """The spares that the record gives as used are where and what they were, and wired as it says."""
    dbu = block.getDbUnitsPerMicron()
    faults = []
    seen = collections.Counter(entry["name"] for entry in spares)
    faults += [f"{name} listed {count} times" for name, count in seen.items() if count > 1]
    for entry in spares:
        name = entry["name"]
        match = SPARE_GATE.match(name)
        if match is None:
            faults.append(f"{name} is not a spare gate")
            continue
        if int(match.group(1)) != entry["cluster"]:
            faults.append(f"{name} is not in cluster {entry['cluster']}")
        inst = block.findInst(name)
        if inst is None:
            faults.append(f"{name} is missing")
            continue

        # master and place against the record and the start
        origin = (round(entry["origin"][0] * dbu), round(entry["origin"][1] * dbu))
        sources = [("record", entry["master"], origin, entry["orient"])]
        if start_block is not None:
            before = start_block.findInst(name)
            if before is None:
                faults.append(f"{name} is not in the start")
            else:
                sources.append(("start", before.getMaster().getName(), tuple(before.getLocation()), before.getOrient()))
        master, location, orient = inst.getMaster().getName(), tuple(inst.getLocation()), inst.getOrient()
        for source, other_master, other_location, other_orient in sources:
            if master != other_master:
                faults.append(f"{name} is {master}, {other_master} in the {source}")
            if location != other_location:
                faults.append(f"{name} at ({location[0] / dbu:.3f}, {location[1] / dbu:.3f}), "
                              f"({other_location[0] / dbu:.3f}, {other_location[1] / dbu:.3f}) in the {source}")
            if orient != other_orient:
                faults.append(f"{name} is {orient}, {other_orient} in the {source}")

        # every signal pin on the net that the record gives
        pins = {iterm.getMTerm().getName(): iterm.getNet() for iterm in inst.getITerms()
                if iterm.getSigType() not in ("POWER", "GROUND")}
        for pin in sorted(set(pins) | set(entry["pins"])):
            wanted = entry["pins"].get(pin)
            if pin not in pins:
                faults.append(f"{name} has no pin {pin}")
            elif wanted is None:
                faults.append(f"{name}/{pin} is not in the record")
            elif pins[pin] is None:
                faults.append(f"{name}/{pin} is open, on {wanted} in the record")
            elif pins[pin].getName() != wanted:
                faults.append(f"{name}/{pin} on {pins[pin].getName()}, on {wanted} in the record")
    report.item("used", not faults, f"{len(seen)} spare gates used as the ECO record gives; "
                                    f"{len(faults)} disagreements {faults[:3]}")

    # new cells named as spares would be taken for spares
    listed = set(seen)
    clashes = [cell["name"] for cell in new_cells
               if SPARE_GATE.match(cell["name"]) or SPARE_TIE.match(cell["name"]) or cell["name"] in listed]
    report.item("new cells", not clashes, f"{len(new_cells)} new cells, {len(clashes)} named as spares {clashes[:3]}")


def read_block(path):
    import odb

    database = odb.dbDatabase.create()
    if odb.read_db(database, str(path)) is None or database.getChip() is None:
        raise Unreadable(f"{path}: OpenDB could not read it")
    return database, database.getChip().getBlock()


def run_checks(arguments):
    settings = read_settings(arguments.settings)
    mix = setting(settings, "SPARE_CELLS")
    field = setting(settings, "SPARE_FIELD", 3, float)
    reach = setting(settings, "SPARE_REACH", 1, float)[0]
    spares, new_cells = read_record(arguments.used) if arguments.used else ([], [])
    used = {entry["name"] for entry in spares}
    database, block = read_block(arguments.odb)
    start_database, start_block = read_block(arguments.start) if arguments.start else (None, None)
    report = Report()
    check_spares(report, block, mix, field, reach, used)
    if start_block is not None:
        check_kept(report, block, start_block, used)
    if arguments.used:
        check_used(report, block, start_block, spares, new_cells)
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
    if result.returncode not in (0, 1) or not any(line.startswith(("PASS check_spares", "FAIL check_spares")) for line in lines):
        sys.stderr.write(result.stderr[-4000:])
        raise Unreadable(f"openroad exited with {result.returncode} and no verdict")
    return result.returncode


def main():
    parser = argparse.ArgumentParser(description="hold the spare gates of a placed database to the flow settings")
    parser.add_argument("odb", type=pathlib.Path, help="database with spare gates")
    parser.add_argument("--settings", type=pathlib.Path, default=pathlib.Path("flow/config.mk"))
    parser.add_argument("--start", type=pathlib.Path, help="an earlier database whose spares must all be kept")
    parser.add_argument("--used", type=pathlib.Path, help="ECO record whose spares are in use and need not be tied")
    parser.add_argument("--inside-openroad", action="store_true", help=argparse.SUPPRESS)
    arguments = parser.parse_args()

    try:
        for path in (arguments.odb, arguments.settings, arguments.start, arguments.used):
            if path is not None and not path.is_file():
                raise Unreadable(f"{path}: no such file")
        if not arguments.inside_openroad:
            return run_in_openroad()
        failures = run_checks(arguments)
    except (Unreadable, OSError, ValueError, KeyError) as error:
        print(f"ERROR {error}", file=sys.stderr)
        print("FAIL check_spares: the design could not be judged")
        return 1

    if failures:
        print(f"FAIL check_spares: {failures} item(s) failed")
        return 1
    print("PASS check_spares")
    return 0


if __name__ == "__main__":
    sys.exit(main())
