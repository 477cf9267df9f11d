#!/usr/bin/env python3

import argparse
import collections
import pathlib
import re
import subprocess
import sys

FLAVOUR = re.compile(r"^\w+_ASAP7_75t_(L|R|SL|SRAM)$")
FLAVOUR_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
# fill, decap and taps come in the base flavour and would dilute the share
PHYSICAL_ONLY = re.compile(r"^(FILLER|FILLERxp5|DECAP|TAPCELL)")


class Unreadable(Exception):
    pass


def netlist_masters(path):
    text = path.read_text(errors="replace")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"\"[^\"\n]*\"", " ", text)
    text = re.sub(r"\\\S+", "escaped_name", text)
    if not re.search(r"\bmodule\b", text) or not re.search(r"\bendmodule\b", text):
        raise Unreadable(f"{path}: no module found, not a Verilog netlist")
    masters = []
    for match in re.finditer(r"\b([A-Za-z_]\w*)\s+(?:#\s*\([^;]*?\)\s*)?[A-Za-z_]\w*\s*(?:\[[^\]]*\]\s*)?\(", text):
        masters.append(match.group(1))
    return masters


def odb_masters(path):
    import odb

    database = odb.dbDatabase.create()
    if odb.read_db(database, str(path)) is None:
        raise Unreadable(f"{path}: OpenDB could not read it")
    block = database.getChip().getBlock() if database.getChip() else None
    if block is None:
        raise Unreadable(f"{path}: no block in the database")
    return [instance.getMaster().getName() for instance in block.getInsts()]


def share(masters):
    counts = collections.Counter()
    for master in masters:
        match = FLAVOUR.match(master)
        if match and not PHYSICAL_ONLY.match(master):
            counts[FLAVOUR_NAMES[match.group(1)]] += 1
    return counts


def run_in_openroad(arguments):
    # OpenDB is only importable inside openroad, so run this script again there
    command = ["openroad", "-python", "-exit", "-no_splash", "-threads", "1", __file__, *arguments, "--inside-openroad"]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=1800)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise Unreadable(f"openroad did not run: {error}")
    lines = [line for line in result.stdout.splitlines() if not line.startswith(("OpenROAD", "Features", "This program", "Components", "[WARNING ORD-0039]", "[INFO ORD-0030]"))]
    print("\n".join(lines))
    if result.returncode not in (0, 1) or not any(line.startswith(("PASS", "FAIL")) for line in lines):
        sys.stderr.write(result.stderr)
        raise Unreadable(f"openroad exited with {result.returncode} and no verdict")
    return result.returncode


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard cells in a netlist or a database")
    parser.add_argument("design", type=pathlib.Path, help="Verilog netlist or .odb")
    parser.add_argument("--max-percent", type=float, default=28.0)
    parser.add_argument("--inside-openroad", action="store_true", help=argparse.SUPPRESS)
    arguments = parser.parse_args()

    try:
        if not arguments.design.is_file():
            raise Unreadable(f"{arguments.design}: no such file")
        if arguments.design.suffix == ".odb":
            if not arguments.inside_openroad:
                return run_in_openroad(sys.argv[1:])
            masters = odb_masters(arguments.design)
        else:
            masters = netlist_masters(arguments.design)
        counts = share(masters)
        total = sum(counts.values())
        if total == 0:
            raise Unreadable(f"{arguments.design}: no ASAP7 standard cell found")
    except (Unreadable, OSError) as error:
        print(f"ERROR {error}", file=sys.stderr)
        print("FAIL slvt_share: the design could not be judged")
        return 1

    percent = 100.0 * counts["SLVT"] / total
    flavours = ", ".join(f"{name} {counts[name]}" for name in ("LVT", "RVT", "SLVT", "SRAM") if counts[name])
    print(f"cells {total} ({flavours})")
    print(f"FIGURE slvt_share_pct {percent:.2f}")
    if percent > arguments.max_percent:
        print(f"FAIL slvt_share: {percent:.2f}% SLVT, above {arguments.max_percent:g}%")
        return 1
    print(f"PASS slvt_share: {percent:.2f}% SLVT, at most {arguments.max_percent:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
