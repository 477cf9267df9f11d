import os
import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
SCRIPT = ROOT / "scripts" / "slack_correlation.py"
PLATFORM = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
LIBERTY = PLATFORM / "lib" / "NLDM"
HEADER = "endpoint\tstartpoint\tslack\tarrival\trequired\tlaunch_clock\tcapture_clock\tcells\tsignature"


def table(path, rows, delay="min", corner="ff"):
    lines = [f"# database {path.stem}.odb", "# parasitics placement", f"# corner {corner}", f"# delay {delay}", HEADER]
    lines += ["\t".join(str(field) for field in row) for row in rows]
    path.write_text("\n".join(lines) + "\n")
    return path


def join(estimate, routed, *options):
    result = subprocess.run([sys.executable, str(SCRIPT), str(estimate), str(routed), "--limit", "100", *options],
                            capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout, result.stderr


# hold: slack = arrival - required
ESTIMATE = [("a/D", "s/QN", 20.0, 120.0, 100.0, 50.0, 80.0, 2, "0000aaaa"),
            ("b/D", "s/QN", 30.0, 130.0, 100.0, 50.0, 80.0, 2, "0000bbbb"),
            ("c/D", "s/QN", 500.0, 600.0, 100.0, 50.0, 80.0, 2, "0000cccc")]
ROUTED = [("a/D", "s/QN", 15.0, 110.0, 95.0, 45.0, 75.0, 2, "0000aaaa"),
          ("b/D", "s/QN", 32.0, 132.0, 100.0, 50.0, 80.0, 2, "0000dddd"),
          ("c/D", "s/QN", 510.0, 610.0, 100.0, 50.0, 80.0, 2, "0000cccc")]


def test_distribution_and_margin(tmp_path):
    code, output, errors = join(table(tmp_path / "grt.tsv", ESTIMATE), table(tmp_path / "routed.tsv", ROUTED), "--current", "3")
    assert code == 0, errors
    assert "2 under 100 ps in either, 1 of them with another startpoint or path cells" in output
    slack = output.split("\nslack ")[1].split()
    assert slack[:3] == ["2", "-1.5", "4.9"]
    assert "margin covering every endpoint: 5.0 ps" in output
    assert "endpoints that a 3 ps margin misses: 1 of 2" in output


def test_same_path_leaves_out_changed_paths(tmp_path):
    code, output, errors = join(table(tmp_path / "grt.tsv", ESTIMATE), table(tmp_path / "routed.tsv", ROUTED), "--same-path")
    assert code == 0, errors
    assert output.split("\nslack ")[1].split()[:2] == ["1", "-5.0"]


def test_empty_table_fails(tmp_path):
    code, output, errors = join(table(tmp_path / "grt.tsv", []), table(tmp_path / "routed.tsv", ROUTED))
    assert code == 1
    assert "no endpoint" in errors
    assert output == ""


def test_blank_file_fails(tmp_path):
    empty = tmp_path / "grt.tsv"
    empty.write_text("")
    code, _, errors = join(empty, table(tmp_path / "routed.tsv", ROUTED))
    assert code == 1
    assert "no database, parasitics, corner, delay line" in errors


def test_missing_file_fails(tmp_path):
    code, _, errors = join(tmp_path / "missing.tsv", table(tmp_path / "routed.tsv", ROUTED))
    assert code == 1
    assert "missing.tsv" in errors


def test_unparsable_slack_fails(tmp_path):
    broken = [("a/D", "s/QN", "n/a", 120.0, 100.0, 50.0, 80.0, 2, "0000aaaa")]
    code, _, errors = join(table(tmp_path / "grt.tsv", broken), table(tmp_path / "routed.tsv", ROUTED))
    assert code == 1
    assert "unparsable number" in errors


def test_short_line_fails(tmp_path):
    path = table(tmp_path / "grt.tsv", ESTIMATE)
    path.write_text(path.read_text() + "d/D\ts/QN\t12.0\n")
    code, _, errors = join(path, table(tmp_path / "routed.tsv", ROUTED))
    assert code == 1
    assert "3 fields, not 9" in errors


def test_no_common_endpoint_fails(tmp_path):
    other = [("x" + row[0], *row[1:]) for row in ROUTED]
    code, _, errors = join(table(tmp_path / "grt.tsv", ESTIMATE), table(tmp_path / "routed.tsv", other))
    assert code == 1
    assert "no endpoint in common" in errors


def test_different_delay_types_fail(tmp_path):
    code, _, errors = join(table(tmp_path / "grt.tsv", ESTIMATE), table(tmp_path / "routed.tsv", ROUTED, delay="max"))
    assert code == 1
    assert "delay differs" in errors


def openroad(script, **settings):
    environment = dict(os.environ, PLATFORM_DIR=str(PLATFORM), **{key: str(value) for key, value in settings.items()})
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", str(script)],
                            capture_output=True, text=True, timeout=300, cwd=ROOT, env=environment)
    return result.returncode, result.stdout + result.stderr


@pytest.fixture(scope="module")
def pair(tmp_path_factory):
    folder = tmp_path_factory.mktemp("slack_pair")
    (folder / "lib" / "FF").mkdir(parents=True)
    (folder / "lib" / "FF" / "seq.lib").symlink_to(LIBERTY / "asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib")
    (folder / "lib" / "FF" / "invbuf.lib").symlink_to(LIBERTY / "asap7sc7p5t_INVBUF_LVT_FF_nldm_220122.lib.gz")
    for top in ("hold_pair", "hold_pair_buffered"):
        code, output = openroad(CASES / "hold_pair_db.tcl", NETLIST=CASES / "hold_pair.v", TOP=top,
                                OUTPUT_DB=folder / f"{top}.odb")
        assert code == 0, output
    return folder


def slacks(pair, top, output, **settings):
    values = dict(INPUT_DB=pair / f"{top}.odb", LIB_DIR=pair / "lib", SPEF="placement", STA_CORNERS="FF", DELAY="min",
                  SDC=CASES / "hold_pair.sdc", OUTPUT=output)
    values.update(settings)
    return openroad(ROOT / "scripts" / "slack_correlation.tcl", **values)


def test_tables_of_two_databases_join(pair, tmp_path):
    for top in ("hold_pair", "hold_pair_buffered"):
        code, output = slacks(pair, top, tmp_path / f"{top}.tsv")
        assert code == 0, output
    rows = (tmp_path / "hold_pair.tsv").read_text().splitlines()
    assert rows[5] == HEADER
    assert sorted(row.split("\t")[0] for row in rows[6:]) == ["first/D", "q", "second/D"]
    code, output, errors = join(tmp_path / "hold_pair.tsv", tmp_path / "hold_pair_buffered.tsv")
    assert code == 0, errors
    assert "3 under 100 ps in either, 2 of them with another startpoint or path cells" in output


def test_two_corners_in_one_session_fail(pair, tmp_path):
    code, output = slacks(pair, "hold_pair", tmp_path / "slacks.tsv", STA_CORNERS="SS FF")
    assert code != 0
    assert "exactly one corner" in output
    assert not (tmp_path / "slacks.tsv").exists()


def test_missing_database_fails(pair, tmp_path):
    code, output = slacks(pair, "missing", tmp_path / "slacks.tsv")
    assert code != 0
    assert "no database at" in output
    assert not (tmp_path / "slacks.tsv").exists()
