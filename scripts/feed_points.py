#!/usr/bin/env python3

import argparse
import pathlib
import subprocess
import sys

# the chip's M8 straps of each net cross the block every 20 um in y
CHIP_STRAP_PITCH = 20.0
PIN_LAYER = "M7"
PER_LINE = 4


def strap_centres(block, net_name):
    net = block.findNet(net_name)
    if net is None:
        raise SystemExit(f"no net {net_name}")
    dbu = block.getDbUnitsPerMicron()
    straps = set()
    for wire in net.getSWires():
        for box in wire.getWires():
            if not box.isVia() and box.getTechLayer().getName() == PIN_LAYER:
                straps.add(((box.xMin() + box.xMax()) / 2 / dbu, box.yMin() / dbu, box.yMax() / dbu))
    if not straps:
        raise SystemExit(f"{net_name} has no {PIN_LAYER} straps")
    return sorted(straps)


def feed_points(block, net_name):
    core = block.getCoreArea()
    dbu = block.getDbUnitsPerMicron()
    bottom, top = core.yMin() / dbu, core.yMax() / dbu
    count = int((top - bottom) // CHIP_STRAP_PITCH)
    first = bottom + (top - bottom - (count - 1) * CHIP_STRAP_PITCH) / 2
    rows = [round(first + index * CHIP_STRAP_PITCH, 3) for index in range(count)]
    return [(round(x, 3), y) for x, low, high in strap_centres(block, net_name) for y in rows if low <= y <= high]


def main():
    parser = argparse.ArgumentParser(description="[power] sources where the chip's M8 straps cross the M7 supply pins")
    parser.add_argument("odb", type=pathlib.Path, nargs="?", default=pathlib.Path("build/vanth_mwl/pdn.odb"))
    parser.add_argument("--inside-openroad", action="store_true", help=argparse.SUPPRESS)
    arguments = parser.parse_args()
    if not arguments.odb.is_file():
        print(f"ERROR {arguments.odb}: no such file", file=sys.stderr)
        return 1
    if not arguments.inside_openroad:
        command = ["openroad", "-python", "-exit", "-no_splash", "-threads", "1", __file__, str(arguments.odb), "--inside-openroad"]
        result = subprocess.run(command, capture_output=True, text=True, timeout=600)
        sys.stdout.write("".join(line + "\n" for line in result.stdout.splitlines()
                                 if line.startswith(("#", "sources", "  [", "]"))))
        sys.stderr.write(result.stderr)
        return result.returncode

    import odb

    database = odb.dbDatabase.create()
    odb.read_db(database, str(arguments.odb))
    block = database.getChip().getBlock()
    print(f"# feed points written by scripts/feed_points.py from {arguments.odb}")
    for net_name in ("VDD", "VSS"):
        points = feed_points(block, net_name)
        print(f"sources.{net_name} = [")
        for start in range(0, len(points), PER_LINE):
            chunk = points[start:start + PER_LINE]
            print("  " + " ".join(f'["{PIN_LAYER}", {x}, {y}],' for x, y in chunk))
        print("]")
    return 0


if __name__ == "__main__":
    sys.exit(main())
