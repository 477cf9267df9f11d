#!/usr/bin/env python3
"""Fails when the ECO stage fell back to the unrepaired routed database, when its route left
violations, or when its record is incomplete; a change larger than the aim is reported, since
the aim is not a limit of the specification."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("record")
parser.add_argument("--cell-aim", type=int, default=200)
arguments = parser.parse_args()

try:
    text = open(arguments.record).read()
except OSError as error:
    print(f"FAIL check_eco: no ECO record ({error})")
    sys.exit(1)


def count(label):
    found = re.search(rf"^{re.escape(label)}: (\d+)$", text, re.M)
    return None if found is None else int(found.group(1))


cells = count("cells new, resized or moved")
nets = count("nets routed again")
changed = count("nets changed or in violation")
if cells is None or nets is None:
    print(f"FAIL check_eco: {arguments.record} has no cell or net count")
    sys.exit(1)
print(f"FIGURE eco_cells {cells}")
print(f"FIGURE eco_nets {nets}")
if changed is not None:
    print(f"FIGURE eco_nets_changed {changed}")
for line in text.splitlines():
    if line.startswith(("cells by repair", "route attempt", "route stopped", "route retries",
                        "full reroute", "router violations")):
        print(line)

if re.search(r"without the ECO.s changes", text):
    print("FAIL check_eco: the final database is the routed database without the ECO's repair")
    sys.exit(1)
after = count("router violations after the ECO")
if after is None:
    print(f"FAIL check_eco: {arguments.record} has no count of router violations after the ECO")
    sys.exit(1)
if after > 0:
    print(f"FAIL check_eco: the ECO's route left {after} violations")
    sys.exit(1)

# the split by kind, when the record has it, must add up to the total
kinds = [count(f"cells {kind}") for kind in ("new", "resized", "moved")]
if any(value is not None for value in kinds):
    if None in kinds or sum(kinds) != cells:
        print(f"FAIL check_eco: cells new, resized and moved ({kinds}) do not add up to {cells}")
        sys.exit(1)
    print(f"FIGURE eco_cells_new {kinds[0]}")
    print(f"FIGURE eco_cells_resized {kinds[1]}")
    print(f"FIGURE eco_cells_moved {kinds[2]}")

if cells > arguments.cell_aim:
    print(f"MISSED AIM check_eco: the ECO changed {cells} cells, above the aim of {arguments.cell_aim}")
print("PASS check_eco")
