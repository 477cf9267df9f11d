#!/usr/bin/env python3

import argparse
import gzip
import pathlib
import re
import sys

WITHDRAWN = "fakeram_256x128"

NETLIST_SUFFIXES = {".v", ".sv", ".vg"}
LIBERTY_SUFFIXES = {".lib"}
LEF_SUFFIXES = {".lef"}
# views that say nothing about the macro set, and are judged by name alone
OTHER_SUFFIXES = {".gds", ".db", ".cfg", ".json", ".mk", ".tcl", ".txt", ".spice", ".cdl", ".lyt", ".lyp"}

IDENTIFIER = re.compile(r"(?<![\w$\\])" + WITHDRAWN + r"(?![\w$])")


class Unreadable(Exception):
    pass


def read_text(path):
    raw = path.read_bytes()
    if path.suffix == ".gz":
        try:
            raw = gzip.decompress(raw)
        except OSError as error:
            raise Unreadable(f"{path}: {error}")
    try:
        return raw.decode("utf-8")
    except UnicodeDecodeError:
        return raw.decode("latin-1")


def kind_of(path):
    suffixes = path.suffixes
    if suffixes and suffixes[-1] == ".gz":
        suffixes = suffixes[:-1]
    suffix = suffixes[-1] if suffixes else ""
    if suffix in NETLIST_SUFFIXES:
        return "netlist"
    if suffix in LIBERTY_SUFFIXES:
        return "liberty"
    if suffix in LEF_SUFFIXES:
        return "lef"
    if suffix in OTHER_SUFFIXES:
        return "other"
    return None


def line_of(text, position):
    return text.count("\n", 0, position) + 1


def strip_verilog_comments(text):
    # keep the line count so that reported lines stay true
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def check_netlist(path, text):
    text = strip_verilog_comments(text)
    if not re.search(r"\bmodule\b", text) or not re.search(r"\bendmodule\b", text):
        raise Unreadable(f"{path}: no module found, not a Verilog netlist")
    # escaped names (\u_bank.fakeram_256x128_q) and strings are not cell types
    text = re.sub(r"\\\S+|\"[^\"\n]*\"", lambda match: " " * len(match.group(0)), text)
    found = []
    for match in IDENTIFIER.finditer(text):
        before = text[:match.start()].rstrip()
        what = "module" if re.search(r"\b(module|macromodule)$", before) else "instance"
        found.append(f"{path}:{line_of(text, match.start())}: {what} {WITHDRAWN}")
    return found


def check_liberty(path, text):
    if not re.search(r"\blibrary\s*\(", text):
        raise Unreadable(f"{path}: no library group, not a Liberty file")
    found = []
    for match in re.finditer(r"\b(library|cell)\s*\(\s*\"?" + WITHDRAWN + r"\"?\s*\)", text):
        found.append(f"{path}:{line_of(text, match.start())}: Liberty {match.group(1)} {WITHDRAWN}")
    return found


def check_lef(path, text):
    if not re.search(r"^\s*(MACRO|LAYER|SITE|VERSION)\b", text, flags=re.M):
        raise Unreadable(f"{path}: no LEF statement found")
    found = []
    for match in re.finditer(r"^\s*MACRO\s+" + WITHDRAWN + r"\s*$", text, flags=re.M):
        found.append(f"{path}:{line_of(text, match.start())}: LEF macro {WITHDRAWN}")
    return found


def check_file(path, in_directory=False):
    found = []
    if WITHDRAWN in path.name:
        found.append(f"{path}: file of the withdrawn macro")
    kind = kind_of(path)
    if kind is None and not in_directory:
        raise Unreadable(f"{path}: unknown kind of file")
    if kind in (None, "other"):
        return found
    text = read_text(path)
    if kind == "netlist":
        found += check_netlist(path, text)
    elif kind == "liberty":
        found += check_liberty(path, text)
    else:
        found += check_lef(path, text)
    return found


def files_under(path):
    if path.is_file():
        return [path]
    if path.is_dir():
        files = sorted(item for item in path.rglob("*") if item.is_file())
        # stamps and logs in a library directory are judged by name only
        if not any(kind_of(item) in ("netlist", "liberty", "lef") for item in files):
            raise Unreadable(f"{path}: no netlist, Liberty or LEF file in the directory")
        return files
    raise Unreadable(f"{path}: no such file or directory")


def main():
    parser = argparse.ArgumentParser(description=f"fail on any {WITHDRAWN} in netlists and libraries")
    parser.add_argument("paths", nargs="+", type=pathlib.Path, help="netlists, Liberty or LEF files, or library directories")
    arguments = parser.parse_args()

    found = []
    checked = 0
    try:
        for path in arguments.paths:
            for file in files_under(path):
                found += check_file(file, in_directory=file != path)
                checked += 1
    except (Unreadable, OSError) as error:
        print(f"ERROR {error}", file=sys.stderr)
        print("FAIL check_no_256x128: an input could not be judged")
        return 1

    for line in found:
        print(line)
    if found:
        print(f"FAIL check_no_256x128: {len(found)} occurrence(s) of {WITHDRAWN} in {checked} file(s)")
        return 1
    print(f"PASS check_no_256x128: no {WITHDRAWN} in {checked} file(s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
