#!/usr/bin/env python3

import argparse
import ast
import os
import pathlib
import re
import subprocess
import sys
import tempfile

DESIGN = "vanth_mwl"
WITHDRAWN = "fakeram_256x128"
CORNERS = ["ss", "tt", "ff"]
MODES = ["func", "shift"]
BLOCKED_LAYERS = [f"M{index}" for index in range(1, 8)]
FREE_LAYERS = ["M8", "M9"]
SUPPLY_LAYER = "M7"
# the load that the functional constraints put on every output
OUTPUT_LOAD_FF = 5.0


class Unreadable(Exception):
    pass


class Report:
    def __init__(self):
        self.failures = 0
        self.kinds = {}

    def fail(self, text, kind=None):
        # a fault that repeats on many pins is shown a few times and then counted
        self.failures += 1
        if kind is not None:
            self.kinds[kind] = self.kinds.get(kind, 0) + 1
            if self.kinds[kind] > 5:
                return
        print(f"FAIL  {text}")

    def repeated(self):
        for kind, count in self.kinds.items():
            if count > 5:
                print(f"FAIL  {count - 5} more: {kind}")

    def note(self, topic, text):
        print(f"      {topic:9s} {text}")


def view_files(folder):
    files = {"gds": f"{DESIGN}.gds", "lef": f"{DESIGN}.lef", "netlist": f"{DESIGN}.v"}
    for corner in CORNERS:
        files[f"lib_{corner}"] = f"{DESIGN}_{corner}.lib"
        files[f"spef_{corner}"] = f"{DESIGN}_{corner}.spef"
    for mode in MODES:
        files[f"sdc_{mode}"] = f"{DESIGN}_{mode}.sdc"
    return {key: folder / name for key, name in files.items()}


def base_name(port):
    return re.sub(r"\[\d+\]$", "", port)


def bit_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


# expected pin sides

def expected_sides(script):
    """Side and layers of each port base name, from the pin placement script's calls of line()."""
    tree = ast.parse(script.read_text(), filename=str(script))
    assigned = {}
    for node in ast.walk(tree):
        if isinstance(node, ast.Assign):
            for target in node.targets:
                if isinstance(target, ast.Name):
                    assigned.setdefault(target.id, []).append(node.value)
        elif isinstance(node, ast.AugAssign) and isinstance(node.target, ast.Name):
            assigned.setdefault(node.target.id, []).append(node.value)

    def strings(node, seen=()):
        found = []
        for item in ast.walk(node):
            if isinstance(item, ast.Constant) and isinstance(item.value, str):
                found.append(item.value)
            elif isinstance(item, ast.Name) and item.id in assigned and item.id not in seen:
                for value in assigned[item.id]:
                    found += strings(value, seen + (item.id,))
        return found

    sides = {}
    layers = {}
    for node in ast.walk(tree):
        if not (isinstance(node, ast.Call) and isinstance(node.func, ast.Name) and node.func.id == "line"):
            continue
        if len(node.args) < 5 or not isinstance(node.args[1], ast.Constant):
            raise Unreadable(f"{script}:{node.lineno}: a call of line() without a literal edge")
        side = node.args[1].value
        layers.setdefault(side, set()).update(text for text in strings(node.args[4]) if re.fullmatch(r"M\d+", text))
        for text in strings(node.args[0]):
            match = re.match(r"[A-Za-z_]\w*", text)
            if not match:
                continue
            name = match.group(0)
            if sides.get(name, side) != side:
                raise Unreadable(f"{script}: {name} is placed on both the {sides[name]} and the {side} edge")
            sides[name] = side
    if not sides:
        raise Unreadable(f"{script}: no pin placement found")
    return sides, layers


# LEF

def read_lef(path):
    macros = {}
    macro = None
    pin = None
    section = None
    layer = None
    for number, raw in enumerate(path.read_text().splitlines(), 1):
        words = raw.replace(";", " ; ").split()
        if not words:
            continue
        keyword = words[0]
        if keyword == "MACRO":
            macro = {"size": None, "pins": {}, "obs": {}}
            macros[words[1]] = macro
        elif macro is None:
            continue
        elif keyword == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif keyword == "PIN":
            pin = {"direction": None, "use": "SIGNAL", "shapes": []}
            macro["pins"][words[1]] = pin
            section = "pin"
        elif keyword == "OBS":
            section = "obs"
        elif keyword == "DIRECTION" and section == "pin":
            pin["direction"] = words[1].lower()
        elif keyword == "USE" and section == "pin":
            pin["use"] = words[1]
        elif keyword == "LAYER":
            layer = words[1]
            if section == "obs":
                macro["obs"].setdefault(layer, [])
        elif keyword in ("RECT", "POLYGON"):
            values = [float(word) for word in words[1:] if re.fullmatch(r"-?[\d.]+", word)]
            if keyword == "RECT":
                box = tuple(values[:4])
            else:
                box = (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))
            if len(box) != 4:
                raise Unreadable(f"{path}:{number}: unreadable shape")
            if section == "pin":
                pin["shapes"].append((layer, box))
            elif section == "obs":
                macro["obs"][layer].append(box)
        elif keyword == "END" and len(words) > 1 and pin is not None and words[1] in macro["pins"]:
            section = None
    return macros


def side_of(box, width, height, tolerance=0.001):
    x0, y0, x1, y1 = box
    touched = []
    if abs(x0) < tolerance:
        touched.append("west")
    if abs(x1 - width) < tolerance:
        touched.append("east")
    if abs(y1 - height) < tolerance:
        touched.append("north")
    if abs(y0) < tolerance:
        touched.append("south")
    return touched


def check_lef(path, die, sides, side_layers, ports, report):
    macros = read_lef(path)
    if set(macros) != {DESIGN}:
        report.fail(f"{path.name}: macros {sorted(macros)}, expected {DESIGN} alone")
        if DESIGN not in macros:
            return set()
    macro = macros[DESIGN]
    width, height = macro["size"] or (0.0, 0.0)
    if macro["size"] is None:
        report.fail(f"{path.name}: no SIZE")
    elif abs(width - die[0]) > 0.0005 or abs(height - die[1]) > 0.0005:
        report.fail(f"{path.name}: SIZE {width:.3f} x {height:.3f} um, die {die[0]:.3f} x {die[1]:.3f} um")
    report.note("lef", f"SIZE {width:.3f} x {height:.3f} um, die {die[0]:.3f} x {die[1]:.3f} um")

    per_side = {}
    supplies = {}
    for name, pin in sorted(macro["pins"].items(), key=lambda item: bit_key(item[0])):
        for layer, box in pin["shapes"]:
            if layer in FREE_LAYERS:
                report.fail(f"{path.name}: pin {name} has a shape on {layer}, which is left to the chip", "pin shapes on M8 or M9")
        if pin["use"] in ("POWER", "GROUND"):
            layers = {layer for layer, _ in pin["shapes"]}
            supplies[name] = (layers, len(pin["shapes"]))
            if layers != {SUPPLY_LAYER}:
                report.fail(f"{path.name}: supply pin {name} on {sorted(layers)}, expected {SUPPLY_LAYER} alone")
            continue
        if not pin["shapes"]:
            report.fail(f"{path.name}: pin {name} has no shape", "pins without a shape")
            continue
        expected = sides.get(base_name(name))
        for layer, box in pin["shapes"]:
            touched = side_of(box, width, height)
            if len(touched) != 1:
                report.fail(f"{path.name}: pin {name} on {layer} at {box} touches {touched or 'no edge'}", "pins not on exactly one edge")
                continue
            side = touched[0]
            counts = per_side.setdefault(side, {})
            counts[layer] = counts.get(layer, 0) + 1
            if expected is None:
                report.fail(f"{path.name}: pin {name} belongs to no group of the pin placement", "pins in no group")
            elif side != expected:
                report.fail(f"{path.name}: pin {name} on the {side} edge, the pin placement gives {expected}", "pins on a wrong edge")
            elif layer not in side_layers.get(side, set()):
                report.fail(f"{path.name}: pin {name} on {layer}, the {side} edge takes {sorted(side_layers[side])}", "pins on a wrong layer")

    signal = {name: pin["direction"] for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    compare_ports(path.name, signal, ports, report)
    text = ", ".join(f"{side} {sum(counts.values())} ({', '.join(f'{layer} {count}' for layer, count in sorted(counts.items()))})"
                     for side, counts in sorted(per_side.items()))
    report.note("pins", text)
    report.note("supply", ", ".join(f"{name} {count} shapes on {'/'.join(sorted(layers))}"
                                    for name, (layers, count) in sorted(supplies.items())) or "none")
    if not supplies:
        report.fail(f"{path.name}: no supply pin")

    obstructed = []
    for layer in BLOCKED_LAYERS:
        boxes = macro["obs"].get(layer, [])
        if not boxes:
            report.fail(f"{path.name}: no obstruction on {layer}")
            continue
        area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in boxes)
        obstructed.append(f"{layer} {100 * area / (width * height or 1):.1f}%")
    for layer in FREE_LAYERS:
        if macro["obs"].get(layer):
            report.fail(f"{path.name}: obstruction on {layer}, which is left to the chip")
    others = sorted(set(macro["obs"]) - set(BLOCKED_LAYERS) - set(FREE_LAYERS))
    report.note("obs", f"{', '.join(obstructed)} of the die; "
                       f"M8 {'free' if not macro['obs'].get('M8') else 'blocked'}, "
                       f"M9 {'free' if not macro['obs'].get('M9') else 'blocked'}; also {', '.join(others) or 'none'}")
    return set(supplies)


def compare_ports(view, found, ports, report):
    missing = sorted(set(ports) - set(found), key=bit_key)
    extra = sorted(set(found) - set(ports), key=bit_key)
    wrong = sorted((name for name in ports if name in found and found[name] != ports[name]), key=bit_key)
    if missing:
        report.fail(f"{view}: {len(missing)} netlist port(s) missing, first {', '.join(missing[:5])}")
    if extra:
        report.fail(f"{view}: {len(extra)} port(s) not in the netlist, first {', '.join(extra[:5])}")
    for name in wrong[:10]:
        report.fail(f"{view}: {name} is {found[name]}, the netlist has {ports[name]}")
    if len(wrong) > 10:
        report.fail(f"{view}: {len(wrong) - 10} more ports with a wrong direction")


# netlist

def read_netlist(path):
    text = path.read_text()
    match = re.search(r"^\s*module\s+" + DESIGN + r"\b(.*?)^\s*endmodule", text, flags=re.M | re.S)
    if not match:
        raise Unreadable(f"{path}: no module {DESIGN}")
    ports = {}
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", flags=re.M)
    for direction, first, last, names in declaration.findall(match.group(1)):
        for name in (item.strip() for item in names.split(",")):
            if first:
                low, high = sorted((int(first), int(last)))
                for bit in range(low, high + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    if not ports:
        raise Unreadable(f"{path}: module {DESIGN} declares no port")
    return ports


# Liberty

def read_liberty(path):
    """The cell's pins with direction, arcs and clock tree paths, from a Liberty file."""
    root = {"kind": "root", "name": "", "attributes": {}, "children": []}
    stack = [root]
    opening = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
    simple = re.compile(r'^\s*(\w+)\s*:\s*"?(.*?)"?\s*;')
    complex_attribute = re.compile(r'^\s*(\w+)\s*\((.*)\)\s*;')
    for number, raw in enumerate(path.read_text().splitlines(), 1):
        line = raw.split("/*")[0]
        match = opening.match(line)
        if match:
            group = {"kind": match.group(1), "name": match.group(2), "attributes": {}, "children": []}
            stack[-1]["children"].append(group)
            stack.append(group)
            if line.rstrip().endswith("}"):
                stack.pop()
            continue
        if line.strip() == "}":
            if len(stack) == 1:
                raise Unreadable(f"{path}:{number}: unbalanced braces")
            stack.pop()
            continue
        match = simple.match(line) or complex_attribute.match(line)
        if match:
            stack[-1]["attributes"][match.group(1)] = match.group(2)
    if len(stack) != 1:
        raise Unreadable(f"{path}: unbalanced braces at the end of the file")
    libraries = [group for group in root["children"] if group["kind"] == "library"]
    if len(libraries) != 1:
        raise Unreadable(f"{path}: {len(libraries)} library groups")
    return libraries[0]


def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", text)]


def at_load(table, load):
    values = numbers(table["attributes"].get("values", ""))
    index = numbers(table["attributes"].get("index_1", ""))
    if len(values) == 1 or not index:
        return values[0]
    for low, high, low_value, high_value in zip(index, index[1:], values, values[1:]):
        if low <= load <= high:
            return low_value + (high_value - low_value) * (load - low) / (high - low)
    return values[0] if load < index[0] else values[-1]


def liberty_ports(library, path):
    cells = [group for group in library["children"] if group["kind"] == "cell"]
    if [cell["name"] for cell in cells] != [DESIGN]:
        raise Unreadable(f"{path}: cells {[cell['name'] for cell in cells]}, expected {DESIGN} alone")
    types = {}
    for group in library["children"]:
        if group["kind"] == "type":
            attributes = group["attributes"]
            types[group["name"]] = (int(attributes["bit_from"]), int(attributes["bit_to"]))
    pins = {}
    for group in cells[0]["children"]:
        if group["kind"] == "pin":
            pins[group["name"]] = group
        elif group["kind"] == "bus":
            bits = {child["name"]: child for child in group["children"] if child["kind"] == "pin"}
            if not bits:
                first, last = types[group["attributes"]["bus_type"]]
                for bit in range(min(first, last), max(first, last) + 1):
                    bits[f"{group['name']}[{bit}]"] = group
            for name, child in bits.items():
                if "direction" not in child["attributes"]:
                    child["attributes"]["direction"] = group["attributes"].get("direction")
                pins[name] = child
    return pins


def check_liberty(path, corner, ports, supplies, wires, report):
    library = read_liberty(path)
    pins = liberty_ports(library, path)
    found = {name: (pin["attributes"].get("direction") or "none") for name, pin in pins.items()}
    # the timing model lists the block's supply pins as inputs without arcs
    supply_pins = sorted(name for name in found if name in supplies and name not in ports)
    for name in supply_pins:
        if any(child["kind"] == "timing" for child in pins[name]["children"]):
            report.fail(f"{path.name}: supply pin {name} has a timing arc")
        del found[name]
    compare_ports(path.name, found, ports, report)
    clocks = []
    outputs = []
    constraints = {"setup_rising": [], "hold_rising": []}
    for name, pin in sorted(pins.items(), key=lambda item: bit_key(item[0])):
        for arc in (child for child in pin["children"] if child["kind"] == "timing"):
            kind = arc["attributes"].get("timing_type", "combinational")
            tables = {child["kind"]: child for child in arc["children"]}
            if kind in ("min_clock_tree_path", "max_clock_tree_path"):
                values = [at_load(tables[edge], 0) for edge in ("cell_rise", "cell_fall") if edge in tables]
                clocks.append((name, kind, min(values), max(values)))
            elif kind == "rising_edge":
                values = [at_load(tables[edge], OUTPUT_LOAD_FF) for edge in ("cell_rise", "cell_fall") if edge in tables]
                outputs += [(value, name, arc["attributes"].get("related_pin")) for value in values]
            elif kind in constraints:
                for edge in ("rise_constraint", "fall_constraint"):
                    if edge in tables:
                        constraints[kind].append(at_load(tables[edge], 0))
    inputs = sum(1 for direction in found.values() if direction == "input")
    text = f"{corner}: {len(found)} ports ({inputs} in, {len(found) - inputs} out)"
    if supply_pins:
        text += f", supplies {' '.join(supply_pins)} as inputs"
    for name in sorted({clock[0] for clock in clocks}):
        shortest = min(clock[2] for clock in clocks if clock[0] == name and clock[1] == "min_clock_tree_path")
        longest = max(clock[3] for clock in clocks if clock[0] == name and clock[1] == "max_clock_tree_path")
        text += f", {name} tree {shortest:.1f} to {longest:.1f} ps"
    if outputs:
        text += f", clock to output at {OUTPUT_LOAD_FF:g} fF {min(outputs)[0]:.1f} to {max(outputs)[0]:.1f} ps"
    for kind, values in constraints.items():
        if values:
            text += f", {kind.split('_')[0]} {min(values):.1f} to {max(values):.1f} ps"
    report.note("liberty", text)
    # a model written before the wires were annotated shows the pins' own capacitance alone
    unit = library["attributes"].get("capacitive_load_unit", "1,ff").replace(" ", "").lower().split(",")
    scale = float(unit[0]) * {"ff": 1.0, "pf": 1000.0}[unit[1]]
    light = []
    for name, wire in wires.items():
        if found.get(name) == "input" and "capacitance" in pins[name]["attributes"]:
            capacitance = float(pins[name]["attributes"]["capacitance"]) * scale
            if capacitance < 0.99 * wire:
                light.append((capacitance - wire, name, capacitance, wire))
    if light:
        _, name, capacitance, wire = min(light)
        report.fail(f"{path.name}: {len(light)} input(s) below the wire capacitance of their net, "
                    f"so the model has no wires; worst {name} {capacitance:.2f} fF against {wire:.2f} fF of wire")
    elif not wires:
        report.fail(f"{path.name}: no parasitics of the same corner to compare the pin capacitance with")
    if not outputs:
        report.fail(f"{path.name}: no clock-to-output arc")
    if not clocks:
        report.fail(f"{path.name}: no clock tree path on any clock pin")


# SPEF and SDC

def check_spef(path, ports, report):
    """Net count, and the wire capacitance in fF of each port's net."""
    units = {"PF": 1000.0, "FF": 1.0, "NF": 1.0e6}
    scale = None
    names = {}
    wires = {}
    nets = 0
    design = None
    with path.open("rb") as handle:
        for raw in handle:
            if raw.startswith(b"*D_NET"):
                nets += 1
                words = raw.split()
                name = names.get(words[1].decode(), words[1].decode())
                if name in ports:
                    wires[name] = float(words[2]) * scale
            elif raw.startswith(b"*") and nets == 0:
                line = raw.decode("latin-1").strip()
                words = line.split()
                if words[0] == "*DESIGN":
                    design = line.split('"')[1] if '"' in line else None
                elif words[0] == "*C_UNIT":
                    scale = float(words[1]) * units[words[2].upper()]
                elif len(words) == 2 and re.fullmatch(r"\*\d+", words[0]):
                    name = words[1].replace("\\", "")
                    if name in ports:
                        names[words[0]] = name
    if design != DESIGN:
        report.fail(f"{path.name}: *DESIGN is {design or 'missing'}, expected {DESIGN}")
    if nets == 0 or scale is None:
        report.fail(f"{path.name}: no *D_NET or no *C_UNIT")
    return nets, wires


def check_sdc(path, mode, report):
    text = path.read_text()
    counts = {}
    for command in ("create_clock", "set_input_delay", "set_output_delay", "set_driving_cell", "set_load",
                    "set_case_analysis", "set_max_delay", "set_false_path"):
        counts[command] = len(re.findall(r"^\s*" + command + r"\b", text, flags=re.M))
    clocks = set(re.findall(r"^\s*create_clock\b.*?-name\s+\{?(\w+)", text, flags=re.M))
    if not {"core_clk", "apb_clk"} <= clocks:
        report.fail(f"{path.name}: clocks {sorted(clocks)}, expected core_clk and apb_clk")
    if re.search(r"^\s*source\b", text, flags=re.M):
        report.fail(f"{path.name}: sources another file, so it does not stand alone")
    if counts["set_input_delay"] == 0 or counts["set_output_delay"] == 0:
        report.fail(f"{path.name}: no port delays")
    references = sorted(set(re.findall(r"-reference_pin\s+\[get_pins\s+(\{[^}]*\}|\S+)\]", text)))
    references = [reference.strip("{}") for reference in references]
    report.note("sdc", f"{mode}: " + ", ".join(f"{count} {command}" for command, count in counts.items() if count)
                + f", reference pins {', '.join(references) or 'none'}")


# GDS

GDS_CELLS = """
import sys
try:
    import klayout.db as kdb
    layout = kdb.Layout()
    layout.read(sys.argv[1])
    names = [cell.name for cell in layout.each_cell()]
    tops = [cell.name for cell in layout.top_cells()]
except ImportError:
    import gdstk
    library = gdstk.read_rawcells(sys.argv[1])
    names = list(library)
    children = {child for cell in library.values() for child in cell.dependencies(False)}
    tops = [name for name in names if name not in {child.name for child in children}]
print("TOP " + " ".join(tops))
for name in names:
    print("CELL " + name)
"""


def gds_cells(path):
    interpreters = []
    for module in ("klayout.db", "gdstk"):
        try:
            __import__(module)
            interpreters = [sys.executable]
            break
        except ImportError:
            continue
    if os.environ.get("PYTHON_EXE"):
        interpreters.append(os.environ["PYTHON_EXE"])
    errors = []
    for interpreter in interpreters:
        with tempfile.NamedTemporaryFile("w", suffix=".py") as script:
            script.write(GDS_CELLS)
            script.flush()
            result = subprocess.run([interpreter, script.name, str(path)], capture_output=True, text=True)
        if result.returncode == 0:
            tops = []
            cells = []
            for line in result.stdout.splitlines():
                if line.startswith("TOP "):
                    tops = line.split()[1:]
                elif line.startswith("CELL "):
                    cells.append(line[5:])
            return tops, cells
        errors.append(f"{interpreter}: {result.stderr.strip().splitlines()[-1] if result.stderr.strip() else result.returncode}")
    raise Unreadable(f"{path}: no GDS reader (klayout.db or gdstk) ran: {'; '.join(errors) or 'none found'}")


def check_gds(path, report):
    tops, cells = gds_cells(path)
    if tops != [DESIGN]:
        report.fail(f"{path.name}: top cells {tops}, expected {DESIGN} alone")
    withdrawn = [name for name in cells if WITHDRAWN in name]
    if withdrawn:
        report.fail(f"{path.name}: cell(s) {', '.join(withdrawn)}")
    macros = sorted(name for name in cells if name.startswith("fakeram"))
    report.note("gds", f"top {' '.join(tops)}, {len(cells)} cells, macros {', '.join(macros) or 'none'}")


def withdrawn_in_text(path):
    needle = WITHDRAWN.encode()
    tail = b""
    with path.open("rb") as handle:
        while True:
            chunk = handle.read(1 << 24)
            if not chunk:
                return False
            if needle in tail + chunk:
                return True
            tail = chunk[-len(needle):]


# die size

DIE_FROM_ODB = """
import sys
import odb
db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
die = block.getDieArea()
dbu = block.getDbUnitsPerMicron()
print(f"DIE {die.xMin() / dbu} {die.yMin() / dbu} {die.xMax() / dbu} {die.yMax() / dbu}")
"""


def die_from_odb(path):
    with tempfile.NamedTemporaryFile("w", suffix=".py") as script:
        script.write(DIE_FROM_ODB)
        script.flush()
        result = subprocess.run(["openroad", "-no_splash", "-exit", "-threads", "1", "-python", script.name, str(path)],
                                capture_output=True, text=True)
    match = re.search(r"^DIE (\S+) (\S+) (\S+) (\S+)$", result.stdout, flags=re.M)
    if result.returncode != 0 or not match:
        raise Unreadable(f"{path}: die area not read ({result.stderr.strip()[-200:] or result.returncode})")
    x0, y0, x1, y1 = (float(value) for value in match.groups())
    return x1 - x0, y1 - y0


def main():
    parser = argparse.ArgumentParser(description="read back the hand-off views of the block")
    parser.add_argument("views", type=pathlib.Path)
    size = parser.add_mutually_exclusive_group(required=True)
    size.add_argument("--odb", type=pathlib.Path, help="database whose die area the LEF must match")
    size.add_argument("--die", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"), help="die size in um")
    parser.add_argument("--pins", type=pathlib.Path, default=pathlib.Path(__file__).parent.parent / "flow" / "place_pins.py",
                        help="pin placement script that gives each port group its edge")
    arguments = parser.parse_args()

    report = Report()
    files = view_files(arguments.views)
    try:
        die = tuple(arguments.die) if arguments.die else die_from_odb(arguments.odb)
        sides, side_layers = expected_sides(arguments.pins)
        present = {}
        for key, path in files.items():
            if not path.is_file() or path.stat().st_size == 0:
                report.fail(f"{path}: view missing or empty")
            else:
                present[key] = path
        report.note("views", f"{arguments.views}: {len(present)} of {len(files)} files")

        for key, path in present.items():
            if key != "gds" and withdrawn_in_text(path):
                report.fail(f"{path.name}: names {WITHDRAWN}")

        ports = read_netlist(present["netlist"]) if "netlist" in present else None
        if ports is not None:
            inputs = sum(1 for direction in ports.values() if direction == "input")
            report.note("netlist", f"{len(ports)} ports ({inputs} in, {len(ports) - inputs} out)")
            unplaced = sorted({base_name(name) for name in ports} - set(sides))
            if unplaced:
                report.fail(f"the pin placement gives no edge for {', '.join(unplaced)}")
        else:
            report.fail("no netlist, so no port list to compare the LEF and Liberty with")
            ports = {}

        supplies = set()
        if "lef" in present:
            supplies = check_lef(present["lef"], die, sides, side_layers, ports, report)
        parasitics = {corner: check_spef(present[f"spef_{corner}"], ports, report)
                      for corner in CORNERS if f"spef_{corner}" in present}
        for corner in CORNERS:
            if f"lib_{corner}" in present:
                wires = parasitics.get(corner, (0, {}))[1]
                check_liberty(present[f"lib_{corner}"], corner, ports, supplies, wires, report)
        if parasitics:
            report.note("spef", ", ".join(f"{corner} {nets} nets, clk wire {wires.get('clk', 0):.2f} fF"
                                          for corner, (nets, wires) in parasitics.items()))
        for mode in MODES:
            if f"sdc_{mode}" in present:
                check_sdc(present[f"sdc_{mode}"], mode, report)
        if "gds" in present:
            check_gds(present["gds"], report)
    except (Unreadable, OSError, ValueError, KeyError, SyntaxError) as error:
        print(f"ERROR {error}", file=sys.stderr)
        print("FAIL check_views: a view could not be read")
        return 1

    report.repeated()
    if report.failures:
        print(f"FAIL check_views: {report.failures} problem(s) in {arguments.views}")
        return 1
    print(f"PASS check_views: {arguments.views}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
