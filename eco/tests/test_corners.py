import pathlib
import sys

import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent))
import corners  # noqa: E402


def layer_of(*boxes):
    shapes = corners.Shapes()
    for box in boxes:
        shapes.add(*box)
    return shapes


def test_corners_staggered_line_ends_fail():
    # run p20's first fault: a changed M3 line end 3 nm past a held one on the next track
    shapes = layer_of(("changed", 45036, 119006, 45054, 120006), ("held", 45072, 118000, 45090, 119003))
    faults = corners.count_faults({"M3": shapes}, {"changed"})
    assert len(faults) == 1
    assert faults[0][3:5] == (18, 3)


def test_corners_parallel_run_and_far_end_pass():
    shapes = layer_of(("changed", 45036, 118900, 45054, 120006), ("held", 45072, 118000, 45090, 119003))
    assert corners.count_faults({"M3": shapes}, {"changed"}) == []
    far = layer_of(("changed", 45036, 119023, 45054, 120006), ("held", 45072, 118000, 45090, 119003))
    assert corners.count_faults({"M3": far}, {"changed"}) == []


def test_corners_covered_corner_is_no_corner():
    # the held net goes on across its line end, so its box's corner is not a corner of its metal
    shapes = layer_of(("changed", 45036, 119006, 45054, 120006), ("held", 45072, 118000, 45090, 119003),
                      ("held", 45072, 119003, 45090, 119500))
    assert corners.count_faults({"M3": shapes}, {"changed"}) == []


def test_corners_mend_extends_the_changed_end():
    shapes = layer_of(("changed", 45036, 119006, 45054, 120006), ("held", 45072, 118000, 45090, 119003))
    patches, left = corners.mend({"M3": shapes}, {"changed"})
    assert left == []
    assert patches == [("M3", ("changed", 45036, 119003 - 9, 45054, 119006))]
    assert corners.count_faults({"M3": shapes}, {"changed"}) == []


def test_corners_mend_refuses_end_to_end_and_gives_a_block():
    # run p20's unmended case: another net's line end 33 nm below the changed one on its track
    shapes = layer_of(("changed", 45036, 119006, 45054, 120006), ("held", 45072, 118000, 45090, 119003),
                      ("other", 45036, 118674, 45054, 118973))
    patches, left = corners.mend({"M3": shapes}, {"changed"})
    assert patches == []
    assert len(left) == 1 and left[0][5].startswith("end-to-end")
    assert left[0][6] == (45036, 119003, 45054, 119023)


def test_corners_patches_go_into_the_def_entry():
    text = ("NETS 2 ;\n    - a\\[1\\] ( u1 A ) + USE SIGNAL\n      + ROUTED M3 ( 10 10 ) ( * 100 ) ;\n"
            "    - b ( u2 A ) + USE SIGNAL ;\nEND NETS\n")
    out = corners.add_patches("x\n" + text, [("M3", ("a[1]", 1, 2, 19, 10))])
    assert "      + ROUTED M3 ( 10 10 ) ( * 100 )\n      NEW M3 ( 1 2 ) RECT ( 0 0 18 8 )\n      ;\n" in out
    with pytest.raises(SystemExit):
        corners.add_patches("x\n" + text, [("M3", ("c", 1, 2, 19, 10))])
