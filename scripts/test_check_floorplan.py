import os
import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
PLATFORM = pathlib.Path(os.environ.get("FLOW_HOME", "")) / "platforms" / "ihp-sg13g2" / "lef"


def check(def_path):
    if not (PLATFORM / "sg13g2_tech.lef").exists():
        pytest.fail("the flow platform's LEFs are missing: FLOW_HOME must name the flow scripts")
    command = [sys.executable, str(ROOT / "scripts" / "check_floorplan.py"), "--level", "lcr_tile",
               "--def", str(def_path), "--lef", str(PLATFORM / "sg13g2_tech.lef"),
               "--lef", str(PLATFORM / "sg13g2_stdcell.lef"), "--flow-dir", str(ROOT / "flow")]
    return subprocess.run(command, capture_output=True, text=True)


def test_cases_match_their_generator(tmp_path):
    subprocess.run([sys.executable, str(ROOT / "scripts" / "make_floorplan_cases.py"), str(tmp_path)], check=True)
    for name in ("floorplan_tile_good.def", "floorplan_tile_pin_south.def"):
        assert (tmp_path / name).read_text() == (CASES / name).read_text()


def test_good_tile_passes():
    result = check(CASES / "floorplan_tile_good.def")
    assert result.returncode == 0, result.stdout
    assert "FLOORPLAN CHECK PASS" in result.stdout


def test_pin_moved_south_fails():
    result = check(CASES / "floorplan_tile_pin_south.def")
    assert result.returncode == 1, result.stdout
    failures = [line for line in result.stdout.splitlines() if line.startswith("FAIL")]
    assert failures == ["FAIL  pin sides      scan_out[2] on the south edge"]


def test_unreadable_def_fails(tmp_path):
    broken = tmp_path / "broken.def"
    broken.write_text("VERSION 5.8 ;\nDESIGN lcr_tile ;\nEND DESIGN\n")
    result = check(broken)
    assert result.returncode == 1
    assert "FLOORPLAN CHECK ERROR" in result.stdout
