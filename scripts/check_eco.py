#!/usr/bin/env python3
"""Fails when the ECO stage fell back to the unrepaired routed database, or left no record."""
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
if cells is None or nets is None:
    print(f"FAIL check_eco: {path} has no cell or net count")
    sys.exit(1)
print(f"FIGURE eco_cells {cells.group(1)}")
print(f"FIGURE eco_nets {nets.group(1)}")
for line in text.splitlines():
    if line.startswith("route attempt"):
        print(line)
if re.search(r"without the ECO.s changes", text):
    print("FAIL check_eco: the final database is the routed database without the ECO's repair")
    sys.exit(1)
print("PASS check_eco")
