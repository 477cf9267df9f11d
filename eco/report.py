#!/usr/bin/env python3
"""ECO record of layout revision 2: spares, new cells, nets and wires against the base's DEF.

usage: report.py BASE_BUILD REV2_BUILD --record eco_record.json
Exits 1 when a net outside the record changed its wiring on a clock net, or a file is missing.
"""

import argparse
import json
import re
import sys

LAYER = re.compile(r"(?:ROUTED|NEW)\s+(M\d+|V\d+)")
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def nets(path):
    text = open(path).read()
    match = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M)
    if match is None:
        sys.exit(f"report: no NETS section in {path}")
    found = {}
    name = None
    for line in match.group(1).splitlines():
        stripped = line.strip()
        if stripped.startswith("- "):
            name = stripped.split()[1].replace("\\", "")
            found[name] = [line]
        elif name is not None:
            found[name].append(line)
    return found


def routing(lines):
    return [line.strip() for line in lines if re.search(r"\+ ROUTED|^\s*NEW ", line)]


def use(lines):
    match = re.search(r"\+ USE (\w+)", " ".join(lines))
    return match.group(1) if match else "SIGNAL"


def length(lines, units=1000):
    """Wire length in um from the routing points, a segment at a time."""
    total = 0
    for line in routing(lines):
        points = POINT.findall(line)
        previous = None
        for x, y in points:
            if previous is not None:
                px, py = previous
                x = px if x == "*" else int(x)
                y = py if y == "*" else int(y)
                total += abs(x - px) + abs(y - py)
            else:
                x, y = int(x), int(y)
            previous = (x, y)
    return total / units


def layers(lines):
    found = set()
    for line in routing(lines):
        found.update(LAYER.findall(line))
        found.update(re.findall(r"\b(M\d)\b", line))
        for via in re.findall(r"\b(VIA\w+|\w+_VIA\w*)\b", line):
            found.add("vias " + via.split("_")[0])
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("rev2")
    parser.add_argument("--record", required=True)
    args = parser.parse_args()

    record = json.load(open(args.record))
    changed = set(record["nets_changed"])
    before = nets(f"{args.base}/final.def")
    after = nets(f"{args.rev2}/final.def")

    print("spare gates used")
    for spare in record["spares"]:
        print(f"  {spare['name']:14s} cluster {spare['cluster']:2d}  {spare['master']:22s} {spare['function']}")
    print(f"new cells: {len(record['new_cells'])}")
    for cell in record["new_cells"]:
        print(f"  {cell['name']:26s} {cell['master']:22s} at {cell['origin'][0]:.3f} {cell['origin'][1]:.3f}")
    print(f"fillers removed {len(record['fillers_removed'])}, added {len(record['fillers_added'])}")

    added = 0.0
    rows = []
    for name in sorted(changed):
        old = length(before[name]) if name in before else 0.0
        new = length(after.get(name, []))
        added += new - old
        rows.append((name, old, new))
    print(f"nets changed: {len(changed)}, wire before {sum(r[1] for r in rows):.1f} um, "
          f"after {sum(r[2] for r in rows):.1f} um, added {added:.1f} um")
    for name, old, new in rows:
        print(f"  {name:40s} {old:8.1f} {new:8.1f}")

    # released nets keep their pins and are routed again because their wiring lay over a new cell
    released = set(record.get("nets_released", []))
    released_moved = sorted(name for name in released if routing(before.get(name, [])) != routing(after.get(name, [])))
    released_clock = [name for name in released if use(before.get(name, [])) == "CLOCK"]
    print(f"unchanged nets released for the route: {len(released)}, wiring changed on {len(released_moved)}, "
          f"of them clock nets: {len(released_clock)}")
    for name in released_moved[:20]:
        print(f"  {name}")
    moved = [name for name in before if name not in changed and name not in released
             and routing(before[name]) != routing(after.get(name, []))]
    clock = [name for name in moved if use(before[name]) == "CLOCK"]
    masks = set()
    for name in list(changed) + moved + released_moved:
        if routing(before.get(name, [])) != routing(after.get(name, [])):
            masks |= layers(before.get(name, [])) ^ layers(after.get(name, [])) | layers(after.get(name, []))
    missing = [name for name in before if name not in after]
    print(f"unchanged nets whose wiring changed: {len(moved)}, of them clock nets: {len(clock)}")
    for name in moved[:20]:
        print(f"  {name}")
    print(f"layers with changed wires: {' '.join(sorted(masks))}")
    print(f"nets of the base missing in revision 2: {len(missing)}")
    if moved or missing or released_clock:
        print("FAIL eco record: an unchanged net outside the released list changed its wiring, a released net "
              "is a clock net, or a net is missing")
        sys.exit(1)
    print("PASS eco record")


if __name__ == "__main__":
    main()
