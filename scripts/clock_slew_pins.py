#!/usr/bin/env python3
"""Compares register and macro clock pin slew between stages, pin by pin.

Each input is a report of scripts/clock_slew_pins.tcl, given as LABEL=PATH, in flow order (for
example cts=..., grt=..., routed=...). For each stage it prints the pin count, the worst slew and
the pins over the threshold; for each earlier stage, the ratio of the last stage's slew to its
own (median, 99th percentile, worst); and every pin over the threshold in the last stage with
its slew in each stage. Exits 1 on an unreadable report: a line that does not parse, a pin
count that differs from the report's own trailer, no pins, or pin sets that differ.
"""

import argparse
import pathlib
import sys

LINE_FIELDS = 7


class Unreadable(Exception):
    pass


def load(path):
    pins = {}
    trailer = None
    try:
        text = pathlib.Path(path).read_text()
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    for number, line in enumerate(text.splitlines(), 1):
        if not line.strip():
            continue
        if line.startswith("#"):
            words = line[1:].split()
            if len(words) == 2 and words[1] == "pins" and words[0].isdigit():
                trailer = int(words[0])
            continue
        fields = line.split()
        if len(fields) != LINE_FIELDS:
            raise Unreadable(f"{path}:{number}: {len(fields)} fields, not {LINE_FIELDS}: {line}")
        try:
            slew = float(fields[3])
            distance = float(fields[6])
        except ValueError:
            raise Unreadable(f"{path}:{number}: no number where the slew or distance stands: {line}")
        if fields[0] in pins:
            raise Unreadable(f"{path}:{number}: pin {fields[0]} twice")
        pins[fields[0]] = {"net": fields[1], "slew": slew, "distance": distance}
    if trailer is None:
        raise Unreadable(f"{path}: no '# N pins' trailer, so the report may be cut short")
    if trailer != len(pins):
        raise Unreadable(f"{path}: {len(pins)} pins read, the trailer says {trailer}")
    if not pins:
        raise Unreadable(f"{path}: no pins")
    return pins


def quantile(values, fraction):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(len(ordered) * fraction))]


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("stages", nargs="+", metavar="LABEL=PATH")
    parser.add_argument("--threshold", type=float, default=50.0, help="slew in ps (default 50)")
    args = parser.parse_args(argv)

    stages = []
    try:
        for item in args.stages:
            label, sep, path = item.partition("=")
            if not sep or not label or not path:
                raise Unreadable(f"argument {item!r} is not LABEL=PATH")
            stages.append((label, load(path)))
    except Unreadable as error:
        print(f"FAIL  {error}")
        return 1

    names = set(stages[0][1])
    for label, pins in stages[1:]:
        if set(pins) != names:
            only_first = len(names - set(pins))
            only_here = len(set(pins) - names)
            print(f"FAIL  pin sets differ: {only_first} pins only in {stages[0][0]}, "
                  f"{only_here} only in {label}")
            return 1

    print(f"clock pins: {len(names)}, threshold {args.threshold:g} ps")
    for label, pins in stages:
        slews = [pin["slew"] for pin in pins.values()]
        over = sum(slew > args.threshold for slew in slews)
        print(f"{label:>10s}: worst {max(slews):.1f} ps, median {quantile(slews, 0.5):.1f} ps, "
              f"{over} over {args.threshold:g} ps")
    last_label, last = stages[-1]
    for label, pins in stages[:-1]:
        ratios = [last[name]["slew"] / pins[name]["slew"] for name in names if pins[name]["slew"] > 0]
        print(f"{last_label}/{label}: median {quantile(ratios, 0.5):.3f}, "
              f"99th percentile {quantile(ratios, 0.99):.3f}, worst {max(ratios):.3f}")
    over = sorted((name for name in names if last[name]["slew"] > args.threshold),
                  key=lambda name: -last[name]["slew"])
    print(f"pins over {args.threshold:g} ps in {last_label}: {len(over)}")
    for name in over:
        values = ", ".join(f"{label} {pins[name]['slew']:.1f}" for label, pins in stages)
        print(f"  {name} ({last[name]['net']}, {last[name]['distance']:.1f} um from its driver): {values}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
