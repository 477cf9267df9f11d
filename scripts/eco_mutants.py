#!/usr/bin/env python3

import argparse
import concurrent.futures
import json
import pathlib
import shutil
import subprocess
import sys
import time

from reset_x_sim import OWN_MODELS, Unreadable, write_macro_models

ROOT = pathlib.Path(__file__).resolve().parent.parent
XBAR = "rtl/mwl_write_xbar.sv"
PKG = "rtl/mwl_pkg.sv"
DROP_TERM = "drop_mux = drop_mux | (grant_raw[p] & (|head_addr[p][10:8]));"
LANE_VALID = "valid <= (load & !drop_mux) | (valid & read_busy);"

# each mutant is one text edit of the patched RTL, which must match exactly once
MUTANTS = {
    "no_drop": (XBAR, LANE_VALID, "valid <= load | (valid & read_busy);"),
    "inverted_drop": (XBAR, LANE_VALID, "valid <= (load & drop_mux) | (valid & read_busy);"),
    "bit_8_only": (XBAR, DROP_TERM, "drop_mux = drop_mux | (grant_raw[p] & head_addr[p][8]);"),
    "bit_10_only": (XBAR, DROP_TERM, "drop_mux = drop_mux | (grant_raw[p] & head_addr[p][10]);"),
    "bits_9_8_only": (XBAR, DROP_TERM, "drop_mux = drop_mux | (grant_raw[p] & (|head_addr[p][9:8]));"),
    "port_0_only": (XBAR, DROP_TERM, "drop_mux = drop_mux | (grant_raw[p] & (p == 0) & (|head_addr[p][10:8]));"),
    "lanes_0_1_only": (XBAR, LANE_VALID, "valid <= (load & !(drop_mux & (k < 2))) | (valid & read_busy);"),
    "old_id": (PKG, "localparam logic [31:0] BLOCK_ID = 32'h4D574C02;",
               "localparam logic [31:0] BLOCK_ID = 32'h4D574C01;"),
}

# the kit's clock gate, as a latch that is open while the clock is low
CLOCK_GATE_MODEL = """module ICGx1_ASAP7_75t_L(output wire GCLK, input wire CLK, input wire ENA, input wire SE);
  logic open_state;
  always_latch if (!CLK) open_state = ENA | SE;
  assign GCLK = CLK & open_state;
endmodule
"""


def patched_copy(folder):
    """rtl and tb with eco/rtl.patch and eco/tb.patch applied."""
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    for name in ("rtl", "tb"):
        shutil.copytree(ROOT / name, folder / name)
    for patch in ("eco/rtl.patch", "eco/tb.patch"):
        if not (ROOT / patch).is_file():
            raise Unreadable(f"{patch}: no such file")
        result = subprocess.run(["patch", "-p1", "--no-backup-if-mismatch", "-s", "-d", str(folder)],
                                stdin=open(ROOT / patch), capture_output=True, text=True)
        if result.returncode != 0:
            raise Unreadable(f"{patch} does not apply: {result.stdout}{result.stderr}")


def mutate(base, folder, edit):
    path, old, new = edit
    if folder.exists():
        shutil.rmtree(folder)
    shutil.copytree(base / "rtl", folder / "rtl")
    shutil.copytree(base / "tb", folder / "tb")
    text = (folder / path).read_text()
    if text.count(old) != 1:
        raise Unreadable(f"{path}: the text to mutate is found {text.count(old)} times")
    (folder / path).write_text(text.replace(old, new))


def build(folder, design, models):
    sources = [*map(str, models), *(str(folder / name) for name in design["files"]),
               *(str(folder / name) for name in design["bench"]["files"])]
    command = ["verilator", "--binary", "--timing", "--timescale", design["bench"].get("timescale", "1ns/1ps"),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
               "--x-initial", "unique", "--x-assign", "unique", "--output-groups", "4",
               "--output-split-cfuncs", "1000", "-MAKEFLAGS", "OPT_FAST=-O0 OPT_GLOBAL=-O0", "-j", "1",
               "--top-module", design["bench"]["top"], "--Mdir", str(folder / "obj"), "-o", "bench", *sources]
    result = subprocess.run(command, capture_output=True, text=True, timeout=900)
    (folder / "build.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not (folder / "obj" / "bench").is_file():
        raise Unreadable(f"{folder.name}: the bench did not build, see {folder / 'build.log'}")
    return folder / "obj" / "bench"


def run_bench(binary, design, timeout):
    """Names of the failing runs, each with its first error line."""
    period = design["clocks"][0]["period_ns"]
    failures = []
    for plusargs in design["bench"]["plusargs"]:
        name = plusargs.replace("+", "").replace(" ", ",")
        command = [str(binary), "+verilator+seed+1", *plusargs.split(), f"+period_ns={period}"]
        try:
            result = subprocess.run(command, capture_output=True, text=True, timeout=timeout, cwd=ROOT)
            output = result.stdout + result.stderr
            lines = [line for line in output.splitlines() if line.strip()]
            bench_lines = [line for line in lines if not line.startswith("- ")]
            passed = (result.returncode == 0 and bench_lines and bench_lines[-1].strip() == "BENCH PASS"
                      and "BENCH FAIL" not in output and "%Error" not in output)
            if not passed:
                first = next((line for line in lines if "ERROR" in line or "FAIL" in line or "%Error" in line),
                             lines[-1] if lines else "no output")
                failures.append(f"{name}: {first.strip()}")
        except subprocess.TimeoutExpired:
            failures.append(f"{name}: timed out after {timeout} s")
    return failures


def judge(name, base, work, design, models, timeout, edit):
    folder = work / name
    if edit is None:
        if folder.exists():
            shutil.rmtree(folder)
        shutil.copytree(base, folder)
    else:
        mutate(base, folder, edit)
    binary = build(folder, design, models)
    return run_bench(binary, design, timeout)


def main():
    parser = argparse.ArgumentParser(description="mutants of the dropped primitive write and of ID against the patched bench")
    parser.add_argument("--work", type=pathlib.Path, default=ROOT / "build" / "eco_mutants")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=120)
    parser.add_argument("--only", nargs="*", default=None, help="mutants to run, all by default")
    arguments = parser.parse_args()
    start = time.monotonic()

    try:
        design = json.loads((ROOT / "design.json").read_text())
        for model in OWN_MODELS:
            if not model.is_file():
                raise Unreadable(f"{model}: no such file")
        work = arguments.work.resolve()
        work.mkdir(parents=True, exist_ok=True)
        models_folder = work / "models"
        models_folder.mkdir(exist_ok=True)
        (models_folder / "clock_gate.sv").write_text(CLOCK_GATE_MODEL)
        models = [*write_macro_models(models_folder), *OWN_MODELS, models_folder / "clock_gate.sv"]
        base = work / "patched"
        patched_copy(base)

        # the design as patched must pass before any mutant counts
        failures = judge("unmutated", base, work, design, models, arguments.timeout, None)
    except (Unreadable, OSError, subprocess.TimeoutExpired) as error:
        print(f"ERROR {error}", file=sys.stderr)
        print("FAIL eco_mutants: the unmutated design could not be run")
        return 1
    if failures:
        for line in failures:
            print(f"  {line}")
        print("FAIL eco_mutants: the unmutated design fails its bench")
        return 1
    print("unmutated  passed")

    names = arguments.only if arguments.only else list(MUTANTS)
    unknown = [name for name in names if name not in MUTANTS]
    if unknown:
        print(f"FAIL eco_mutants: no mutant named {' '.join(unknown)}")
        return 1
    verdicts = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = {pool.submit(judge, name, base, work, design, models, arguments.timeout, MUTANTS[name]): name
                   for name in names}
        for future in concurrent.futures.as_completed(futures):
            name = futures[future]
            try:
                verdicts[name] = ("caught", future.result())
            except (Unreadable, OSError, subprocess.TimeoutExpired) as error:
                verdicts[name] = ("not run", [str(error)])

    failed = False
    for name in names:
        state, failures = verdicts[name]
        if state == "caught" and not failures:
            state = "survived"
        failed = failed or state != "caught"
        detail = f"{len(failures)} of {len(design['bench']['plusargs'])} runs fail, {failures[0]}" \
            if state == "caught" else "; ".join(failures)
        print(f"{name:16s} {state:8s} {detail}")
    print(f"eco_mutants: {len(names)} mutants in {time.monotonic() - start:.0f} s")
    if failed:
        print("FAIL eco_mutants: a mutant survived or could not be run")
        return 1
    print("PASS eco_mutants")
    return 0


if __name__ == "__main__":
    sys.exit(main())
