import os
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[2] / "scripts" / "check_tm2_spacing.py"
PYTHON = os.environ.get("PYTHON_EXE", sys.executable)

LEF = """VERSION 5.8 ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS
LAYER TopMetal1
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  WIDTH 1.64 ;
END TopMetal1
LAYER TopMetal2
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  WIDTH 2.0 ;
END TopMetal2
END LIBRARY
"""


def stripe_def(lines):
    """lines: (layer, width, x0, y0, x1, y1) in um, as special-net stripes."""
    wires = [f"{'+ ROUTED' if index == 0 else 'NEW'} {layer} {int(width * 1000)} + SHAPE STRIPE "
             f"( {int(x0 * 1000)} {int(y0 * 1000)} ) ( {int(x1 * 1000)} {int(y1 * 1000)} )"
             for index, (layer, width, x0, y0, x1, y1) in enumerate(lines)]
    return "\n".join(["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN grid ;",
                      "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 400000 400000 ) ;",
                      "COMPONENTS 1 ;", "    - u_cell some_cell + PLACED ( 0 0 ) N ;", "END COMPONENTS",
                      "SPECIALNETS 1 ;", "    - VDD ( * VDD ) + USE POWER", "      " + "\n      ".join(wires) + " ;",
                      "END SPECIALNETS", "END DESIGN"]) + "\n"


def run(tmp_path, name, *extra):
    (tmp_path / "tech.lef").write_text(LEF)
    return subprocess.run([PYTHON, str(SCRIPT), str(tmp_path / name), "--lef", str(tmp_path / "tech.lef"), *extra],
                          capture_output=True, text=True)


def test_close_pair_beside_wide_strap(tmp_path):
    # 10 um strap centred at x = 20, 2 um line centred at x = 30: 4 um apart over 60 um
    (tmp_path / "grid.def").write_text(stripe_def([("TopMetal2", 10, 20, 10, 20, 70), ("TopMetal2", 2, 30, 10, 30, 70)]))
    result = run(tmp_path, "grid.def")
    assert result.returncode == 1, result.stdout
    assert "space 4.000 um over 60.00 um at (25.000, 10.000) to (29.000, 70.000)" in result.stdout


def test_short_run_passes(tmp_path):
    (tmp_path / "grid.def").write_text(stripe_def([("TopMetal2", 10, 20, 10, 20, 50), ("TopMetal2", 2, 30, 10, 30, 50)]))
    result = run(tmp_path, "grid.def")
    assert result.returncode == 0, result.stdout
    assert "TM2 SPACING PASS" in result.stdout


def test_wide_space_passes(tmp_path):
    (tmp_path / "grid.def").write_text(stripe_def([("TopMetal2", 10, 20, 10, 20, 300), ("TopMetal2", 10, 35, 10, 35, 300)]))
    result = run(tmp_path, "grid.def")
    assert result.returncode == 0, result.stdout


def test_narrow_lines_are_exempt(tmp_path):
    (tmp_path / "grid.def").write_text(stripe_def([("TopMetal2", 4, 20, 10, 20, 300), ("TopMetal2", 4, 26, 10, 26, 300)]))
    result = run(tmp_path, "grid.def")
    assert result.returncode == 0, result.stdout


def test_other_layer_is_ignored(tmp_path):
    (tmp_path / "grid.def").write_text(stripe_def([("TopMetal2", 10, 20, 10, 20, 300), ("TopMetal1", 10, 33, 10, 33, 300)]))
    result = run(tmp_path, "grid.def")
    assert result.returncode == 0, result.stdout


def test_ring_corner_in_gds(tmp_path):
    import klayout.db as db
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("ring")
    metal = layout.layer(134, 0)
    # a 10 um ring side and a parallel 6 um strap 4.5 um inside it, over 100 um
    top.shapes(metal).insert(db.Box(0, 0, 10000, 200000))
    top.shapes(metal).insert(db.Box(14500, 50000, 20500, 150000))
    layout.write(str(tmp_path / "ring.gds"))
    result = run(tmp_path, "ring.gds")
    assert result.returncode == 1, result.stdout
    assert "space 4.500 um over 100.00 um" in result.stdout

    top.shapes(metal).clear()
    top.shapes(metal).insert(db.Box(0, 0, 10000, 200000))
    top.shapes(metal).insert(db.Box(15000, 50000, 21000, 150000))
    layout.write(str(tmp_path / "ring.gds"))
    result = run(tmp_path, "ring.gds")
    assert result.returncode == 0, result.stdout


def test_no_topmetal2(tmp_path):
    (tmp_path / "grid.def").write_text(stripe_def([("TopMetal1", 10, 20, 10, 20, 300)]))
    result = run(tmp_path, "grid.def")
    assert result.returncode == 1
    assert "no TopMetal2" in result.stdout
    result = run(tmp_path, "grid.def", "--allow-empty")
    assert result.returncode == 0


def test_missing_layout(tmp_path):
    result = run(tmp_path, "absent.gds")
    assert result.returncode == 1
    assert "cannot read" in result.stdout


def test_def_without_lef(tmp_path):
    (tmp_path / "grid.def").write_text(stripe_def([("TopMetal2", 10, 20, 10, 20, 300)]))
    result = subprocess.run([PYTHON, str(SCRIPT), str(tmp_path / "grid.def")], capture_output=True, text=True)
    assert result.returncode == 1
    assert "needs the technology LEF" in result.stdout
