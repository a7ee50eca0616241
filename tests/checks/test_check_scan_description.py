import subprocess
import sys
from pathlib import Path

from test_check_scan_chains import LIBERTY, netlist

SCRIPT = Path(__file__).resolve().parents[2] / "scripts" / "check_scan_description.py"


def description(lengths=(6, 5), inverted_cell=("c0_q[3]$_DFF_",), inversion=(1, 0)):
    lines = ["STIL 1.0;", "", "ScanStructures {"]
    for chain, length in enumerate(lengths):
        lines += [f'  ScanChain "chain_{chain}" {{', f"    ScanLength {length};", f'    ScanIn "scan_in[{chain}]";',
                  f'    ScanOut "scan_out[{chain}]";', f"    ScanInversion {inversion[chain]};",
                  '    ScanEnable "scan_en";', '    ScanMasterClock "core_clk";', "    ScanCells"]
        for index in range(length):
            name = f"c{chain}_q[{index}]$_DFF_"
            lines.append(f'      {"!" if name in inverted_cell else ""}"{name}"')
        lines += ["    ;", "  }"]
    lines.append("}")
    return "\n".join(lines) + "\n"


def run(tmp_path, text):
    (tmp_path / "cells.lib").write_text(LIBERTY)
    (tmp_path / "tiny.v").write_text(netlist())
    (tmp_path / "tiny.stil").write_text(text)
    return subprocess.run([sys.executable, str(SCRIPT), "tiny", str(tmp_path / "tiny.v"), str(tmp_path / "tiny.stil"),
                           "--liberty", str(tmp_path / "cells.lib")], capture_output=True, text=True)


def test_good_description(tmp_path):
    result = run(tmp_path, description())
    assert result.returncode == 0, result.stdout
    assert "SCAN DESCRIPTION PASS" in result.stdout


def test_cells_out_of_order(tmp_path):
    text = description().replace('"c1_q[1]$_DFF_"', '"swap"').replace('"c1_q[2]$_DFF_"', '"c1_q[1]$_DFF_"')
    result = run(tmp_path, text.replace('"swap"', '"c1_q[2]$_DFF_"'))
    assert result.returncode == 1
    assert "chain 1: 2 cells out of place, first at 1: c1_q[2]$_DFF_" in result.stdout


def test_short_chain(tmp_path):
    text = description().replace('      "c1_q[4]$_DFF_"\n', "").replace("ScanLength 5;", "ScanLength 4;")
    result = run(tmp_path, text)
    assert result.returncode == 1
    assert "chain 1: length 4 with 4 cells listed, 5 in the netlist" in result.stdout


def test_lost_inversion(tmp_path):
    result = run(tmp_path, description(inversion=(0, 0)))
    assert result.returncode == 1
    assert "chain 0: inversion 0, 1 in the netlist" in result.stdout


def test_inversion_on_the_wrong_cell(tmp_path):
    result = run(tmp_path, description(inverted_cell=("c0_q[4]$_DFF_",)))
    assert result.returncode == 1
    assert "chain 0: 1 cells with the wrong inversion, first c0_q[3]$_DFF_" in result.stdout


def test_missing_chain(tmp_path):
    text = description()
    result = run(tmp_path, text[:text.index('  ScanChain "chain_1"')] + "}\n")
    assert result.returncode == 1
    assert "chain 1 is not described" in result.stdout


def test_unreadable_cell(tmp_path):
    result = run(tmp_path, description().replace('"c0_q[1]$_DFF_"', "c0_q[1]"))
    assert result.returncode == 1
    assert "cannot read 'c0_q[1]'" in result.stdout
