#!/usr/bin/env python3

import argparse
import json
import pathlib
import subprocess
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from reset_x_sim import OWN_MODELS, ROOT, Unreadable, write_cell_models, write_macro_models  # noqa: E402

CHAINS = 8
PHYSICAL_ONLY = "TAPCELL* FILLER* DECAP*"


def netlist_of(design, work, timeout):
    """A Verilog netlist of the database, without the cells that have no logic."""
    if design.suffix != ".odb":
        return design
    netlist = work / "scan_netlist.v"
    script = work / "write_netlist.tcl"
    script.write_text(f"read_db {design.resolve()}\n"
                      f"write_verilog -remove_cells {{{PHYSICAL_ONLY}}} {netlist}\n")
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", str(script)],
                            capture_output=True, text=True, timeout=timeout)
    if result.returncode != 0 or not netlist.is_file():
        sys.stderr.write(result.stdout[-2000:] + result.stderr[-2000:])
        raise Unreadable(f"openroad could not write a netlist of {design}")
    return netlist


def main():
    parser = argparse.ArgumentParser(description="shift a stream through every scan chain of a netlist or database")
    parser.add_argument("design", type=pathlib.Path, nargs="?", default=ROOT / "build" / "vanth_mwl" / "final.odb",
                        help="routed database or its Verilog netlist")
    parser.add_argument("--chains", type=pathlib.Path, default=ROOT / "build" / "vanth_mwl" / "scan_chains.json")
    parser.add_argument("--work", type=pathlib.Path, default=ROOT / "build" / "scan_shift_sim")
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()

    try:
        for path in (arguments.design, arguments.chains, *OWN_MODELS):
            if not path.is_file():
                raise Unreadable(f"{path}: no such file")
        record = json.loads(arguments.chains.read_text())
        lengths = {chain["chain"]: len(chain["flops"]) for chain in record["chains"]}
        if sorted(lengths) != list(range(CHAINS)):
            raise Unreadable(f"{arguments.chains}: chains {sorted(lengths)}, expected 0 to {CHAINS - 1}")
        work = arguments.work.resolve()
        work.mkdir(parents=True, exist_ok=True)
        netlist = netlist_of(arguments.design, work, arguments.timeout)
        sources = [write_cell_models(work), *write_macro_models(work), *OWN_MODELS, netlist,
                   ROOT / "scripts" / "scan_shift_tb.v"]
        binary = work / "scan_shift_tb.vvp"
        result = subprocess.run(["iverilog", "-g2012", "-o", str(binary), "-s", "scan_shift_tb", *map(str, sources)],
                                capture_output=True, text=True, timeout=arguments.timeout)
        if result.returncode != 0:
            sys.stderr.write(result.stderr[-4000:])
            raise Unreadable(f"iverilog exited with {result.returncode}")
        plusargs = [f"+length{chain}={length}" for chain, length in sorted(lengths.items())]
        result = subprocess.run(["vvp", "-n", str(binary), *plusargs], capture_output=True, text=True,
                                timeout=arguments.timeout, cwd=work)
        (work / "scan_shift_tb.log").write_text(result.stdout + result.stderr)
    except (Unreadable, OSError, KeyError, TypeError, ValueError, subprocess.TimeoutExpired) as error:
        print(f"ERROR {error}", file=sys.stderr)
        print("FAIL scan_shift_sim: the simulation did not run")
        return 1

    print("\n".join(line for line in result.stdout.splitlines() if line.startswith(("chain", "FIGURE", "SCAN", "no "))))
    if result.returncode != 0 or "SCAN SHIFT PASS" not in result.stdout:
        print("FAIL scan_shift_sim: a chain did not shift, or the run gave no verdict")
        return 1
    print("PASS scan_shift_sim")
    return 0


if __name__ == "__main__":
    sys.exit(main())
