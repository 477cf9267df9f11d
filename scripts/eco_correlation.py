#!/usr/bin/env python3
"""Slack lost by each endpoint from the ECO's estimate (reports/eco_estimate_endpoints.tsv) to
the extracted wires of its result (reports/eco_after_endpoints.tsv), per corner and check. The
margin is the largest loss among the endpoints that the estimate put under --window ps, rounded up
to a whole picosecond."""
import argparse
import math


def read_table(path):
    rows = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise SystemExit(f"FAIL eco_correlation: could not be judged, {error}")
    for number, line in enumerate(lines, 1):
        try:
            corner, check, endpoint, slack = line.split("\t")
            slack = float(slack)
        except ValueError:
            raise SystemExit(f"FAIL eco_correlation: could not be judged, {path}:{number} is not "
                             "corner, check, endpoint and slack")
        key = (corner, check, endpoint)
        rows[key] = min(slack, rows.get(key, slack))
    if not rows:
        raise SystemExit(f"FAIL eco_correlation: could not be judged, {path} has no endpoint")
    return rows


def percentile(values, fraction):
    return values[max(0, math.ceil(fraction * len(values)) - 1)]


parser = argparse.ArgumentParser()
parser.add_argument("estimate")
parser.add_argument("result")
parser.add_argument("--window", type=float, default=20.0, help="estimated slack under which a loss counts, ps")
arguments = parser.parse_args()

estimate = read_table(arguments.estimate)
result = read_table(arguments.result)
print(f"loss = estimated minus extracted slack (ps); endpoints under {arguments.window:g} ps at the estimate, "
      "then all endpoints in both tables")
print(f"{'corner':6} {'check':5} {'under':>6} {'p50':>6} {'p99':>6} {'max':>6} | {'both':>6} {'max':>6}  "
      "largest loss under the window (estimate, extracted)")
for corner, check in sorted({key[:2] for key in list(estimate) + list(result)}):
    losses = sorted((estimate[key] - slack, key[2], estimate[key], slack) for key, slack in result.items()
                    if key[:2] == (corner, check) and key in estimate)
    near = [row for row in losses if row[2] < arguments.window]
    values = [row[0] for row in near]
    line = f"{corner:6} {check:5} {len(near):6d}"
    if values:
        line += f" {percentile(values, 0.5):6.1f} {percentile(values, 0.99):6.1f} {values[-1]:6.1f}"
    else:
        line += f" {'-':>6} {'-':>6} {'-':>6}"
    line += f" | {len(losses):6d} {(losses[-1][0] if losses else 0):6.1f}"
    if near:
        line += f"  {near[-1][1]} ({near[-1][2]:.1f}, {near[-1][3]:.1f})"
    print(line)
    bound = max([0.0] + values)
    print(f"FIGURE eco_loss_{corner}_{check}_ps {bound:.1f}")
    print(f"FIGURE eco_margin_{corner}_{check}_ps {math.ceil(bound)}")
