#!/usr/bin/env python3
"""Fails when the ECO stage fell back to the unrepaired routed database, when its route left
violations, or when it left no record."""
import re
import sys

path = sys.argv[1]
try:
    text = open(path).read()
except OSError as error:
    print(f"FAIL check_eco: no ECO record ({error})")
    sys.exit(1)

cells = re.search(r"^cells new, resized or moved: (\d+)$", text, re.M)
nets = re.search(r"^nets routed again: (\d+)$", text, re.M)
changed = re.search(r"^nets changed or in violation: (\d+)$", text, re.M)
if cells is None or nets is None:
    print(f"FAIL check_eco: {path} has no cell or net count")
    sys.exit(1)
print(f"FIGURE eco_cells {cells.group(1)}")
print(f"FIGURE eco_nets {nets.group(1)}")
if changed is not None:
    print(f"FIGURE eco_nets_changed {changed.group(1)}")
for line in text.splitlines():
    if line.startswith(("route attempt", "route stopped", "router violations")):
        print(line)
after = re.search(r"^router violations after the ECO: (\d+)$", text, re.M)
if after is not None and int(after.group(1)) > 0:
    print(f"FAIL check_eco: the ECO's route left {after.group(1)} violations")
    sys.exit(1)
if re.search(r"without the ECO.s changes", text):
    print("FAIL check_eco: the final database is the routed database without the ECO's repair")
    sys.exit(1)
print("PASS check_eco")
