import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[2] / "scripts" / "check_views.py"

DEF = """VERSION 5.8 ;
DESIGN block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 100000 ) ;
PINS 6 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal2 ( -90000 -5000 ) ( 90000 5000 )
        + FIXED ( 100000 20000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal2 ( -90000 -5000 ) ( 90000 5000 )
        + FIXED ( 100000 70000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 50000 ) N ;
    - data[0] + NET data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 40000 ) N ;
    - data[1] + NET data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 30000 ) N ;
    - ready + NET ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 50000 99640 ) N ;
END PINS
END DESIGN
"""


def lef_pin(name, direction, use, layer, rect):
    return (f"  PIN {name}\n    DIRECTION {direction} ;\n    USE {use} ;\n    PORT\n      LAYER {layer} ;\n"
            f"        RECT  {rect} ;\n    END\n  END {name}\n")


LEF = ("VERSION 5.8 ;\nMACRO block\n  FOREIGN block 0 0 ;\n  CLASS BLOCK ;\n  SIZE 200 BY 100 ;\n"
       + lef_pin("clk", "INPUT", "CLOCK", "Metal3", "0 49.9 0.72 50.1")
       + lef_pin("data[0]", "INPUT", "SIGNAL", "Metal3", "0 39.9 0.72 40.1")
       + lef_pin("data[1]", "INPUT", "SIGNAL", "Metal3", "0 29.9 0.72 30.1")
       + lef_pin("ready", "OUTPUT", "SIGNAL", "Metal2", "49.9 99.28 50.1 100")
       + lef_pin("VDD", "INOUT", "POWER", "TopMetal2", "10 15 190 25")
       + lef_pin("VSS", "INOUT", "GROUND", "TopMetal2", "10 65 190 75")
       + "  OBS\n    LAYER Metal1 ;\n      RECT 0 0 200 100 ;\n  END\nEND block\nEND LIBRARY\n")

LIB = """library (block_slow) {
  time_unit : "1ns";
  type ("data") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  cell ("block") {
    area : 20000.0;
    pg_pin("VDD") {
      pg_type : primary_power;
      voltage_name : "VDD";
    }
    pg_pin("VSS") {
      pg_type : primary_ground;
      voltage_name : "VSS";
    }
    pin("clk") {
      direction : input;
      clock : true;
    }
    pin("ready") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(scalar) {
          values("0.5");
        }
      }
    }
    bus("data") {
      bus_type : data;
      direction : input;
    pin("data[1]") {
      direction : input;
    }
    pin("data[0]") {
      direction : input;
    }
    }
  }
}
"""


def run(tmp_path, def_text=DEF, lef_text=LEF, lib_text=LIB):
    (tmp_path / "block.def").write_text(def_text)
    (tmp_path / "block.lef").write_text(lef_text)
    (tmp_path / "block.lib").write_text(lib_text)
    return subprocess.run([sys.executable, str(SCRIPT), "--def", str(tmp_path / "block.def"),
                           "--lef", str(tmp_path / "block.lef"), "--lib", str(tmp_path / "block.lib")],
                          capture_output=True, text=True)


def test_good_views(tmp_path):
    result = run(tmp_path)
    assert result.returncode == 0, result.stdout
    assert "VIEWS PASS" in result.stdout


def test_missing_pin_in_abstract(tmp_path):
    damaged = LEF.replace(lef_pin("ready", "OUTPUT", "SIGNAL", "Metal2", "49.9 99.28 50.1 100"), "")
    result = run(tmp_path, lef_text=damaged)
    assert result.returncode == 1
    assert "FAIL LEF pin names: 1 missing, first ready" in result.stdout


def test_wrong_direction_in_timing_view(tmp_path):
    damaged = LIB.replace('pin("ready") {\n      direction : output;', 'pin("ready") {\n      direction : input;')
    result = run(tmp_path, lib_text=damaged)
    assert result.returncode == 1
    assert "FAIL block.lib pin directions: ready" in result.stdout


def test_narrow_bus_in_timing_view(tmp_path):
    damaged = LIB.replace("bit_width : 2;\n    bit_from : 1;", "bit_width : 1;\n    bit_from : 0;")
    result = run(tmp_path, lib_text=damaged)
    assert result.returncode == 1
    assert "FAIL block.lib bus widths: data" in result.stdout


def test_wrong_outline(tmp_path):
    result = run(tmp_path, lef_text=LEF.replace("SIZE 200 BY 100", "SIZE 200 BY 120"))
    assert result.returncode == 1
    assert "FAIL outline" in result.stdout


def test_moved_pin(tmp_path):
    result = run(tmp_path, lef_text=LEF.replace("0 39.9 0.72 40.1", "0 35.9 0.72 36.1"))
    assert result.returncode == 1
    assert "FAIL LEF pin shapes: 1 differ, first data[0]" in result.stdout


def test_area_of_the_cells(tmp_path):
    result = run(tmp_path, lib_text=LIB.replace("area : 20000.0;", "area : 18500.0;"))
    assert result.returncode == 1
    assert "FAIL block.lib area: Liberty 18500.000 um2, outline 20000.000 um2" in result.stdout


def test_clock_not_marked(tmp_path):
    result = run(tmp_path, lib_text=LIB.replace("clock : true;", ""))
    assert result.returncode == 1
    assert "FAIL block.lib clock pins" in result.stdout


def test_missing_view(tmp_path):
    (tmp_path / "block.def").write_text(DEF)
    (tmp_path / "block.lef").write_text(LEF)
    result = subprocess.run([sys.executable, str(SCRIPT), "--def", str(tmp_path / "block.def"),
                             "--lef", str(tmp_path / "block.lef"), "--lib", str(tmp_path / "none.lib")],
                            capture_output=True, text=True)
    assert result.returncode == 1
    assert "VIEWS FAIL: cannot read" in result.stdout


def test_unreadable_lef_line(tmp_path):
    result = run(tmp_path, lef_text=LEF.replace("RECT  0 29.9 0.72 30.1 ;", "POLYGON 0 29.9 0.72 30.1 ;"))
    assert result.returncode == 1
    assert "cannot read 'POLYGON" in result.stdout


def write_gds(path, stray=None, drop=None):
    import klayout.db as db
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("block")
    shapes = [(30, 0, (0, 49.9, 0.72, 50.1)), (30, 0, (0, 39.9, 0.72, 40.1)), (30, 0, (0, 29.9, 0.72, 30.1)),
              (30, 0, (0.5, 29.9, 20.0, 30.1)), (10, 0, (49.9, 99.28, 50.1, 100)),
              (134, 0, (10, 15, 190, 25)), (134, 0, (10, 65, 190, 75))]
    if stray:
        shapes.append(stray)
    for number, purpose, rect in shapes:
        if (number, purpose, rect) == drop:
            continue
        cell.shapes(layout.layer(number, purpose)).insert(db.Box(*(round(value * 1000) for value in rect)))
    layout.write(str(path))


def run_gds(tmp_path, **damage):
    (tmp_path / "block.def").write_text(DEF)
    (tmp_path / "block.lef").write_text(LEF)
    (tmp_path / "block.lib").write_text(LIB)
    write_gds(tmp_path / "block.gds", **damage)
    return subprocess.run([sys.executable, str(SCRIPT), "--def", str(tmp_path / "block.def"),
                           "--lef", str(tmp_path / "block.lef"), "--lib", str(tmp_path / "block.lib"),
                           "--gds", str(tmp_path / "block.gds")], capture_output=True, text=True)


def test_good_layout(tmp_path):
    result = run_gds(tmp_path)
    assert result.returncode == 0, result.stdout
    assert "pass GDS metal where the LEF leaves the layers open" in result.stdout


def test_fill_where_the_abstract_is_open(tmp_path):
    result = run_gds(tmp_path, stray=(30, 22, (100.0, 40.0, 105.0, 45.0)))
    assert result.returncode == 1
    assert "FAIL GDS metal where the LEF leaves the layers open: 1 shapes, first Metal3 at (102.50, 42.50)" in result.stdout


def test_pin_not_drawn(tmp_path):
    result = run_gds(tmp_path, drop=(10, 0, (49.9, 99.28, 50.1, 100)))
    assert result.returncode == 1
    assert "FAIL GDS pins under the LEF pins: pin shapes not drawn on Metal2" in result.stdout
