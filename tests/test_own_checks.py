import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"


def run(script, *arguments):
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / script), *map(str, arguments)],
                            capture_output=True, text=True, timeout=600, cwd=ROOT)
    return result.returncode, result.stdout + result.stderr


def test_withdrawn_macro_instance_fails():
    code, output = run("check_no_256x128.py", CASES / "split_macro.v", CASES / "withdrawn_macro.v")
    assert code == 1
    assert "withdrawn_macro.v:9: instance fakeram_256x128" in output


def test_split_macro_passes():
    code, output = run("check_no_256x128.py", CASES / "split_macro.v")
    assert code == 0, output


def test_withdrawn_macro_in_library_fails(tmp_path):
    library = tmp_path / "lib"
    library.mkdir()
    (library / "macros.lib").write_text("library (run_time) {\n  cell (fakeram_256x128) {\n  }\n}\n")
    code, output = run("check_no_256x128.py", library)
    assert code == 1
    assert "Liberty cell fakeram_256x128" in output


@pytest.mark.parametrize("script", ["check_no_256x128.py", "slvt_share.py"])
def test_unreadable_netlist_fails(script):
    code, output = run(script, CASES / "not_a_netlist.v")
    assert code == 1
    assert "could not be judged" in output


@pytest.mark.parametrize("script", ["check_no_256x128.py", "slvt_share.py", "check_floorplan.py"])
def test_missing_input_fails(script, tmp_path):
    code, output = run(script, tmp_path / "missing.odb")
    assert code == 1
    assert "could not be judged" in output


def test_slvt_share_above_limit_fails():
    code, output = run("slvt_share.py", CASES / "slvt_heavy.v")
    assert code == 1
    assert "FIGURE slvt_share_pct 50.00" in output


def test_slvt_share_below_limit_passes():
    code, output = run("slvt_share.py", CASES / "slvt_heavy.v", "--max-percent", "50")
    assert code == 0, output


ECO_RECORD = ("cells new, resized or moved: 112\n"
              "router violations before the ECO: 0\n"
              "nets changed or in violation: 210\n"
              "nets routed again: 66000\n"
              "router violations after the ECO: {after}\n")


def test_eco_record_passes(tmp_path):
    record = tmp_path / "eco_changes.txt"
    record.write_text(ECO_RECORD.format(after=0))
    code, output = run("check_eco.py", record)
    assert code == 0, output
    assert "FIGURE eco_nets_changed 210" in output


def test_eco_route_violations_fail(tmp_path):
    record = tmp_path / "eco_changes.txt"
    record.write_text(ECO_RECORD.format(after=3))
    code, output = run("check_eco.py", record)
    assert code == 1
    assert "left 3 violations" in output


def test_eco_fallback_fails(tmp_path):
    record = tmp_path / "eco_changes.txt"
    record.write_text(ECO_RECORD.format(after=0) + "route stopped: DRT-1231\nECO stage stopped before it wrote a "
                      "database (logs/eco.log tells where); the final database is the routed database, filled, "
                      "without the ECO's changes\n")
    code, output = run("check_eco.py", record)
    assert code == 1
    assert "without the ECO's repair" in output


def test_eco_record_missing_fails(tmp_path):
    code, output = run("check_eco.py", tmp_path / "missing.txt")
    assert code == 1
    assert "no ECO record" in output


INCREMENTAL_RECORD = ("cells new: {new}\n"
                      "cells resized: 2\n"
                      "cells moved: 0\n"
                      "cells new, resized or moved: {total}\n"
                      "cells by repair: clock 1 new 0 resized, slew 40 new 2 resized, setup 0 new 0 resized, "
                      "hold {hold} new 0 resized\n"
                      "router violations before the ECO: 0\n"
                      "nets changed or in violation: 150\n"
                      "route attempt 1 stopped: DRT-1231: [ERROR DRT-1231] Pin u_a/SE does not have access point\n"
                      "route attempt 2: wires of 4 more nets, on u_a, destroyed: n1 n2 n3 n4\n"
                      "route retries: 1\n"
                      "full reroute of every net: no\n"
                      "nets routed again: 154\n"
                      "router violations after the ECO: 0\n")


def test_eco_incremental_record_passes(tmp_path):
    record = tmp_path / "eco_changes.txt"
    record.write_text(INCREMENTAL_RECORD.format(new=61, total=63, hold=20))
    code, output = run("check_eco.py", record)
    assert code == 0, output
    assert "FIGURE eco_cells_new 61" in output
    assert "route retries: 1" in output


def test_eco_over_aim_is_reported_and_passes(tmp_path):
    record = tmp_path / "eco_changes.txt"
    record.write_text(INCREMENTAL_RECORD.format(new=424, total=426, hold=383))
    code, output = run("check_eco.py", record)
    assert code == 0, output
    assert "MISSED AIM check_eco: the ECO changed 426 cells, above the aim of 200" in output


def test_eco_cell_kinds_not_adding_up_fail(tmp_path):
    record = tmp_path / "eco_changes.txt"
    record.write_text(INCREMENTAL_RECORD.format(new=61, total=70, hold=20))
    code, output = run("check_eco.py", record)
    assert code == 1
    assert "do not add up to 70" in output


def test_eco_record_without_route_result_fails(tmp_path):
    record = tmp_path / "eco_changes.txt"
    record.write_text(ECO_RECORD.format(after=0).replace("router violations after the ECO: 0\n", ""))
    code, output = run("check_eco.py", record)
    assert code == 1
    assert "no count of router violations after the ECO" in output


SMALL_LEF = """VERSION 5.8 ;
MACRO blk
  SIZE 10 BY 20 ;
  PIN a
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 1 0.2 1.024 ;
    END
  END a
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT  1 2 1.544 18 ;
        RECT  6 2 6.544 18 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M7 ;
        RECT  3 2 3.544 18 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 0.043 10 20 ;
  END
END blk
"""


def test_lef_readout_reads_small_lef(tmp_path):
    lef = tmp_path / "blk.lef"
    lef.write_text(SMALL_LEF)
    code, output = run("lef_readout.py", lef)
    assert code == 0, output
    assert "size 10.000 x 20.000 um" in output
    assert "signal pins 1" in output
    assert "pin lengths um 0.2 (1)" in output
    assert "VDD M7: 2 straps, width [0.544] um" in output
    assert "pitch [5.0] um" in output
    assert "OBS M1: 1 shapes, 0 0.043 10 20" in output


@pytest.mark.parametrize("section", ["OBS", "PIN VSS", "SIZE"])
def test_lef_readout_fails_without_a_section(tmp_path, section):
    text = SMALL_LEF
    if section == "OBS":
        text = text.replace("  OBS\n    LAYER M1 ;\n     RECT  0 0.043 10 20 ;\n  END\n", "")
    elif section == "PIN VSS":
        text = text.replace("PIN VSS", "PIN VSSX").replace("END VSS", "END VSSX").replace("USE GROUND", "USE SIGNAL")
    else:
        text = text.replace("  SIZE 10 BY 20 ;\n", "")
    lef = tmp_path / "blk.lef"
    lef.write_text(text)
    code, output = run("lef_readout.py", lef)
    assert code != 0, output


PATH_REPORT = """Startpoint: a_reg
            (rising edge-triggered flip-flop clocked by core_clk)
Endpoint: b_reg
Path Group: core_clk
Path Type: max

                                        0.1000   slack (MET)


Startpoint: c_reg
            (rising edge-triggered flip-flop clocked by core_clk)
Endpoint: d_reg
Path Group: core_clk
Path Type: max

                                       -0.0200   slack (VIOLATED)
"""


def write_timing(root, text):
    for mode in ("func", "shift"):
        for corner in ("SS", "TT", "FF"):
            folder = root / mode / corner
            folder.mkdir(parents=True)
            for kind in ("setup", "hold"):
                (folder / f"{kind}.rpt").write_text(text)


def test_worst_paths_sorts_worst_first(tmp_path):
    write_timing(tmp_path, PATH_REPORT)
    code, output = run("worst_paths.py", tmp_path)
    assert code == 0, output
    first = output.splitlines()[1]
    assert first.startswith("-0.0200 core_clk") and first.endswith("c_reg -> d_reg")


def test_worst_paths_fails_on_missing_report(tmp_path):
    write_timing(tmp_path, PATH_REPORT)
    (tmp_path / "shift" / "FF" / "hold.rpt").unlink()
    code, output = run("worst_paths.py", tmp_path)
    assert code != 0 and "missing report" in output


def test_worst_paths_fails_on_unparsed_path(tmp_path):
    write_timing(tmp_path, PATH_REPORT.replace("slack (MET)", "slack (?)"))
    code, output = run("worst_paths.py", tmp_path)
    assert code != 0 and "unparsed path" in output


def gds(year, x):
    """A tiny GDS stream: library and cell dates from year, one boundary at x."""
    import struct

    def record(kind, payload=b""):
        return struct.pack(">HH", 4 + len(payload), kind) + payload

    date = struct.pack(">12H", year, 1, 1, 0, 0, 0, year, 1, 1, 0, 0, 0)
    points = struct.pack(">10i", x, 0, x + 10, 0, x + 10, 10, x, 10, x, 0)
    return b"".join([
        record(0x0002, struct.pack(">H", 600)), record(0x0102, date), record(0x0206, b"LIB\0"),
        record(0x0502, date), record(0x0606, b"TOP\0"), record(0x0800), record(0x0D02, b"\0\1"),
        record(0x0E02, b"\0\0"), record(0x1003, points), record(0x1100), record(0x0700), record(0x0400),
    ])


def test_compare_gds_allows_only_dates(tmp_path):
    (tmp_path / "a.gds").write_bytes(gds(2026, 0))
    (tmp_path / "b.gds").write_bytes(gds(2025, 0))
    code, output = run("compare_gds.py", tmp_path / "a.gds", tmp_path / "b.gds")
    assert code == 0, output
    assert "0 of them outside" in output


def test_compare_gds_fails_on_moved_shape(tmp_path):
    (tmp_path / "a.gds").write_bytes(gds(2026, 0))
    (tmp_path / "b.gds").write_bytes(gds(2026, 5))
    code, output = run("compare_gds.py", tmp_path / "a.gds", tmp_path / "b.gds")
    assert code == 1 and "FAIL compare_gds" in output


def test_eco_correlation_reads_the_largest_loss(tmp_path):
    estimate = tmp_path / "eco_estimate_endpoints.tsv"
    result = tmp_path / "eco_after_endpoints.tsv"
    estimate.write_text("ff\thold\tr1/D\t5.00\nff\thold\tr2/D\t8.00\nff\thold\tr4/SI\t40.00\n"
                        "ss\tsetup\tr3/D\t12.00\n")
    result.write_text("ff\thold\tr1/D\t4.50\nff\thold\tr2/D\t5.40\nff\thold\tr4/SI\t20.00\n"
                      "ss\tsetup\tr3/D\t13.00\n")
    code, output = run("eco_correlation.py", estimate, result)
    assert code == 0, output
    assert "FIGURE eco_loss_ff_hold_ps 2.6" in output
    assert "FIGURE eco_margin_ff_hold_ps 3" in output
    assert "FIGURE eco_margin_ss_setup_ps 0" in output


def test_eco_correlation_unparsed_line_fails(tmp_path):
    estimate = tmp_path / "eco_estimate_endpoints.tsv"
    result = tmp_path / "eco_after_endpoints.tsv"
    estimate.write_text("ff\thold\tr1/D\t5.00\n")
    result.write_text("ff hold r1/D 4.50\n")
    code, output = run("eco_correlation.py", estimate, result)
    assert code == 1
    assert "could not be judged" in output


def test_eco_correlation_missing_table_fails(tmp_path):
    estimate = tmp_path / "eco_estimate_endpoints.tsv"
    estimate.write_text("ff\thold\tr1/D\t5.00\n")
    code, output = run("eco_correlation.py", estimate, tmp_path / "missing.tsv")
    assert code == 1
    assert "could not be judged" in output


LEF = """MACRO vanth_mwl
  SIZE 10.0 BY 20.0 ;
  PIN a
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.0 1.0 0.1 1.2 ;
    END
  END a
  OBS
    LAYER M1 ;
      RECT 0.0 0.0 10.0 20.0 ;
  END
END vanth_mwl
"""


def test_compare_lef_equal_pins_pass(tmp_path):
    old = tmp_path / "old.lef"
    new = tmp_path / "new.lef"
    old.write_text(LEF)
    new.write_text(LEF.replace("RECT 0.0 0.0 10.0 20.0", "RECT 0.0 0.0 9.0 20.0"))
    code, output = run("compare_lef.py", old, new)
    assert code == 0, output
    assert "note: obstructions on M1" in output


def test_compare_lef_moved_pin_fails(tmp_path):
    old = tmp_path / "old.lef"
    new = tmp_path / "new.lef"
    old.write_text(LEF)
    new.write_text(LEF.replace("RECT 0.0 1.0 0.1 1.2", "RECT 0.0 2.0 0.1 2.2"))
    code, output = run("compare_lef.py", old, new)
    assert code == 1
    assert "pin a differs" in output


def test_compare_lef_other_size_fails(tmp_path):
    old = tmp_path / "old.lef"
    new = tmp_path / "new.lef"
    old.write_text(LEF)
    new.write_text(LEF.replace("SIZE 10.0 BY 20.0", "SIZE 10.0 BY 21.0"))
    code, output = run("compare_lef.py", old, new)
    assert code == 1
    assert "SIZE" in output


def test_compare_lef_missing_file_fails(tmp_path):
    old = tmp_path / "old.lef"
    old.write_text(LEF)
    code, output = run("compare_lef.py", old, tmp_path / "missing.lef")
    assert code == 2
    assert "cannot read" in output
