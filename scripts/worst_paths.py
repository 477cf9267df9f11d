#!/usr/bin/env python3
"""Excerpt of the sign-off command's timing reports for a run record: the
worst paths of each timing/MODE/CORNER/{setup,hold}.rpt, with slack in ns,
path group, start and end, worst first.

It fails when a report is missing or holds no path that it can read, so that
an empty excerpt never stands for a met report.

    python3 scripts/worst_paths.py build/signoff/vanth_mwl/timing [--count 4]
"""
import argparse
import pathlib
import re
import sys

MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")


def paths(text):
    """(slack, group, start, end) of every path in an OpenSTA report."""
    found = []
    for block in re.split(r"\n(?=Startpoint: )", text):
        start = re.search(r"^Startpoint: (\S+)", block, re.M)
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        group = re.search(r"^Path Group: (.+)$", block, re.M)
        slack = re.search(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if start and end and group and slack:
            found.append((float(slack.group(1)), group.group(1).strip(), start.group(1), end.group(1)))
        elif start:
            raise SystemExit(f"unparsed path starting at {start.group(1)}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("timing", type=pathlib.Path)
    parser.add_argument("--count", type=int, default=4)
    args = parser.parse_args()
    for mode in MODES:
        for corner in CORNERS:
            for kind in ("setup", "hold"):
                report = args.timing / mode / corner / f"{kind}.rpt"
                if not report.is_file():
                    raise SystemExit(f"missing report {report}")
                found = sorted(paths(report.read_text()))
                if not found:
                    raise SystemExit(f"no path in {report}")
                print(f"== {mode}/{corner}/{kind}.rpt")
                for slack, group, start, end in found[: args.count]:
                    print(f"{slack:.4f} {group:9s} {start} -> {end}")


if __name__ == "__main__":
    sys.exit(main())
