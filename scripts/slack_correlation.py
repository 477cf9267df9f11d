#!/usr/bin/env python3
"""Slack change per endpoint between a stage's wire estimate and the routed extraction."""

import argparse
import math
import statistics
import sys

COLUMNS = ["endpoint", "startpoint", "slack", "arrival", "required", "launch_clock", "capture_clock",
           "cells", "signature"]
TIMES = ["slack", "arrival", "required", "launch_clock", "capture_clock"]
SETTINGS = ["database", "parasitics", "corner", "delay"]


class BadTable(Exception):
    pass


def read_table(path):
    settings = {}
    rows = {}
    header = None
    try:
        handle = open(path)
    except OSError as error:
        raise BadTable(f"{path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith("#"):
                key, _, value = line[1:].strip().partition(" ")
                settings[key] = value.strip()
                continue
            fields = line.split("\t")
            if header is None:
                if fields != COLUMNS:
                    raise BadTable(f"{path}:{number}: header is not {' '.join(COLUMNS)}")
                header = fields
                continue
            if len(fields) != len(COLUMNS):
                raise BadTable(f"{path}:{number}: {len(fields)} fields, not {len(COLUMNS)}")
            row = dict(zip(COLUMNS, fields))
            try:
                for name in TIMES:
                    row[name] = float(row[name])
                    if not math.isfinite(row[name]):
                        raise ValueError(name)
                row["cells"] = int(row["cells"])
            except ValueError:
                raise BadTable(f"{path}:{number}: unparsable number in '{line}'")
            if row["endpoint"] in rows:
                raise BadTable(f"{path}:{number}: endpoint {row['endpoint']} appears twice")
            rows[row["endpoint"]] = row
    missing = [key for key in SETTINGS if key not in settings]
    if missing:
        raise BadTable(f"{path}: no {', '.join(missing)} line")
    if settings["delay"] not in ("min", "max"):
        raise BadTable(f"{path}: delay is '{settings['delay']}', not min or max")
    if not rows:
        raise BadTable(f"{path}: no endpoint")
    return settings, rows


def rank(values, fraction):
    """Nearest-rank percentile of sorted values."""
    index = max(0, math.ceil(fraction * len(values)) - 1)
    return values[min(index, len(values) - 1)]


def describe(values):
    ordered = sorted(values)
    deviation = statistics.stdev(ordered) if len(ordered) > 1 else 0.0
    return {"count": len(ordered), "mean": statistics.fmean(ordered), "std": deviation,
            "p1": rank(ordered, 0.01), "p5": rank(ordered, 0.05), "p50": rank(ordered, 0.50),
            "p95": rank(ordered, 0.95), "p99": rank(ordered, 0.99), "min": ordered[0], "max": ordered[-1]}


def parts(delay, estimate, routed):
    """Slack change split into capture clock, launch clock, data path and check, in ps.

    The sign of each part is its effect on slack, so the four add up to the slack change."""
    capture = routed["capture_clock"] - estimate["capture_clock"]
    launch = routed["launch_clock"] - estimate["launch_clock"]
    data = (routed["arrival"] - routed["launch_clock"]) - (estimate["arrival"] - estimate["launch_clock"])
    check = (routed["required"] - routed["capture_clock"]) - (estimate["required"] - estimate["capture_clock"])
    if delay == "max":
        return {"capture clock": capture, "launch clock": -launch, "data path": -data, "check": check}
    return {"capture clock": -capture, "launch clock": launch, "data path": data, "check": -check}


def kind(endpoint):
    if "/" not in endpoint:
        return "output port"
    cell, pin = endpoint.rsplit("/", 1)
    if cell.endswith("u_macro"):
        return "SRAM input"
    return f"pin {pin}"


def compare(estimate_path, routed_path, limit, same_path, margins, current):
    estimate_settings, estimates = read_table(estimate_path)
    routed_settings, routeds = read_table(routed_path)
    for key in ("corner", "delay"):
        if estimate_settings[key] != routed_settings[key]:
            raise BadTable(f"{key} differs: {estimate_settings[key]} in {estimate_path}, "
                           f"{routed_settings[key]} in {routed_path}")
    delay = estimate_settings["delay"]
    common = [name for name in estimates if name in routeds]
    if not common:
        raise BadTable(f"{estimate_path} and {routed_path} have no endpoint in common")

    near = [name for name in common if min(estimates[name]["slack"], routeds[name]["slack"]) < limit]
    changed = [name for name in near
               if (estimates[name]["startpoint"], estimates[name]["signature"])
               != (routeds[name]["startpoint"], routeds[name]["signature"])]
    selected = [name for name in near if name not in changed] if same_path else near
    if not selected:
        raise BadTable(f"no common endpoint under {limit:g} ps" + (" with an unchanged path" if same_path else ""))

    lines = [f"estimate  {estimate_settings['database']}, {estimate_settings['parasitics']}",
             f"routed    {routed_settings['database']}, {routed_settings['parasitics']}",
             f"check     {'setup' if delay == 'max' else 'hold'} at {estimate_settings['corner'].upper()}",
             f"endpoints {len(estimates)} estimated, {len(routeds)} routed, {len(common)} in both, "
             f"{len(near)} under {limit:g} ps in either, {len(changed)} of them with another startpoint "
             f"or path cells" + (", left out" if same_path else ""),
             ""]

    change = {name: routeds[name]["slack"] - estimates[name]["slack"] for name in selected}
    split = {name: parts(delay, estimates[name], routeds[name]) for name in selected}
    columns = ["count", "mean", "std", "p1", "p5", "p50", "p95", "p99", "min", "max"]
    lines.append(f"{'routed minus estimate (ps)':<28}" + "".join(f"{column:>8}" for column in columns))

    def row(label, values):
        figures = describe(values)
        return f"{label:<28}{figures['count']:>8d}" + "".join(f"{figures[column]:>8.1f}" for column in columns[1:])

    lines.append(row("slack", change.values()))
    # the split is read only where both tables time the same path
    same = [name for name in selected if name not in changed]
    if same:
        lines.append(row("slack, same path", [change[name] for name in same]))
        for part in ("capture clock", "launch clock", "data path", "check"):
            lines.append(row(f"  {part}", [split[name][part] for name in same]))
    groups = {}
    for name in selected:
        groups.setdefault(kind(name), []).append(change[name])
    for group in sorted(groups, key=lambda group: (-len(groups[group]), group)):
        lines.append(row(f"slack, {group}", groups[group]))

    # a margin m covers an endpoint when estimate - m <= routed
    losses = sorted(-value for value in change.values())
    lines.append("")
    for share in margins:
        margin = max(0.0, rank(losses, share))
        lines.append(f"margin covering {share * 100:g}% of endpoints: {margin:.1f} ps")
    lines.append(f"margin covering every endpoint: {max(0.0, losses[-1]):.1f} ps")
    if current is not None:
        missed = sum(1 for loss in losses if loss > current)
        lines.append(f"endpoints that a {current:g} ps margin misses: {missed} of {len(losses)}")

    worst = sorted(selected, key=lambda name: change[name])[:5]
    lines.append("")
    lines.append(f"{'largest losses':<60}{'estimate':>9}{'routed':>8}{'capture':>8}{'launch':>8}{'data':>8}")
    for name in worst:
        lines.append(f"{name[-60:]:<60}{estimates[name]['slack']:>9.1f}{routeds[name]['slack']:>8.1f}"
                     + "".join(f"{split[name][part]:>8.1f}" for part in ("capture clock", "launch clock", "data path")))
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("estimate", help="endpoint table on the stage's wire estimate")
    parser.add_argument("routed", help="endpoint table on the routed extraction")
    parser.add_argument("--limit", type=float, required=True,
                        help="keep endpoints under this slack (ps) in either table")
    parser.add_argument("--same-path", action="store_true",
                        help="keep only endpoints whose startpoint and path cells match")
    parser.add_argument("--cover", type=float, nargs="+", default=[0.99, 0.999],
                        help="shares of endpoints for the margin")
    parser.add_argument("--current", type=float, help="margin in use, to count the endpoints it misses")
    arguments = parser.parse_args()
    try:
        print(compare(arguments.estimate, arguments.routed, arguments.limit, arguments.same_path,
                      arguments.cover, arguments.current))
    except BadTable as error:
        print(f"slack_correlation: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
