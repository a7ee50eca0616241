import os
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "check_scan_chains.py"

LIBERTY = r"""library (small) {
  cell (sg13g2_buf_1) {
    pin (A) { direction : input; }
    pin (X) { direction : output; function : "A"; }
  }
  cell (sg13g2_inv_1) {
    pin (A) { direction : input; }
    pin (Y) { direction : output; function : "!A"; }
  }
  cell (sg13g2_nand2_1) {
    pin (A) { direction : input; }
    pin (B) { direction : input; }
    pin (Y) { direction : output; function : "!(A&B)"; }
  }
  cell (sg13g2_tiehi) {
    pin (L_HI) { direction : output; function : "1"; }
  }
  cell (sg13g2_sdfrbpq_1) {
    ff (IQ,IQN) {
      clear : "!RESET_B";
      clocked_on : "CLK";
      next_state : "(SCE*SCD)+(!SCE*D)";
    }
    pin (Q) { direction : output; function : "IQ"; }
    pin (CLK) { direction : input; clock : true; }
    pin (D) { direction : input; }
    pin (RESET_B) { direction : input; }
    pin (SCD) { direction : input; }
    pin (SCE) { direction : input; }
  }
  cell (sg13g2_sdfrbp_1) {
    ff (IQ,IQN) {
      clear : "!RESET_B";
      clocked_on : "CLK";
      next_state : "(SCE*SCD)+(!SCE*D)";
    }
    pin (Q) { direction : output; function : "IQ"; }
    pin (Q_N) { direction : output; function : "IQN"; }
    pin (CLK) { direction : input; clock : true; }
    pin (D) { direction : input; }
    pin (RESET_B) { direction : input; }
    pin (SCD) { direction : input; }
    pin (SCE) { direction : input; }
  }
  cell (sg13g2_slgcp_1) {
    clock_gating_integrated_cell : "latch_posedge_precontrol";
    statetable ("CLK GATE SCE", "int_GATE") {
      table : "L L L : - : L,\
               L L H : - : H,\
               L H L : - : H,\
               L H H : - : H,\
               H - - : - : N";
    }
    pin (int_GATE) { direction : internal; internal_node : "int_GATE"; }
    pin (GCLK) { clock_gate_out_pin : true; direction : output; state_function : "CLK * int_GATE"; }
    pin (CLK) { clock_gate_clock_pin : true; direction : input; }
    pin (GATE) { clock_gate_enable_pin : true; direction : input; }
    pin (SCE) { clock_gate_test_pin : "true"; direction : input; }
  }
}
"""


def netlist(lengths=(6, 5), fault=None):
    """Two chains on core_clk, the second behind a clock gate, with an inverter in the first chain's path."""
    lines = ["module tiny (core_clk, apb_clk, core_rst_n, scan_en, scan_mode, data, scan_in, scan_out);",
             " input core_clk;", " input apb_clk;", " input core_rst_n;", " input scan_en;", " input scan_mode;",
             " input data;", " input [1:0] scan_in;", " output [1:0] scan_out;",
             " sg13g2_buf_1 clock_buffer (.A(core_clk), .X(clock));",
             " sg13g2_buf_1 enable_buffer (.A(scan_en), .X(enable));",
             " sg13g2_nand2_1 gate_logic (.A(data), .B(\\c0_q[0] ), .Y(gate_enable));",
             " sg13g2_slgcp_1 clock_gate (.CLK(clock), .GATE(gate_enable), .SCE(%s), .GCLK(gated));"
             % ("tie_low" if fault == "gate_enable" else "enable"),
             " assign tie_low = 1'b0;"]
    flops = []
    for chain, length in enumerate(lengths):
        previous = f"scan_in[{chain}]"
        for index in range(length):
            name = f"c{chain}_q[{index}]"
            scan_data = previous
            if fault == "broken" and chain == 1 and index == 3:
                scan_data = "data"
            clock_net = "gated" if chain == 1 else "clock"
            if fault == "mixed" and chain == 0 and index == 2:
                clock_net = "apb_clk"
            reset = "core_rst_n"
            if fault == "reset" and chain == 0 and index == 4:
                reset = "\\c1_q[1] "
            if fault == "complement" and chain == 1 and index == 2:
                # The chain goes on from the inverted output, which only a functional load shares.
                lines.append(f" sg13g2_sdfrbp_1 \\{name}$_DFF_ (.CLK({clock_net}), .D(data), .RESET_B({reset}), "
                             f".SCD({scan_data}), .SCE(enable), .Q(\\{name} ), .Q_N(complement));")
                lines.append(f" sg13g2_nand2_1 complement_load (.A(\\{name} ), .B(data), .Y(unused));")
                flops.append(name)
                previous = "complement"
                continue
            lines.append(f" sg13g2_sdfrbpq_1 \\{name}$_DFF_ (.CLK({clock_net}), .D(data), .RESET_B({reset}), "
                         f".SCD({scan_data}), .SCE(enable), .Q(\\{name} ));")
            flops.append(name)
            previous = f"\\{name} "
            if chain == 0 and index == 2:
                lines.append(f" sg13g2_inv_1 chain_inverter (.A(\\{name} ), .Y(inverted_{index}));")
                previous = f"inverted_{index}"
        end = {"swapped": 1 - chain}.get(fault, chain)
        lines.append(f" sg13g2_buf_1 out_buffer{chain} (.A({previous}), .X(scan_out[{end}]));")
    if fault == "left_out":
        lines.append(" sg13g2_sdfrbpq_1 spare_q (.CLK(clock), .D(data), .RESET_B(core_rst_n), .SCD(data), .SCE(enable), .Q(spare));")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def simulator():
    """The simulator's command as the build names it."""
    result = subprocess.run(["make", "-s", "--no-print-directory", "-f", "tools/tools.mk", "-f", "-", "print-simulator"],
                            input="print-simulator:\n\t@echo $(SIM_RUN)\n", capture_output=True, text=True, cwd=ROOT)
    assert result.returncode == 0 and result.stdout.strip(), result.stderr
    return result.stdout.strip()


def run(tmp_path, text, *extra, simulate=False):
    (tmp_path / "cells.lib").write_text(LIBERTY)
    (tmp_path / "tiny.v").write_text(text)
    environment = dict(os.environ)
    environment.pop("SCAN_SIM", None)
    if simulate:
        environment["SCAN_SIM"] = simulator()
    command = [sys.executable, str(SCRIPT), "tiny", str(tmp_path / "tiny.v"), "--liberty", str(tmp_path / "cells.lib"),
               "--build", str(tmp_path / "build"), *extra]
    if not simulate:
        command.append("--no-sim")
    return subprocess.run(command, capture_output=True, text=True, env=environment)


def test_good_chains_trace(tmp_path):
    result = run(tmp_path, netlist())
    assert result.returncode == 0, result.stdout
    assert "chain  0:    6 flops, core_clk inverted" in result.stdout
    assert "chain  1:    5 flops, core_clk\n" in result.stdout


def test_good_chains_shift(tmp_path):
    result = run(tmp_path, netlist(), simulate=True)
    assert result.returncode == 0, result.stdout
    assert "SCAN SHIFT PASS: 2 chains" in result.stdout


def test_chain_through_an_inverted_output_shifts(tmp_path):
    result = run(tmp_path, netlist(fault="complement"), simulate=True)
    assert result.returncode == 0, result.stdout
    assert "chain  1:    5 flops, core_clk inverted" in result.stdout
    assert "SCAN SHIFT PASS: 2 chains" in result.stdout


def test_reset_from_the_chain_fails_the_shift(tmp_path):
    # The structure holds, but the flop is cleared whenever the other chain shifts a 0 past it.
    result = run(tmp_path, netlist(fault="reset"), simulate=True)
    assert result.returncode == 1, result.stdout
    assert "SCAN SHIFT FAIL" in result.stdout
    assert "chain 0: cycle" in result.stdout


def test_broken_chain(tmp_path):
    result = run(tmp_path, netlist(fault="broken"))
    assert result.returncode == 1
    assert "chain 1 breaks after c1_q[2]" in result.stdout.replace("\\", "")


def test_long_chain(tmp_path):
    result = run(tmp_path, netlist(lengths=(401, 5)))
    assert result.returncode == 1
    assert "chain 0 holds 401 flops, over 400" in result.stdout


def test_mixed_clocks(tmp_path):
    result = run(tmp_path, netlist(fault="mixed"))
    assert result.returncode == 1
    assert "chain 0 mixes clock domains: apb_clk, core_clk" in result.stdout


def test_flop_left_out(tmp_path):
    result = run(tmp_path, netlist(fault="left_out"))
    assert result.returncode == 1
    assert "1 flops or latches are in no chain: spare_q" in result.stdout


def test_swapped_outputs(tmp_path):
    result = run(tmp_path, netlist(fault="swapped"))
    assert result.returncode == 1
    assert "chain 0 ends at scan_out[1]" in result.stdout


def test_clock_gate_without_scan_enable(tmp_path):
    result = run(tmp_path, netlist(fault="gate_enable"))
    assert result.returncode == 1
    assert "clock_gate (SCE from constant 0)" in result.stdout


def test_unknown_cell(tmp_path):
    result = run(tmp_path, netlist().replace("sg13g2_nand2_1", "sg13g2_nand9_1"))
    assert result.returncode == 1
    assert "no netlist or Liberty cell for sg13g2_nand9_1" in result.stdout


def test_missing_netlist(tmp_path):
    (tmp_path / "cells.lib").write_text(LIBERTY)
    result = subprocess.run([sys.executable, str(SCRIPT), "tiny", str(tmp_path / "absent.v"),
                             "--liberty", str(tmp_path / "cells.lib"), "--no-sim"], capture_output=True, text=True)
    assert result.returncode == 1
    assert "cannot read" in result.stdout


def test_no_simulator(tmp_path):
    result = run(tmp_path, netlist(), "--timeout", "60", simulate=False)
    assert result.returncode == 0
    environment = dict(os.environ)
    environment.pop("SCAN_SIM", None)
    result = subprocess.run([sys.executable, str(SCRIPT), "tiny", str(tmp_path / "tiny.v"),
                             "--liberty", str(tmp_path / "cells.lib"), "--build", str(tmp_path / "build")],
                            capture_output=True, text=True, env=environment)
    assert result.returncode == 1
    assert "SCAN_SIM, the simulator's command, is not set" in result.stdout


def test_truncated_netlist(tmp_path):
    result = run(tmp_path, netlist()[:400])
    assert result.returncode == 1
    assert "SCAN CHAINS FAIL: an input could not be read" in result.stdout
