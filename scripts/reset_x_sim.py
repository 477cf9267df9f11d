#!/usr/bin/env python3

import argparse
import os
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
FLAVOURS = ["L", "SL", "R"]
# the run has no delays, and Icarus rejects some of the kit's timing paths
SPECIFY = re.compile(r"^\s*specify\b.*?^\s*endspecify\b", flags=re.S | re.M)
CELL_GROUPS = ["AO_RVT_TT_201020", "INVBUF_RVT_TT_201020", "OA_RVT_TT_201020",
               "SIMPLE_RVT_TT_201020", "SEQ_RVT_TT_220101"]
KIT_MACROS = ["fakeram_256x64.v", "fakeram7_256x32.v"]
OWN_MODELS = [ROOT / "tb" / "models" / "fakeram7_64x28.sv"]


class Unreadable(Exception):
    pass


def platform_verilog():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise Unreadable("FLOW_HOME is not set, so the kit's cell models cannot be found")
    folder = pathlib.Path(flow_home) / "platforms" / "asap7" / "verilog"
    if not folder.is_dir():
        raise Unreadable(f"{folder}: no such directory")
    return folder


def undelayed(model):
    """Drop the timing checks, which also drove the delayed copies of the inputs, and wire those copies straight."""
    model = SPECIFY.sub("", model)

    def module(match):
        text = match.group(0)
        inputs = {name.strip() for line in re.findall(r"^\s*input\s+([^;]*);", text, flags=re.M)
                  for name in line.split(",")}

        def declaration(found):
            names = [name.strip() for name in found.group(2).split(",")]
            if not all(name[len("delayed_"):] in inputs for name in names):
                return found.group(0)
            return found.group(1) + ", ".join(f"{name} = {name[len('delayed_'):]}" for name in names) + ";"

        return re.sub(r"^(\s*wire\s+)(delayed_\w+(?:\s*,\s*delayed_\w+)*)\s*;", declaration, text, flags=re.M)

    return re.sub(r"^module\b.*?^endmodule\b", module, model, flags=re.S | re.M)


def write_cell_models(work):
    """Run-time copies of the kit's RVT models, renamed for every flavour in use."""
    stdcell = platform_verilog() / "stdcell"
    text = []
    for index, flavour in enumerate(FLAVOURS):
        for group in CELL_GROUPS:
            source = stdcell / f"asap7sc7p5t_{group}.v"
            if not source.is_file():
                raise Unreadable(f"{source}: no such file")
            model = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", undelayed(source.read_text()))
            # the primitives are shared by every flavour and may be defined once only
            if index > 0:
                model = re.sub(r"^primitive\b.*?^endprimitive\b", "", model, flags=re.S | re.M)
            text.append(model)
    path = work / "cells.v"
    path.write_text("\n".join(text))
    return path


def write_macro_models(work):
    """Run-time copies of the kit's macro models, with the write that ORs into the old word made plain."""
    paths = []
    for name in KIT_MACROS:
        source = platform_verilog() / name
        model, count = re.subn(r"mem\[addr_in\] <= \(wd_in\) \| \(mem\[addr_in\]\);", "mem[addr_in] <= wd_in;",
                               SPECIFY.sub("", source.read_text()))
        if count != 1:
            raise Unreadable(f"{source}: the write statement was not found")
        path = work / name
        path.write_text(model)
        paths.append(path)
    return paths


def main():
    parser = argparse.ArgumentParser(description="four-state reset simulation of a netlist: no control output may be unknown")
    parser.add_argument("netlist", type=pathlib.Path, nargs="?", default=ROOT / "build" / "vanth_mwl" / "synth.v")
    parser.add_argument("--work", type=pathlib.Path, default=ROOT / "build" / "reset_x_sim")
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()

    try:
        if not arguments.netlist.is_file():
            raise Unreadable(f"{arguments.netlist}: no such file")
        for model in OWN_MODELS:
            if not model.is_file():
                raise Unreadable(f"{model}: no such file")
        arguments.work = arguments.work.resolve()
        arguments.work.mkdir(parents=True, exist_ok=True)
        sources = [write_cell_models(arguments.work), *write_macro_models(arguments.work), *OWN_MODELS,
                   arguments.netlist, ROOT / "scripts" / "reset_x_tb.v"]
        binary = arguments.work / "reset_x_tb.vvp"
        compile_command = ["iverilog", "-g2012", "-o", str(binary), "-s", "reset_x_tb", *map(str, sources)]
        result = subprocess.run(compile_command, capture_output=True, text=True, timeout=arguments.timeout)
        if result.returncode != 0:
            sys.stderr.write(result.stderr[-4000:])
            raise Unreadable(f"iverilog exited with {result.returncode}")
        result = subprocess.run(["vvp", "-n", str(binary)], capture_output=True, text=True,
                                timeout=arguments.timeout, cwd=arguments.work)
        (arguments.work / "reset_x_tb.log").write_text(result.stdout + result.stderr)
    except (Unreadable, OSError, subprocess.TimeoutExpired) as error:
        print(f"ERROR {error}", file=sys.stderr)
        print("FAIL reset_x_sim: the simulation did not run")
        return 1

    lines = [line for line in result.stdout.splitlines()
             if line.startswith(("FIGURE", "unknown", "X CHECK"))]
    print("\n".join(lines[-30:]))
    if result.returncode != 0 or "X CHECK PASS" not in result.stdout:
        print("FAIL reset_x_sim: a control output was unknown after reset, or the run gave no verdict")
        return 1
    print("PASS reset_x_sim")
    return 0


if __name__ == "__main__":
    sys.exit(main())
