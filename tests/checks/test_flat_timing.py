import os
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "flat_timing.tcl"
LIBERTY = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

BLOCK = """module blk (clk, in, out);
 input clk;
 input in;
 output out;
 sg13g2_dfrbpq_1 r_in (.CLK(clk), .D(in), .RESET_B(one), .Q(q));
 sg13g2_buf_1 b_mid (.A(q), .X(mid));
 sg13g2_dfrbpq_1 r_out (.CLK(clk), .D(mid), .RESET_B(one), .Q(out));
 sg13g2_tiehi tie (.L_HI(one));
 sg13g2_buf_1 spare (.A(q));
endmodule
"""

TOP = """module top (clk, a, spare_in, z);
 input clk;
 input a;
 input spare_in;
 output z;
 sg13g2_buf_1 clock_buffer (.A(clk), .X(clock));
 sg13g2_dfrbpq_1 r_a (.CLK(clock), .D(a), .RESET_B(one), .Q(to_block));
 blk u_blk0 (.clk(clock), .in(to_block), .out(between));
 blk u_blk1 (.clk(clock), .in(between), .out(from_block));
 sg13g2_dfrbpq_1 r_z (.CLK(clock), .D(from_block), .RESET_B(one), .Q(z));
 sg13g2_tiehi tie (.L_HI(one));
endmodule
"""

BLOCK_NETS = {
    "in": [("P", "in", "I"), ("I", "r_in:D", "I")],
    "q": [("I", "r_in:Q", "O"), ("I", "b_mid:A", "I"), ("I", "spare:A", "I")],
    "mid": [("I", "b_mid:X", "O"), ("I", "r_out:D", "I")],
    "out": [("I", "r_out:Q", "O"), ("P", "out", "O")],
    "clk": [("P", "clk", "I"), ("I", "r_in:CLK", "I"), ("I", "r_out:CLK", "I")],
    "one": [("I", "tie:L_HI", "O"), ("I", "r_in:RESET_B", "I"), ("I", "r_out:RESET_B", "I")],
}

TOP_NETS = {
    "clk": [("P", "clk", "I"), ("I", "clock_buffer:A", "I")],
    "clock": [("I", "clock_buffer:X", "O"), ("I", "r_a:CLK", "I"), ("I", "u_blk0:clk", "I"), ("I", "u_blk1:clk", "I"),
              ("I", "r_z:CLK", "I")],
    "a": [("P", "a", "I"), ("I", "r_a:D", "I")],
    "to_block": [("I", "r_a:Q", "O"), ("I", "u_blk0:in", "I")],
    "between": [("I", "u_blk0:out", "O"), ("I", "u_blk1:in", "I")],
    "from_block": [("I", "u_blk1:out", "O"), ("I", "r_z:D", "I")],
    "z": [("I", "r_z:Q", "O"), ("P", "z", "O")],
    "one": [("I", "tie:L_HI", "O"), ("I", "r_a:RESET_B", "I"), ("I", "r_z:RESET_B", "I")],
}


def spef(design, nets, ports, farads=0.010):
    lines = ['*SPEF "IEEE 1481-1998"', f'*DESIGN "{design}"', '*DATE "today"', '*VENDOR "test"', '*PROGRAM "test"',
             '*VERSION "1"', '*DESIGN_FLOW "PIN_CAP NONE"', "*DIVIDER /", "*DELIMITER :", "*BUS_DELIMITER [ ]",
             "*T_UNIT 1 NS", "*C_UNIT 1 PF", "*R_UNIT 1 OHM", "*L_UNIT 1 HENRY", "", "*PORTS"]
    lines += [f"{name} {direction}" for name, direction in ports] + [""]
    for net, connections in nets.items():
        lines += [f"*D_NET {net} {farads}", "*CONN"] + [f"*{kind} {pin} {direction}" for kind, pin, direction in connections]
        lines += ["*CAP", f"1 {connections[0][1]} {farads}", "*RES"]
        lines += [f"{index} {connections[0][1]} {pin} 50.0" for index, (_, pin, _) in enumerate(connections[1:], 1)]
        lines += ["*END", ""]
    return "\n".join(lines) + "\n"


def runners():
    """OpenSTA, and the router's own timer as the build names it."""
    result = subprocess.run(["make", "-s", "--no-print-directory", "-f", "tools/tools.mk", "-f", "-", "print-router",
                             "THREADS=1"], input="print-router:\n\t@echo $(PNR_RUN)\n", capture_output=True, text=True,
                            cwd=ROOT)
    assert result.returncode == 0 and result.stdout.strip(), result.stderr
    return [["sta", "-no_init", "-no_splash", "-exit"], result.stdout.split()]


@pytest.fixture(params=["sta", "router"])
def runner(request):
    return runners()[0 if request.param == "sta" else 1]


def run(tmp_path, runner, period=5.0, block_nets=BLOCK_NETS, hold_delay=None, sdc=None):
    (tmp_path / "blk.v").write_text(BLOCK)
    (tmp_path / "top.v").write_text(TOP)
    (tmp_path / "blk.spef").write_text(spef("blk", block_nets, [("clk", "I"), ("in", "I"), ("out", "O")]))
    (tmp_path / "top.spef").write_text(spef("top", TOP_NETS, [("clk", "I"), ("a", "I"), ("z", "O")]))
    constraints = sdc or (f"create_clock -name core_clk -period {period} [get_ports clk]\n"
                          "set_propagated_clock [all_clocks]\n"
                          "set_input_delay 0.5 -clock core_clk [get_ports a]\n"
                          "set_output_delay 0.5 -clock core_clk [get_ports z]\n")
    if hold_delay is not None:
        constraints += f"set_clock_latency {hold_delay} [get_pins u_blk1/r_in/CLK]\n"
    (tmp_path / "top.sdc").write_text(constraints)
    environment = dict(os.environ, TOP="top", BLOCK="blk", INSTANCES="u_blk0 u_blk1",
                       TOP_NETLIST=str(tmp_path / "top.v"), BLOCK_NETLIST=str(tmp_path / "blk.v"),
                       TOP_SPEF=str(tmp_path / "top.spef"), BLOCK_SPEF=str(tmp_path / "blk.spef"),
                       SDC=str(tmp_path / "top.sdc"), REPORT_DIR=str(tmp_path / "reports"), LIBERTY=str(LIBERTY))
    return subprocess.run([*runner, str(SCRIPT)], capture_output=True, text=True, env=environment, cwd=tmp_path,
                          timeout=120)


def test_met(tmp_path, runner):
    result = run(tmp_path, runner)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "FLAT TIMING PASS" in result.stdout
    assert "worst setup across the tile boundary" in result.stdout
    assert "unannotated drivers 0, besides 3 with no load" in result.stdout


def test_setup_miss(tmp_path, runner):
    result = run(tmp_path, runner, period=0.3)
    assert result.returncode == 1
    assert "FLAT TIMING FAIL: setup slack -" in result.stdout


def test_hold_miss_inside_the_second_block(tmp_path, runner):
    # A late clock at the receiving register inside u_blk1 makes the path from u_blk0 race it.
    result = run(tmp_path, runner, hold_delay=1.5)
    assert result.returncode == 1
    assert "hold slack -" in result.stdout


def test_port_paths_are_not_judged(tmp_path, runner):
    sdc = ("create_clock -name core_clk -period 5 [get_ports clk]\n"
           "set_propagated_clock [all_clocks]\n"
           "set_input_delay 0.5 -clock core_clk [get_ports a]\n"
           "set_output_delay 6.0 -clock core_clk [get_ports z]\n")
    result = run(tmp_path, runner, sdc=sdc)
    assert result.returncode == 0, result.stdout
    assert "FLAT TIMING PASS" in result.stdout


def test_unannotated_net(tmp_path, runner):
    nets = {name: connections for name, connections in BLOCK_NETS.items() if name != "mid"}
    result = run(tmp_path, runner, block_nets=nets)
    assert result.returncode == 1
    assert "drivers without parasitics" in result.stdout


def test_missing_parasitics(tmp_path, runner):
    (tmp_path / "blk.spef").write_text("")
    environment = dict(os.environ, TOP="top", BLOCK="blk", INSTANCES="u_blk0", TOP_NETLIST=str(tmp_path / "top.v"),
                       BLOCK_NETLIST=str(tmp_path / "blk.v"), TOP_SPEF=str(tmp_path / "absent.spef"),
                       BLOCK_SPEF=str(tmp_path / "blk.spef"), SDC=str(tmp_path / "top.sdc"), LIBERTY=str(LIBERTY),
                       REPORT_DIR=str(tmp_path / "reports"))
    result = subprocess.run([*runner, str(SCRIPT)], capture_output=True, text=True, env=environment, cwd=tmp_path,
                            timeout=60)
    assert result.returncode == 1
    assert "FLAT TIMING FAIL: missing" in result.stdout


def test_unreadable_constraints(tmp_path, runner):
    result = run(tmp_path, runner, sdc="create_clock -name core_clk -period 5 [get_ports clk]\nno_such_command\n")
    assert result.returncode != 0
    assert "FLAT TIMING PASS" not in result.stdout
