import os
import pathlib
import subprocess

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
PLATFORM = pathlib.Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7"
LIBERTY = PLATFORM / "lib" / "NLDM"


def openroad(script, **settings):
    environment = dict(os.environ, PLATFORM_DIR=str(PLATFORM), **{key: str(value) for key, value in settings.items()})
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", str(script)],
                            capture_output=True, text=True, timeout=300, cwd=ROOT, env=environment)
    return result.returncode, result.stdout + result.stderr


@pytest.fixture(scope="module")
def pair(tmp_path_factory):
    folder = tmp_path_factory.mktemp("hold_pair")
    for corner in ("SS", "FF"):
        (folder / "lib" / corner).mkdir(parents=True)
        (folder / "lib" / corner / "seq.lib").symlink_to(LIBERTY / f"asap7sc7p5t_SEQ_LVT_{corner}_nldm_220123.lib")
        (folder / "lib" / corner / "invbuf.lib").symlink_to(LIBERTY / f"asap7sc7p5t_INVBUF_LVT_{corner}_nldm_220122.lib.gz")
    for top in ("hold_pair", "hold_pair_buffered"):
        code, output = openroad(CASES / "hold_pair_db.tcl", NETLIST=CASES / "hold_pair.v", TOP=top,
                                OUTPUT_DB=folder / f"{top}.odb")
        assert code == 0, output
    return folder


def classes(pair, before, after, report):
    return openroad(ROOT / "scripts" / "hold_classes.tcl", INPUT_DB=pair / f"{after}.odb",
                    BEFORE_DB=pair / f"{before}.odb", LIB_DIR=pair / "lib", SDC=CASES / "hold_pair.sdc",
                    SPEF="placement", REPORT=report)


def test_hold_classes_of_port_and_register_buffers(pair, tmp_path):
    report = tmp_path / "classes.txt"
    code, output = classes(pair, "hold_pair", "hold_pair_buffered", report)
    assert code == 0, output
    rows = {line[:52].strip(): line[52:].split() for line in report.read_text().splitlines()[5:]}
    assert rows["port input, d"][:3] == ["1", "1", "0"]
    assert rows["register to register, same clock net"][:3] == ["1", "1", "0"]
    assert rows["total"] == ["2"]


def test_hold_classes_without_new_buffers_fails(pair, tmp_path):
    report = tmp_path / "classes.txt"
    code, output = classes(pair, "hold_pair_buffered", "hold_pair_buffered", report)
    assert code != 0
    assert "has no hold buffer" in output
    assert not report.exists()


def test_hold_classes_missing_database_fails(pair, tmp_path):
    report = tmp_path / "classes.txt"
    code, output = classes(pair, "hold_pair", "missing", report)
    assert code != 0
    assert "no database at" in output
    assert not report.exists()


def branches(pair, spef, report):
    return openroad(ROOT / "scripts" / "clock_branches.tcl", INPUT_DB=pair / "hold_pair.odb", FLOW_DIR=ROOT / "flow",
                    LIB_DIR=pair / "lib", STA_CORNERS="SS", SDC=CASES / "hold_pair.sdc", SPEF=spef, REPORT=report)


def test_clock_branches_of_free_tree(pair, tmp_path):
    report = tmp_path / "branches.txt"
    code, output = branches(pair, "placement", report)
    assert code == 0, output
    rows = {line[:48].strip(): line[48:].split() for line in report.read_text().splitlines()[2:] if line[:48].strip()}
    assert rows["free tree"][0] == "2"
    assert rows["port registers"][0] == "2"
    assert "SRAMs" not in rows


def test_clock_branches_missing_parasitics_fails(pair, tmp_path):
    report = tmp_path / "branches.txt"
    code, output = branches(pair, tmp_path / "missing.spef", report)
    assert code != 0
    assert "no parasitics at" in output
    assert not report.exists()
