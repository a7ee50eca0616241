import json
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[2] / "scripts" / "check_ir_share.py"


def write_report(path, name, drops, status="pass", early=False):
    items = [{"name": f"drop/{rail}", "status": status,
              "text": f"{drop:.5g} % (at most 1), {drop * 12:.3g} mV at u_x (10, 20)"} for rail, drop in drops.items()]
    report = {"name": name, "early": early, "not_run": [], "figures": {"ir_drop_pct": max(drops.values())},
              "checks": {"ir": {"status": status, "items": items, "figures": {}, "notes": []}}}
    path.write_text(json.dumps(report))
    return path


def run(tile, top):
    return subprocess.run([sys.executable, str(SCRIPT), "--tile", str(tile), "--top", str(top)],
                          capture_output=True, text=True)


def test_within_split(tmp_path):
    tile = write_report(tmp_path / "tile.json", "lcr_tile", {"VDD": 0.62, "VSS": 0.55})
    top = write_report(tmp_path / "top.json", "crenel_lcr", {"VDD": 0.91, "VSS": 0.40})
    result = run(tile, top)
    assert result.returncode == 0, result.stdout
    assert "IR SHARE PASS" in result.stdout


def test_tile_over_its_share(tmp_path):
    tile = write_report(tmp_path / "tile.json", "lcr_tile", {"VDD": 1.2, "VSS": 0.3}, status="fail")
    top = write_report(tmp_path / "top.json", "crenel_lcr", {"VDD": 0.5, "VSS": 0.4})
    result = run(tile, top)
    assert result.returncode == 1
    assert "lcr_tile VDD drops 1.2%" in result.stdout


def test_rail_sum_over(tmp_path):
    tile = write_report(tmp_path / "tile.json", "lcr_tile", {"VDD": 0.98, "VSS": 0.3})
    top = write_report(tmp_path / "top.json", "crenel_lcr", {"VDD": 1.06, "VSS": 0.4}, status="fail")
    result = run(tile, top)
    assert result.returncode == 1
    assert "VDD drops 2.04% over both levels" in result.stdout


def test_missing_figure(tmp_path):
    tile = write_report(tmp_path / "tile.json", "lcr_tile", {"VDD": 0.5, "VSS": 0.3})
    top = tmp_path / "top.json"
    top.write_text(json.dumps({"name": "crenel_lcr", "not_run": ["ir"], "figures": {}, "checks": {}}))
    result = run(tile, top)
    assert result.returncode == 1
    assert "has no ir check" in result.stdout


def test_unmeasured_rail(tmp_path):
    tile = write_report(tmp_path / "tile.json", "lcr_tile", {"VDD": 0.5, "VSS": 0.3})
    top = write_report(tmp_path / "top.json", "crenel_lcr", {"VDD": 0.5, "VSS": 0.3})
    report = json.loads(top.read_text())
    report["checks"]["ir"]["items"][1] = {"name": "drop/VSS", "status": "error", "text": "VSS is not in one piece"}
    top.write_text(json.dumps(report))
    result = run(tile, top)
    assert result.returncode == 1
    assert "no drop was measured on VSS" in result.stdout


def test_missing_report(tmp_path):
    tile = write_report(tmp_path / "tile.json", "lcr_tile", {"VDD": 0.5, "VSS": 0.3})
    result = run(tile, tmp_path / "absent.json")
    assert result.returncode == 1
    assert "cannot read" in result.stdout


def test_early_run(tmp_path):
    tile = write_report(tmp_path / "tile.json", "lcr_tile", {"VDD": 0.5, "VSS": 0.3}, early=True)
    top = write_report(tmp_path / "top.json", "crenel_lcr", {"VDD": 0.5, "VSS": 0.3})
    result = run(tile, top)
    assert result.returncode == 1
    assert "early run" in result.stdout
