#!/usr/bin/env python3
"""Table of the study's timing, base against revision 2: setup slack at SS and hold slack at FF
of each changed path's endpoint and of the worst path through each tapped or new net.

usage: study.py REPORTS_DIR

Reads study_base_ss.tsv, study_base_ff.tsv, study_rev2_ss.tsv and study_rev2_ff.tsv, as
eco/study.tcl writes them; a missing file or an unparsed line fails.
"""

import pathlib
import sys


def read(path):
    if not path.exists():
        sys.exit(f"study: no {path}")
    rows = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 5 or fields[0] not in ("endpoint", "net"):
            sys.exit(f"study: {path}:{number}: unparsed line: {line}")
        kind, name, _, setup, hold = fields
        try:
            rows[(kind, name)] = tuple(None if value == "none" else float(value) for value in (setup, hold))
        except ValueError:
            sys.exit(f"study: {path}:{number}: unparsed slack: {line}")
    if not rows:
        sys.exit(f"study: {path} is empty")
    return rows


def show(value):
    return "-" if value is None else f"{value:.1f}"


def main():
    reports = pathlib.Path(sys.argv[1])
    base = {corner: read(reports / f"study_base_{corner}.tsv") for corner in ("ss", "ff")}
    rev2 = {corner: read(reports / f"study_rev2_{corner}.tsv") for corner in ("ss", "ff")}
    keys = sorted(set(base["ss"]) | set(rev2["ss"]))
    print(f"{'kind':9} {'name':64} {'setup SS base':>13} {'rev2':>8} {'hold FF base':>12} {'rev2':>8}")
    worst = {"setup": None, "hold": None}
    for key in keys:
        setup = (base["ss"].get(key, (None, None))[0], rev2["ss"].get(key, (None, None))[0])
        hold = (base["ff"].get(key, (None, None))[1], rev2["ff"].get(key, (None, None))[1])
        for check, value in (("setup", setup[1]), ("hold", hold[1])):
            if value is not None and (worst[check] is None or value < worst[check]):
                worst[check] = value
        print(f"{key[0]:9} {key[1]:64} {show(setup[0]):>13} {show(setup[1]):>8} {show(hold[0]):>12} {show(hold[1]):>8}")
    print(f"worst of revision 2: setup {show(worst['setup'])} ps at SS, hold {show(worst['hold'])} ps at FF")


if __name__ == "__main__":
    main()
