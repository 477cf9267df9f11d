#!/usr/bin/env python3
"""Read the abstract LEF of the block and print the figures that the
integration notes give for its outline: size, signal pin count, layers and
lengths, supply straps (layer, width, extent, pitch) and obstructions.

It is a read-out, not a check: it stops with an error when the LEF lacks a
section that it reads (SIZE, signal pins, VDD, VSS or OBS), so that a missing
figure is never printed as zero.

    python3 scripts/lef_readout.py build/vanth_mwl/views/vanth_mwl.lef
"""
import collections
import re
import sys

RECT = re.compile(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;")


def rects_by_layer(body):
    """Rectangles of a PORT or OBS body, keyed by the layer that precedes them."""
    layers = collections.defaultdict(list)
    layer = None
    for line in body.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            match = RECT.search(line)
            if not match or layer is None:
                raise SystemExit(f"unparsed line: {line.strip()}")
            layers[layer].append(tuple(float(v) for v in match.groups()))
    return layers


def main(path):
    text = open(path).read()
    size = re.search(r"\n\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text)
    if not size:
        raise SystemExit("no SIZE in the LEF")
    print(f"size {float(size.group(1)):.3f} x {float(size.group(2)):.3f} um")

    pins = re.findall(r"\n  PIN (\S+)\n(.*?)\n  END \1(?=\n)", text, re.S)
    signal = [(n, b) for n, b in pins if "USE SIGNAL" in b]
    supply = {n: b for n, b in pins if "USE POWER" in b or "USE GROUND" in b}
    if not signal:
        raise SystemExit("no signal pin in the LEF")
    for net in ("VDD", "VSS"):
        if net not in supply:
            raise SystemExit(f"no {net} pin in the LEF")

    lengths = collections.Counter()
    layers = collections.Counter()
    directions = collections.Counter()
    for _, body in signal:
        direction = re.search(r"DIRECTION (\S+)", body)
        directions[direction.group(1) if direction else "none"] += 1
        for layer, rects in rects_by_layer(body).items():
            for x1, y1, x2, y2 in rects:
                layers[layer] += 1
                lengths[round(max(x2 - x1, y2 - y1), 3)] += 1
    print(f"signal pins {len(signal)}")
    print("directions " + ", ".join(f"{d} {c}" for d, c in sorted(directions.items())))
    print("pin shapes by layer " + ", ".join(f"{l} {c}" for l, c in sorted(layers.items())))
    print("pin lengths um " + ", ".join(f"{l} ({c})" for l, c in sorted(lengths.items())))

    for net in ("VDD", "VSS"):
        for layer, rects in sorted(rects_by_layer(supply[net]).items()):
            xs = sorted(r[0] for r in rects)
            widths = sorted({round(r[2] - r[0], 3) for r in rects})
            spans = sorted({(r[1], r[3]) for r in rects})
            pitches = sorted({round(b - a, 3) for a, b in zip(xs, xs[1:])})
            print(f"{net} {layer}: {len(rects)} straps, width {widths} um, "
                  f"y {spans} um, x {xs[0]} to {xs[-1]} um, pitch {pitches} um")

    obs = re.search(r"\n  OBS\n(.*?)\n  END(?=\n)", text, re.S)
    if not obs:
        raise SystemExit("no OBS in the LEF")
    for layer, rects in rects_by_layer(obs.group(1)).items():
        boxes = "; ".join(" ".join(f"{v:g}" for v in r) for r in rects)
        print(f"OBS {layer}: {len(rects)} shapes, {boxes}")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        raise SystemExit("usage: lef_readout.py LEF")
    main(sys.argv[1])
