#!/usr/bin/env python3
"""The changed nets' wiring from the route session, spliced into the edited DEF.

usage: splice.py EDITED.def ROUTED.def OUT.def --record RECORD.json [--nets AGAIN.json]
"""

import argparse
import json
import re
import sys


def sections(text):
    """Header, the body of each named section, and what follows, keeping every line as written."""
    parts = {}
    for name in ("VIAS", "NETS"):
        match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}\n", text, re.S | re.M)
        if match is None:
            raise SystemExit(f"splice: no {name} section")
        parts[name] = match
    return parts


def entries(body):
    """Entries of a DEF section, each from its '- name' line to the line that ends with ';'."""
    found = {}
    order = []
    current = None
    for line in body.splitlines(keepends=True):
        if line.lstrip().startswith("- "):
            current = line.split()[1]
            found[current] = line
            order.append(current)
        elif current is not None:
            found[current] += line
        if current is not None and line.rstrip().endswith(";"):
            current = None
    return found, order


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("edited")
    parser.add_argument("routed")
    parser.add_argument("out")
    parser.add_argument("--record", required=True)
    parser.add_argument("--nets", help="JSON whose nets, routed again, are the only ones taken")
    args = parser.parse_args()

    record = json.load(open(args.record))
    changed = set(record["nets_changed"]) | set(record.get("nets_released", []))
    if args.nets:
        again = set(json.load(open(args.nets))["nets"])
        if not again <= changed:
            sys.exit("splice: only changed nets may be taken again")
        changed = again
    edited = open(args.edited).read()
    routed = open(args.routed).read()
    edited_parts = sections(edited)
    routed_parts = sections(routed)

    nets, order = entries(edited_parts["NETS"].group(2))
    routed_nets, _ = entries(routed_parts["NETS"].group(2))
    names = {name.replace("\\", ""): name for name in nets}
    missing = []
    for name in changed:
        key = names.get(name)
        if key is None or key not in routed_nets:
            missing.append(name)
            continue
        nets[key] = routed_nets[key]
    if missing:
        sys.exit(f"splice: {len(missing)} changed nets are not in both DEFs: {' '.join(sorted(missing)[:10])}")

    vias, via_order = entries(edited_parts["VIAS"].group(2))
    routed_vias, routed_via_order = entries(routed_parts["VIAS"].group(2))
    added = [name for name in routed_via_order if name not in vias]
    # a via of one name must mean one via in both sessions, or the changed nets' vias would take
    # the base's geometry
    clashes = [name for name in routed_via_order if name in vias
               and " ".join(vias[name].split()) != " ".join(routed_vias[name].split())]
    if clashes:
        sys.exit(f"splice: {len(clashes)} vias are defined differently in the two DEFs: {' '.join(clashes[:10])}")
    for name in added:
        vias[name] = routed_vias[name]
        via_order.append(name)

    via_text = f"VIAS {len(via_order)} ;\n" + "".join(vias[name] for name in via_order) + "END VIAS\n"
    net_text = f"NETS {len(order)} ;\n" + "".join(nets[name] for name in order) + "END NETS\n"
    spans = sorted([(edited_parts["VIAS"].start(), edited_parts["VIAS"].end(), via_text),
                    (edited_parts["NETS"].start(), edited_parts["NETS"].end(), net_text)])
    out = []
    position = 0
    for start, end, text in spans:
        out.append(edited[position:start])
        out.append(text)
        position = end
    out.append(edited[position:])
    open(args.out, "w").write("".join(out))
    print(f"splice: {len(changed)} nets and {len(added)} vias taken from the route")


if __name__ == "__main__":
    main()
