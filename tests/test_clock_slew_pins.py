import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "clock_slew_pins.py"


def report(path, rows, trailer=None):
    lines = ["# clock pin slew at tt, parasitics: x, database: y.odb",
             "# pin net driver slew_ps x_um y_um driver_distance_um"]
    lines += [" ".join(str(field) for field in row) for row in rows]
    lines.append(f"# {len(rows) if trailer is None else trailer} pins")
    path.write_text("\n".join(lines) + "\n")
    return path


def compare(*stages, threshold="50"):
    arguments = [f"{label}={path}" for label, path in stages]
    result = subprocess.run([sys.executable, str(SCRIPT), *arguments, "--threshold", threshold],
                            capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout


TREE = [("r1/CLK", "n1", "b1", 20.0, 1, 2, 30.0), ("r2/CLK", "n1", "b1", 10.0, 3, 4, 5.0)]
ROUTED = [("r1/CLK", "n1", "b1", 80.0, 1, 2, 30.0), ("r2/CLK", "n1", "b1", 11.0, 3, 4, 5.0)]


def test_ratio_and_pins_over(tmp_path):
    code, output = compare(("cts", report(tmp_path / "a", TREE)), ("routed", report(tmp_path / "b", ROUTED)))
    assert code == 0, output
    assert "routed/cts: median 4.000" in output or "worst 4.000" in output
    assert "pins over 50 ps in routed: 1" in output
    assert "r1/CLK (n1, 30.0 um from its driver): cts 20.0, routed 80.0" in output


def test_unparsed_line_fails(tmp_path):
    bad = report(tmp_path / "b", ROUTED)
    bad.write_text(bad.read_text().replace("80.0 1 2", "eighty 1 2"))
    code, output = compare(("cts", report(tmp_path / "a", TREE)), ("routed", bad))
    assert code == 1 and "FAIL" in output


def test_cut_report_fails(tmp_path):
    code, output = compare(("cts", report(tmp_path / "a", TREE, trailer=3)), ("routed", report(tmp_path / "b", ROUTED)))
    assert code == 1 and "trailer says 3" in output
    cut = report(tmp_path / "c", ROUTED)
    cut.write_text("\n".join(cut.read_text().splitlines()[:-1]) + "\n")
    code, output = compare(("cts", report(tmp_path / "a", TREE)), ("routed", cut))
    assert code == 1 and "no '# N pins' trailer" in output


def test_differing_pins_fail(tmp_path):
    code, output = compare(("cts", report(tmp_path / "a", TREE)), ("routed", report(tmp_path / "b", ROUTED[:1])))
    assert code == 1 and "pin sets differ" in output
