import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[2] / "scripts" / "check_outline.py"

LEF = """VERSION 5.8 ;
SITE CoreSite
  CLASS CORE ;
  SIZE 0.48 BY 3.78 ;
END CoreSite
MACRO cell_a
  CLASS CORE ;
  SIZE 4.80 BY 3.78 ;
END cell_a
MACRO sg13g2_fill_1
  CLASS CORE SPACER ;
  SIZE 0.48 BY 3.78 ;
END sg13g2_fill_1
MACRO memory_a
  CLASS BLOCK ;
  SIZE 400.00 BY 150.00 ;
END memory_a
END LIBRARY
"""


def tile_def(width=400.0, height=200.0, cells=None):
    rows = int(height // 3.78)
    sites = int(width // 0.48)
    core = rows * sites * 0.48 * 3.78
    count = cells if cells is not None else round(0.52 * core / (4.80 * 3.78))
    lines = ["VERSION 5.8 ;", "DESIGN lcr_tile ;", "UNITS DISTANCE MICRONS 1000 ;",
             f"DIEAREA ( 0 0 ) ( {int(width * 1000)} {int(height * 1000)} ) ;"]
    lines += [f"ROW ROW_{row} CoreSite 0 {row * 3780} N DO {sites} BY 1 STEP 480 0 ;" for row in range(rows)]
    lines.append(f"COMPONENTS {count + 10} ;")
    lines += [f"    - cell{index} cell_a + PLACED ( 0 0 ) N ;" for index in range(count)]
    lines += [f"    - fill{index} sg13g2_fill_1 + PLACED ( 0 0 ) N ;" for index in range(10)]
    lines += ["END COMPONENTS", "PINS 2 ;",
              f"    - bc_valid + NET bc_valid + DIRECTION INPUT + USE SIGNAL + PLACED ( 1000 {int(height * 1000) - 200} ) N ;",
              f"    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER + PLACED ( 0 0 ) N ;",
              "END PINS", "END DESIGN"]
    return "\n".join(lines) + "\n"


def top_def(channel=30.0, width=1000.0, height=500.0, tile=(400.0, 200.0)):
    tile_width, tile_height = tile
    x0, y0, spine = 20.0, 20.0, 20.0
    x1 = x0 + tile_width + channel
    y1 = y0 + tile_height + spine
    places = [("u_tile0", x0, y0, "N"), ("u_tile1", x1, y0, "N"), ("u_tile2", x0, y1, "FS"), ("u_tile3", x1, y1, "FS")]
    lines = ["VERSION 5.8 ;", "DESIGN crenel_lcr ;", "UNITS DISTANCE MICRONS 1000 ;",
             f"DIEAREA ( 0 0 ) ( {int(width * 1000)} {int(height * 1000)} ) ;", "COMPONENTS 5 ;"]
    lines += [f"    - {name} lcr_tile + FIXED ( {int(x * 1000)} {int(y * 1000)} ) {orient} ;" for name, x, y, orient in places]
    lines += [f"    - u_sram memory_a + FIXED ( {int((x1 + tile_width + 30) * 1000)} {int(y0 * 1000)} ) N ;",
              "END COMPONENTS", "END DESIGN"]
    return "\n".join(lines) + "\n"


def run(tmp_path, tile_text, top_text):
    (tmp_path / "cells.lef").write_text(LEF)
    (tmp_path / "tile.def").write_text(tile_text)
    (tmp_path / "top.def").write_text(top_text)
    return subprocess.run([sys.executable, str(SCRIPT), "--tile", str(tmp_path / "tile.def"),
                           "--top", str(tmp_path / "top.def"), "--lef", str(tmp_path / "cells.lef")],
                          capture_output=True, text=True)


def test_good_outline(tmp_path):
    result = run(tmp_path, tile_def(), top_def())
    assert result.returncode == 0, result.stdout
    assert "OUTLINE PASS" in result.stdout
    assert "spine 20.00 um" in result.stdout


def test_wide_channel(tmp_path):
    result = run(tmp_path, tile_def(), top_def(channel=60.0, width=1100.0))
    assert result.returncode == 1
    assert "FAIL channel 60.00 um, u_tile0 to u_tile1" in result.stdout


def test_square_tile(tmp_path):
    result = run(tmp_path, tile_def(width=300.0, height=200.0), top_def(tile=(300.0, 200.0), width=900.0, height=460.0))
    assert result.returncode == 1
    assert "FAIL tile die 300.00 x 200.00 um" in result.stdout


def test_crowded_tile(tmp_path):
    result = run(tmp_path, tile_def(cells=3000), top_def())
    assert result.returncode == 1
    assert "FAIL tile utilization" in result.stdout


def test_tall_top(tmp_path):
    result = run(tmp_path, tile_def(), top_def(height=900.0))
    assert result.returncode == 1
    assert "FAIL top die 1000.00 x 900.00 um" in result.stdout


def test_unknown_cell(tmp_path):
    result = run(tmp_path, tile_def().replace("cell_a", "cell_b"), top_def())
    assert result.returncode == 1
    assert "no LEF gives the size of cell_b" in result.stdout


def test_missing_def(tmp_path):
    (tmp_path / "cells.lef").write_text(LEF)
    result = subprocess.run([sys.executable, str(SCRIPT), "--tile", str(tmp_path / "none.def"),
                             "--top", str(tmp_path / "none.def"), "--lef", str(tmp_path / "cells.lef")],
                            capture_output=True, text=True)
    assert result.returncode == 1
    assert "cannot read" in result.stdout


def test_unreadable_row(tmp_path):
    result = run(tmp_path, tile_def().replace("DO ", "DO x", 1), top_def())
    assert result.returncode == 1
    assert "cannot read ROW" in result.stdout
