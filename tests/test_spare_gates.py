import json
import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
MIX = ["INVx1_ASAP7_75t_L", "NAND2x1_ASAP7_75t_L", "NOR2x1_ASAP7_75t_L"]
SETTINGS = f"SPARE_CELLS := {MIX[0]} \\\n  {' '.join(MIX[1:])}\nSPARE_FIELD := 13.5 27 13.5\nSPARE_REACH := 10\n"


def openroad(*arguments):
    result = subprocess.run(["openroad", "-python", "-no_splash", "-exit", "-threads", "1", *map(str, arguments)],
                            capture_output=True, text=True, timeout=600, cwd=ROOT)
    assert result.returncode == 0, result.stdout + result.stderr
    return result.stdout


def check(database, settings, *arguments):
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "check_spares.py"), str(database),
                             "--settings", str(settings), *map(str, arguments)],
                            capture_output=True, text=True, timeout=600, cwd=ROOT)
    return result.returncode, result.stdout + result.stderr


@pytest.fixture(scope="module")
def spared(tmp_path_factory):
    folder = tmp_path_factory.mktemp("spares")
    openroad(CASES / "spare_block.py", folder / "block.odb")
    output = openroad(ROOT / "flow" / "spare_gates.py", folder / "block.odb", folder / "spared.odb",
                      "--cells", *MIX, "--pitch", 10, "--field", 13.5, 27, 13.5, "--report", folder / "spares.txt")
    assert "72 in 24 clusters of 3" in output
    (folder / "config.mk").write_text(SETTINGS)
    return folder


def test_spare_stage_passes_its_check(spared):
    code, output = check(spared / "spared.odb", spared / "config.mk", "--start", spared / "spared.odb")
    assert code == 0, output
    assert "FIGURE spare_gates 72" in output
    assert "PASS  kept" in output


@pytest.mark.parametrize("fault, item", [("resized", "mix"), ("driving", "outputs"), ("field", "regions"),
                                         ("untouched", "dont-touch"), ("untied", "ties"), ("removed", "count")])
def test_spare_fault_fails(spared, fault, item):
    faulty = spared / f"{fault}.odb"
    openroad(CASES / "spare_fault.py", spared / "spared.odb", faulty, fault)
    code, output = check(faulty, spared / "config.mk")
    assert code == 1
    assert f"FAIL  {item}" in output
    assert "FAIL check_spares" in output


@pytest.mark.parametrize("fault", ["resized", "removed"])
def test_spare_lost_since_start_fails(spared, fault):
    faulty = spared / f"{fault}_start.odb"
    openroad(CASES / "spare_fault.py", spared / "spared.odb", faulty, fault)
    code, output = check(faulty, spared / "config.mk", "--start", spared / "spared.odb")
    assert code == 1
    assert "FAIL  kept" in output


@pytest.fixture(scope="module")
def eco(spared):
    for mode in ("used", "moved"):
        openroad(CASES / "spare_eco.py", spared / "spared.odb", spared / f"{mode}.odb", spared / f"{mode}.json", mode)
    return spared


def record_with(eco, name, change):
    record = json.loads((eco / "used.json").read_text())
    change(record)
    path = eco / f"{name}.json"
    path.write_text(json.dumps(record))
    return path


def test_spare_used_as_recorded_passes(eco):
    code, output = check(eco / "used.odb", eco / "config.mk", "--start", eco / "spared.odb", "--used", eco / "used.json")
    assert code == 0, output
    assert "PASS  used" in output
    assert "FIGURE spare_gates_unused 71" in output
    assert "\n            5      2      1       0      1\n" in output


def test_spare_used_unlisted_fails(eco):
    unlisted = record_with(eco, "unlisted", lambda record: record.update(spares=[]))
    for extra in ([], ["--used", unlisted]):
        code, output = check(eco / "used.odb", eco / "config.mk", "--start", eco / "spared.odb", *extra)
        assert code == 1
        for item in ("ties", "outputs", "dont-touch", "kept"):
            assert f"FAIL  {item}" in output
        assert "FIGURE spare_gates_unused 72" in output


def test_spare_used_wrong_net_fails(eco):
    wrong = record_with(eco, "wrong_net", lambda record: record["spares"][0]["pins"].update(A="spare_05_high"))
    code, output = check(eco / "used.odb", eco / "config.mk", "--start", eco / "spared.odb", "--used", wrong)
    assert code == 1
    assert "FAIL  used" in output
    assert "spare_05_01/A on eco_a, on spare_05_high in the record" in output


def test_spare_used_pin_missing_fails(eco):
    missing = record_with(eco, "pin_missing", lambda record: record["spares"][0]["pins"].pop("Y"))
    code, output = check(eco / "used.odb", eco / "config.mk", "--used", missing)
    assert code == 1
    assert "spare_05_01/Y is not in the record" in output


def test_spare_used_moved_fails(eco):
    code, output = check(eco / "moved.odb", eco / "config.mk", "--start", eco / "spared.odb", "--used", eco / "moved.json")
    assert code == 1
    assert "FAIL  used" in output
    assert "spare_05_01 at (12.204, 22.140), (12.096, 22.140) in the start" in output


def test_spare_used_off_record_place_fails(eco):
    code, output = check(eco / "moved.odb", eco / "config.mk", "--used", eco / "used.json")
    assert code == 1
    assert "FAIL  used" in output
    assert "(12.096, 22.140) in the record" in output


def test_new_cell_named_as_spare_fails(eco):
    clash = record_with(eco, "clash", lambda record: record["new_cells"][0].update(name="spare_05_02"))
    code, output = check(eco / "used.odb", eco / "config.mk", "--used", clash)
    assert code == 1
    assert "FAIL  new cells" in output


def test_spare_record_unreadable_fails(eco):
    broken = eco / "broken.json"
    broken.write_text('{"spares": [{"name": "spare_05_01"}]}')
    code, output = check(eco / "used.odb", eco / "config.mk", "--used", broken)
    assert code == 1
    assert "could not be judged" in output


def test_spare_reach_limit_fails(spared):
    settings = spared / "tight.mk"
    settings.write_text(SETTINGS.replace("SPARE_REACH := 10", "SPARE_REACH := 2"))
    code, output = check(spared / "spared.odb", settings)
    assert code == 1
    assert "FAIL  reach" in output


def test_spare_settings_missing_fails(spared):
    settings = spared / "partial.mk"
    settings.write_text("SPARE_FIELD := 13.5 27 13.5\n")
    code, output = check(spared / "spared.odb", settings)
    assert code == 1
    assert "could not be judged" in output


def test_spare_database_missing_fails(tmp_path):
    code, output = check(tmp_path / "missing.odb", ROOT / "flow" / "config.mk")
    assert code == 1
    assert "could not be judged" in output
