import csv
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[2] / "scripts" / "spare_map.py"

# Two clusters around one chain: scan_in[0], an input buffer, the west spare flop, a core flop, an
# inverter, the east spare flop, an output buffer, scan_out[0].
DEF = """VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 100000 ) ;
ROW ROW_0 CoreSite 1920 3780 N DO 400 BY 1 STEP 480 0 ;
COMPONENTS 17 ;
    - input1 sg13g2_buf_2 + SOURCE TIMING + PLACED ( 1920 3780 ) N ;
    - output2 sg13g2_buf_2 + SOURCE TIMING + PLACED ( 190080 3780 ) N ;
    - scan_inv0 sg13g2_inv_1 + PLACED ( 120000 45360 ) N ;
    - u_core.q_reg\\[0\\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 96000 45360 ) N ;
    - u_core._12_ sg13g2_nand2_1 + PLACED ( 100800 45360 ) N ;
    - spare_west_sdfrbpq_0 sg13g2_sdfrbpq_1 + FIXED ( 20160 41580 ) FS ;
    - spare_west_nand2_0 sg13g2_nand2_1 + FIXED ( 30720 41580 ) FS ;
    - spare_west_nand2_1 sg13g2_nand2_1 + FIXED ( 32640 41580 ) FS ;
    - spare_west_inv_0 sg13g2_inv_2 + FIXED ( 34560 41580 ) FS ;
    - spare_west_mux2_0 sg13g2_mux2_1 + FIXED ( 36480 41580 ) FS ;
    - spare_west_diode_0 sg13g2_antennanp + FIXED ( 41280 41580 ) FS ;
    - spare_west_tie_0 sg13g2_tielo + FIXED ( 42720 41580 ) FS ;
    - spare_west_tie_1 sg13g2_tielo + FIXED ( 44640 41580 ) FS ;
    - spare_east_sdfrbpq_0 sg13g2_sdfrbpq_1 + FIXED ( 150240 45360 ) N + REGION east ;
    - spare_east_nor2_0 sg13g2_nor2_1 + FIXED ( 160800 45360 ) N + REGION east ;
    - spare_east_dlygate_0 sg13g2_dlygate4sd3_1 + FIXED ( 162720 45360 ) N + REGION east ;
    - spare_east_tie_0 sg13g2_tielo + FIXED ( 167520 45360 ) N + REGION east ;
END COMPONENTS
PINS 7 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 50000 ) N ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 40000 ) N ;
    - data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 199640 40000 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 30000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 50000 360 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 60000 360 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 70000 360 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal1 310 + SHAPE FOLLOWPIN ( 1920 7560 ) ( 193920 * ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED Metal1 310 + SHAPE FOLLOWPIN ( 1920 3780 ) ( 193920 * ) ;
END SPECIALNETS
NETS 15 ;
    - clk ( PIN clk ) ( u_core.q_reg\\[0\\]$_DFF_PN0_ CLK ) ( spare_west_sdfrbpq_0 CLK ) ( spare_east_sdfrbpq_0 CLK ) + USE CLOCK
      + ROUTED Metal2 ( 20400 42000 ) ( * 50000 )
      NEW Metal2 ( 20400 50000 ) ( 150400 * ) Via1_XY ;
    - data_in ( PIN data_in ) ( u_core._12_ B ) + USE SIGNAL ;
    - data_out ( u_core._12_ Y ) ( u_core.q_reg\\[0\\]$_DFF_PN0_ D ) ( PIN data_out ) + USE SIGNAL ;
    - net1 ( input1 X ) ( spare_west_sdfrbpq_0 SCD ) + USE SIGNAL ;
    - net2 ( spare_west_sdfrbpq_0 Q ) ( u_core.q_reg\\[0\\]$_DFF_PN0_ SCD ) + USE SIGNAL ;
    - net3 ( scan_inv0 Y ) ( spare_east_sdfrbpq_0 SCD ) + USE SIGNAL ;
    - net4 ( spare_east_sdfrbpq_0 Q ) ( output2 A ) + USE SIGNAL ;
    - rst_n ( PIN rst_n ) ( u_core.q_reg\\[0\\]$_DFF_PN0_ RESET_B ) ( spare_west_sdfrbpq_0 RESET_B ) ( spare_east_sdfrbpq_0 RESET_B ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_core.q_reg\\[0\\]$_DFF_PN0_ SCE ) ( spare_west_sdfrbpq_0 SCE ) ( spare_east_sdfrbpq_0 SCE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( input1 A ) + USE SIGNAL ;
    - scan_out[0] ( output2 X ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - spare_east_tie_0 ( spare_east_tie_0 L_LO ) ( spare_east_sdfrbpq_0 D ) ( spare_east_nor2_0 A ) ( spare_east_nor2_0 B ) ( spare_east_dlygate_0 A ) + USE SIGNAL ;
    - spare_west_tie_0 ( spare_west_tie_0 L_LO ) ( spare_west_nand2_0 A ) ( spare_west_nand2_0 B ) ( spare_west_nand2_1 A ) ( spare_west_nand2_1 B ) ( spare_west_inv_0 A ) ( spare_west_mux2_0 A0 )
      ( spare_west_mux2_0 A1 ) ( spare_west_mux2_0 S ) + USE SIGNAL
      + ROUTED Metal1 ( 31000 43000 ) ( 43000 * )
      NEW Metal2 ( 43000 43000 ) ( * 44000 ) Via1_XY ;
    - spare_west_tie_1 ( spare_west_tie_1 L_LO ) ( spare_west_sdfrbpq_0 D ) + USE SIGNAL ;
    - u_core.q ( u_core.q_reg\\[0\\]$_DFF_PN0_ Q ) ( u_core._12_ A ) ( scan_inv0 A ) + USE SIGNAL ;
END NETS
END DESIGN
"""


def run(tmp_path, def_text=DEF):
    (tmp_path / "block.def").write_text(def_text)
    result = subprocess.run([sys.executable, str(SCRIPT), str(tmp_path / "block.def"), "-o", str(tmp_path / "spares.csv")],
                            capture_output=True, text=True)
    return result


def rows(tmp_path):
    lines = (tmp_path / "spares.csv").read_text().splitlines()
    return lines[0], {row["instance"]: row for row in csv.DictReader(lines[1:])}


def test_good_map(tmp_path):
    result = run(tmp_path)
    assert result.returncode == 0, result.stdout
    header, found = rows(tmp_path)
    assert header.startswith("# Spare cells of block. Generated by scripts/spare_map.py from ")
    assert len(found) == 12
    assert found["spare_west_mux2_0"] == {
        "instance": "spare_west_mux2_0", "cell": "sg13g2_mux2_1", "cluster": "west", "kind": "mux2", "x_um": "36.480",
        "y_um": "41.580", "orientation": "FS", "status": "FIXED",
        "inputs": "A0=spare_west_tie_0 A1=spare_west_tie_0 S=spare_west_tie_0", "chain": "", "chain_position": ""}
    assert found["spare_west_sdfrbpq_0"]["inputs"] == "D=spare_west_tie_1 CLK=clk RESET_B=rst_n SCE=scan_en"
    assert (found["spare_west_sdfrbpq_0"]["chain"], found["spare_west_sdfrbpq_0"]["chain_position"]) == ("scan_in[0]", "1")
    assert (found["spare_east_sdfrbpq_0"]["chain"], found["spare_east_sdfrbpq_0"]["chain_position"]) == ("scan_in[0]", "3")
    assert found["spare_west_diode_0"]["inputs"] == ""
    assert list(found)[:3] == ["spare_east_sdfrbpq_0", "spare_east_nor2_0", "spare_east_dlygate_0"]
    assert "chain scan_in[0]: 3 flops, spares spare_west_sdfrbpq_0 at 1, spare_east_sdfrbpq_0 at 3" in result.stdout


def test_input_on_a_logic_net(tmp_path):
    damaged = DEF.replace(" ( spare_east_nor2_0 B )", "").replace("( scan_inv0 A ) +", "( scan_inv0 A ) ( spare_east_nor2_0 B ) +")
    result = run(tmp_path, damaged)
    assert result.returncode == 1
    assert ("SPARE MAP FAIL: spare_east_nor2_0 B is on net u_core.q, driven by u_core.q_reg[0]$_DFF_PN0_ Q, "
            "not by a tie of cluster east") in result.stdout
    assert not (tmp_path / "spares.csv").exists()


def test_tie_with_nine_loads(tmp_path):
    damaged = DEF.replace("( spare_west_tie_1 L_LO ) ( spare_west_sdfrbpq_0 D )", "( spare_west_tie_1 L_LO )")
    damaged = damaged.replace("( spare_west_mux2_0 S ) +", "( spare_west_mux2_0 S ) ( spare_west_sdfrbpq_0 D ) +")
    result = run(tmp_path, damaged)
    assert result.returncode == 1
    assert "SPARE MAP FAIL: spare_west_tie_0 drives 9 inputs, more than 8" in result.stdout


def test_flop_on_no_chain(tmp_path):
    damaged = DEF.replace("( scan_inv0 Y ) ( spare_east_sdfrbpq_0 SCD )", "( scan_inv0 Y ) ( output2 A )")
    damaged = damaged.replace("    - net4 ( spare_east_sdfrbpq_0 Q ) ( output2 A ) + USE SIGNAL ;\n", "")
    damaged = damaged.replace("NETS 15 ;", "NETS 14 ;")
    result = run(tmp_path, damaged)
    assert result.returncode == 1
    assert "SPARE MAP FAIL: spare_east_sdfrbpq_0 is on no scan chain" in result.stdout
    assert "spare_west_sdfrbpq_0" not in result.stdout


def test_chain_cut_at_a_gate(tmp_path):
    result = run(tmp_path, DEF.replace("- input1 sg13g2_buf_2", "- input1 sg13g2_and2_1"))
    assert result.returncode == 1
    assert "chain scan_in[0]: not traced in this DEF (reaches input1 (sg13g2_and2_1) X)" in result.stdout
    assert "SPARE MAP FAIL: spare_west_sdfrbpq_0 is on no scan chain" in result.stdout


def test_unparsable_name(tmp_path):
    result = run(tmp_path, DEF.replace("spare_east_nor2_0", "spare_east_nor2_a"))
    assert result.returncode == 1
    assert "SPARE MAP FAIL: spare name spare_east_nor2_a does not parse" in result.stdout


def test_unknown_kind(tmp_path):
    result = run(tmp_path, DEF.replace("spare_east_nor2_0", "spare_east_nor3_0"))
    assert result.returncode == 1
    assert "SPARE MAP FAIL: spare name spare_east_nor3_0 does not parse" in result.stdout


def test_spare_not_held(tmp_path):
    result = run(tmp_path, DEF.replace("spare_west_inv_0 sg13g2_inv_2 + FIXED", "spare_west_inv_0 sg13g2_inv_2 + PLACED"))
    assert result.returncode == 1
    assert "SPARE MAP FAIL: spare_west_inv_0 is PLACED, not FIRM (FIXED in the DEF)" in result.stdout


def test_unconnected_input(tmp_path):
    result = run(tmp_path, DEF.replace(" ( spare_east_dlygate_0 A )", ""))
    assert result.returncode == 1
    assert "SPARE MAP FAIL: spare_east_dlygate_0 A is unconnected" in result.stdout


def test_tie_of_another_cluster(tmp_path):
    damaged = DEF.replace(" ( spare_east_nor2_0 B )", "").replace("( spare_west_mux2_0 S ) +", "( spare_west_mux2_0 S ) ( spare_east_nor2_0 B ) +")
    result = run(tmp_path, damaged)
    assert result.returncode == 1
    assert "SPARE MAP FAIL: spare_west_tie_0 drives spare_east_nor2_0 B, outside the spares of cluster west" in result.stdout
    assert "spare_east_nor2_0 B is on net spare_west_tie_0, driven by spare_west_tie_0 L_LO, not by a tie of cluster east" in result.stdout


def test_wrong_master(tmp_path):
    result = run(tmp_path, DEF.replace("spare_west_inv_0 sg13g2_inv_2", "spare_west_inv_0 sg13g2_buf_2"))
    assert result.returncode == 1
    assert "SPARE MAP FAIL: spare_west_inv_0 is a sg13g2_buf_2, which is no inv" in result.stdout


def test_used_output(tmp_path):
    result = run(tmp_path, DEF.replace("( u_core._12_ Y ) ( u_core.q_reg\\[0\\]$_DFF_PN0_ D )", "( spare_west_inv_0 Y ) ( u_core.q_reg\\[0\\]$_DFF_PN0_ D )"))
    assert result.returncode == 1
    assert "SPARE MAP FAIL: spare_west_inv_0 Y drives net data_out, where a spare output stays open" in result.stdout


def test_connected_diode(tmp_path):
    result = run(tmp_path, DEF.replace("( u_core._12_ B )", "( u_core._12_ B ) ( spare_west_diode_0 A )"))
    assert result.returncode == 1
    assert "SPARE MAP FAIL: spare_west_diode_0 has A connected, where the pin stays open" in result.stdout


def test_flop_output_beside_the_chain(tmp_path):
    result = run(tmp_path, DEF.replace("( spare_east_sdfrbpq_0 Q ) ( output2 A )", "( spare_east_sdfrbpq_0 Q ) ( output2 A ) ( u_core._12_ B )")
                 .replace("( PIN data_in ) ( u_core._12_ B )", "( PIN data_in )"))
    assert result.returncode == 1
    assert "SPARE MAP FAIL: spare_east_sdfrbpq_0 Q drives u_core._12_ B beside its chain" in result.stdout


def test_no_spares(tmp_path):
    result = run(tmp_path, DEF.replace("spare_", "extra_"))
    assert result.returncode == 1
    assert "SPARE MAP FAIL: no spare cell in the design" in result.stdout


def test_unreadable_component(tmp_path):
    result = run(tmp_path, DEF.replace("+ FIXED ( 34560 41580 ) FS", "+ FIXED ( 34560 ) FS"))
    assert result.returncode == 1
    assert "line 17: cannot read the place of '- spare_west_inv_0" in result.stdout


def test_unreadable_connection(tmp_path):
    result = run(tmp_path, DEF.replace("( spare_west_mux2_0 A1 )", "( spare_west_mux2_0 A1 + SYNTHESIZED )"))
    assert result.returncode == 1
    assert "cannot read the connections of net spare_west_tie_0" in result.stdout


def test_count_mismatch(tmp_path):
    result = run(tmp_path, DEF.replace("COMPONENTS 17 ;", "COMPONENTS 18 ;"))
    assert result.returncode == 1
    assert "COMPONENTS announces 18 and holds 17" in result.stdout


def test_missing_def(tmp_path):
    result = subprocess.run([sys.executable, str(SCRIPT), str(tmp_path / "none.def"), "-o", str(tmp_path / "spares.csv")],
                            capture_output=True, text=True)
    assert result.returncode == 1
    assert "SPARE MAP FAIL: cannot read" in result.stdout


# A change has taken three west spares: the NAND reads the core flop and data_in, drives the inverter,
# and the inverter's output is joined by the diode.
def taken(def_text=DEF):
    changed = def_text.replace("( spare_west_tie_0 L_LO ) ( spare_west_nand2_0 A ) ( spare_west_nand2_0 B ) ",
                               "( spare_west_tie_0 L_LO ) ")
    changed = changed.replace("( spare_west_inv_0 A ) ( spare_west_mux2_0 A0 )", "( spare_west_mux2_0 A0 )")
    changed = changed.replace("( scan_inv0 A ) + USE SIGNAL", "( scan_inv0 A ) ( spare_west_nand2_0 A ) + USE SIGNAL")
    changed = changed.replace("( u_core._12_ B ) + USE", "( u_core._12_ B ) ( spare_west_nand2_0 B ) + USE")
    changed = changed.replace("END NETS", "    - eco_n1 ( spare_west_nand2_0 Y ) ( spare_west_inv_0 A ) + USE SIGNAL ;\n"
                                          "    - eco_n2 ( spare_west_inv_0 Y ) ( spare_west_diode_0 A ) + USE SIGNAL ;\nEND NETS")
    return changed.replace("NETS 15 ;", "NETS 17 ;")


def run_used(tmp_path, def_text):
    (tmp_path / "block.def").write_text(def_text)
    return subprocess.run([sys.executable, str(SCRIPT), str(tmp_path / "block.def"), "-o", str(tmp_path / "spares.csv"),
                           "--used", str(tmp_path / "used.csv")], capture_output=True, text=True)


def test_taken_spares_fail_without_a_list(tmp_path):
    result = run(tmp_path, taken())
    assert result.returncode == 1
    assert ("SPARE MAP FAIL: spare_west_nand2_0 A is on net u_core.q, driven by u_core.q_reg[0]$_DFF_PN0_ Q, "
            "not by a tie of cluster west") in result.stdout
    assert "SPARE MAP FAIL: spare_west_diode_0 has A connected, where the pin stays open" in result.stdout


def test_taken_spares_listed_apart(tmp_path):
    result = run_used(tmp_path, taken())
    assert result.returncode == 0, result.stdout
    header, found = rows(tmp_path)
    assert len(found) == 9 and "spare_west_nand2_0" not in found and "spare_west_nand2_1" in found
    lines = (tmp_path / "used.csv").read_text().splitlines()
    assert lines[0].startswith("# Spare cells taken by a change of block. Generated by scripts/spare_map.py from ")
    used = {row["instance"]: row for row in csv.DictReader(lines[1:])}
    assert list(used) == ["spare_west_nand2_0", "spare_west_inv_0", "spare_west_diode_0"]
    assert used["spare_west_nand2_0"]["pins"] == "A=u_core.q B=data_in Y=eco_n1"
    assert used["spare_west_diode_0"]["pins"] == "A=eco_n2"
    assert "block: 9 spare cells in 2 clusters, and 3 taken by a change" in result.stdout


def test_taken_tie_still_fails(tmp_path):
    damaged = taken().replace("( PIN data_in ) ( u_core._12_ B ) ", "( PIN data_in ) ")
    damaged = damaged.replace("( spare_west_tie_1 L_LO ) ( spare_west_sdfrbpq_0 D )",
                              "( spare_west_tie_1 L_LO ) ( spare_west_sdfrbpq_0 D ) ( u_core._12_ B )")
    result = run_used(tmp_path, damaged)
    assert result.returncode == 1
    assert ("SPARE MAP FAIL: spare_west_tie_1 drives u_core._12_ B, outside the spares of cluster west"
            in result.stdout)
    assert not (tmp_path / "used.csv").exists()
