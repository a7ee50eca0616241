import subprocess
import sys
from pathlib import Path

from test_spare_map import DEF

SCRIPTS = Path(__file__).resolve().parents[2] / "scripts"

STIL = """STIL 1.0;

ScanStructures {
  ScanChain "chain_0" {
    ScanLength 3;
    ScanIn "scan_in[0]";
    ScanOut "scan_out[0]";
    ScanInversion 1;
    ScanEnable "scan_en";
    ScanMasterClock "clk";
    ScanCells
      "spare_west_sdfrbpq_0"
      "u_core.q_reg[0]$_DFF_PN0_"
      !"spare_east_sdfrbpq_0"
    ;
  }
}
"""


def make_map(tmp_path):
    (tmp_path / "block.def").write_text(DEF)
    subprocess.run([sys.executable, str(SCRIPTS / "spare_map.py"), str(tmp_path / "block.def"), "-o",
                    str(tmp_path / "spares.csv")], capture_output=True, text=True, check=True)
    return (tmp_path / "spares.csv").read_text()


def run(tmp_path, def_text=DEF, map_text=None, stil_text=STIL):
    written = make_map(tmp_path)
    (tmp_path / "block.def").write_text(def_text)
    (tmp_path / "spares.csv").write_text(written if map_text is None else map_text)
    (tmp_path / "block.stil").write_text(stil_text)
    return subprocess.run([sys.executable, str(SCRIPTS / "check_spare_map.py"), "--def", str(tmp_path / "block.def"),
                           "--map", str(tmp_path / "spares.csv"), "--scan", str(tmp_path / "block.stil")],
                          capture_output=True, text=True)


def test_make_map(tmp_path):
    result = run(tmp_path)
    assert result.returncode == 0, result.stdout
    assert "12 spare cells in the DEF, 12 rows in the map" in result.stdout
    assert "  sdfrbpq      2\n  nand2        2\n  nor2         1\n" in result.stdout
    assert "  tie          3\n" in result.stdout
    assert "SPARE CHECK PASS: 12 spares, chains against the scan description" in result.stdout


def test_spare_moved(tmp_path):
    result = run(tmp_path, def_text=DEF.replace("FIXED ( 34560 41580 ) FS", "FIXED ( 35040 41580 ) FS"))
    assert result.returncode == 1
    assert "SPARE CHECK FAIL: spare_west_inv_0: at (35.040, 41.580) in the DEF, (34.560, 41.580) in the map" in result.stdout
    assert "SPARE CHECK FAIL: the map was written from another DEF" in result.stdout


def test_spare_moved_in_the_map(tmp_path):
    damaged = make_map(tmp_path).replace("spare_west_inv_0,sg13g2_inv_2,west,inv,34.560,", "spare_west_inv_0,sg13g2_inv_2,west,inv,34.080,")
    result = run(tmp_path, map_text=damaged)
    assert result.returncode == 1
    assert "SPARE CHECK FAIL: spare_west_inv_0: at (34.560, 41.580) in the DEF, (34.080, 41.580) in the map" in result.stdout
    assert "another DEF" not in result.stdout


def test_turned_spare(tmp_path):
    result = run(tmp_path, def_text=DEF.replace("FIXED ( 30720 41580 ) FS", "FIXED ( 30720 41580 ) N"))
    assert result.returncode == 1
    assert "SPARE CHECK FAIL: spare_west_nand2_0: FIXED N in the DEF, FIXED FS in the map" in result.stdout


def test_other_cell(tmp_path):
    result = run(tmp_path, def_text=DEF.replace("spare_west_inv_0 sg13g2_inv_2", "spare_west_inv_0 sg13g2_inv_1"))
    assert result.returncode == 1
    assert "SPARE CHECK FAIL: spare_west_inv_0: sg13g2_inv_1 in the DEF, sg13g2_inv_2 in the map" in result.stdout


def test_tie_changed(tmp_path):
    damaged = DEF.replace("( spare_west_tie_1 L_LO ) ( spare_west_sdfrbpq_0 D )", "( spare_west_tie_1 L_LO )")
    damaged = damaged.replace("( spare_west_mux2_0 S ) +", "( spare_west_mux2_0 S ) ( spare_west_sdfrbpq_0 D ) +")
    result = run(tmp_path, def_text=damaged)
    assert result.returncode == 1
    assert ("SPARE CHECK FAIL: spare_west_sdfrbpq_0: inputs 'CLK=clk D=spare_west_tie_0 RESET_B=rst_n SCE=scan_en' in the DEF, "
            "'D=spare_west_tie_1 CLK=clk RESET_B=rst_n SCE=scan_en' in the map") in result.stdout


def test_row_missing(tmp_path):
    lines = [line for line in make_map(tmp_path).splitlines(keepends=True) if not line.startswith("spare_west_diode_0,")]
    result = run(tmp_path, map_text="".join(lines))
    assert result.returncode == 1
    assert "SPARE CHECK FAIL: spare_west_diode_0 is in the DEF and not in the map" in result.stdout
    assert "11 rows in the map" in result.stdout


def test_row_without_component(tmp_path):
    damaged = make_map(tmp_path) + "spare_west_nand2_2,sg13g2_nand2_1,west,nand2,38.400,41.580,FS,FIXED,,,\n"
    result = run(tmp_path, map_text=damaged)
    assert result.returncode == 1
    assert "SPARE CHECK FAIL: map row spare_west_nand2_2 has no component in the DEF" in result.stdout


def test_chain_position(tmp_path):
    damaged = STIL.replace('      "spare_west_sdfrbpq_0"\n      "u_core.q_reg[0]$_DFF_PN0_"\n',
                           '      "u_core.q_reg[0]$_DFF_PN0_"\n      "spare_west_sdfrbpq_0"\n')
    result = run(tmp_path, stil_text=damaged)
    assert result.returncode == 1
    assert ("SPARE CHECK FAIL: spare_west_sdfrbpq_0: chain scan_in[0]/1 in the map, scan_in[0]/2 in the scan description"
            in result.stdout)


def test_header_missing(tmp_path):
    result = run(tmp_path, map_text=make_map(tmp_path).split("\n", 1)[1])
    assert result.returncode == 1
    assert "SPARE CHECK FAIL:" in result.stdout and "no header line naming its generator" in result.stdout


def test_short_row(tmp_path):
    damaged = make_map(tmp_path).replace("spare_west_diode_0,sg13g2_antennanp,west,diode,41.280,41.580,FS,FIXED,,,",
                                         "spare_west_diode_0,sg13g2_antennanp,west,diode,41.280,41.580,FS,FIXED")
    result = run(tmp_path, map_text=damaged)
    assert result.returncode == 1
    assert "11 fields expected" in result.stdout


# A database in which a change has taken three west spares: the map holds the free ones and the list
# of used spares the rest, both written from that DEF.
def run_taken(tmp_path, used_text=None, def_text=None):
    from test_spare_map import taken
    changed = taken()
    (tmp_path / "block.def").write_text(changed)
    subprocess.run([sys.executable, str(SCRIPTS / "spare_map.py"), str(tmp_path / "block.def"), "-o",
                    str(tmp_path / "spares.csv"), "--used", str(tmp_path / "used.csv")],
                   capture_output=True, text=True, check=True)
    if used_text is not None:
        (tmp_path / "used.csv").write_text(used_text(( tmp_path / "used.csv").read_text()))
    if def_text is not None:
        (tmp_path / "block.def").write_text(def_text(changed))
    (tmp_path / "block.stil").write_text(STIL)
    return subprocess.run([sys.executable, str(SCRIPTS / "check_spare_map.py"), "--def", str(tmp_path / "block.def"),
                           "--map", str(tmp_path / "spares.csv"), "--used", str(tmp_path / "used.csv"),
                           "--scan", str(tmp_path / "block.stil")], capture_output=True, text=True)


def test_taken_spares(tmp_path):
    result = run_taken(tmp_path)
    assert result.returncode == 0, result.stdout
    assert "12 spare cells in the DEF, 9 rows in the map, 3 in the list of used spares" in result.stdout
    assert "SPARE CHECK PASS: 9 spares and 3 used, chains against the scan description" in result.stdout


def test_taken_spares_without_the_list(tmp_path):
    run_taken(tmp_path)
    result = subprocess.run([sys.executable, str(SCRIPTS / "check_spare_map.py"), "--def", str(tmp_path / "block.def"),
                             "--map", str(tmp_path / "spares.csv")], capture_output=True, text=True)
    assert result.returncode == 1
    assert "SPARE CHECK FAIL: spare_west_nand2_0 is in the DEF and not in the map" in result.stdout


def test_taken_spare_on_another_net(tmp_path):
    result = run_taken(tmp_path, def_text=lambda text: text.replace("( u_core._12_ B ) ( spare_west_nand2_0 B )",
                                                                    "( u_core._12_ B )").replace(
        "( spare_west_nand2_0 Y ) ( spare_west_inv_0 A )", "( spare_west_nand2_0 Y ) ( spare_west_nand2_0 B ) ( spare_west_inv_0 A )"))
    assert result.returncode == 1
    assert ("SPARE CHECK FAIL: spare_west_nand2_0: pins 'A=u_core.q B=eco_n1 Y=eco_n1' in the DEF, "
            "'A=u_core.q B=data_in Y=eco_n1' in the list of used spares") in result.stdout


def test_spare_in_both_lists(tmp_path):
    result = run_taken(tmp_path, used_text=lambda text: text + "spare_west_nand2_1,sg13g2_nand2_1,west,nand2,32.640,"
                       "41.580,FS,FIXED,A=spare_west_tie_0 B=spare_west_tie_0,,\n")
    assert result.returncode == 1
    assert "SPARE CHECK FAIL: spare_west_nand2_1 is in the map and in the list of used spares" in result.stdout
