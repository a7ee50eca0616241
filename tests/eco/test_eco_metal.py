import os
import subprocess
import sys
from pathlib import Path

import pytest

FLOW = Path(__file__).resolve().parents[2] / "flow" / "crenel_lcr_eco_metal"
PYTHON = os.environ.get("PYTHON_EXE", sys.executable)
sys.path.insert(0, str(FLOW))

import changes  # noqa: E402
import mapping  # noqa: E402
import netlist as nl  # noqa: E402
import spares  # noqa: E402

# A small library in Liberty syntax, with the kit's cell and pin names.
GATES = {
    "sg13g2_nand2_1": ("A B", "Y", "!(A*B)"), "sg13g2_nor2_1": ("A B", "Y", "!(A+B)"),
    "sg13g2_inv_2": ("A", "Y", "!A"), "sg13g2_inv_1": ("A", "Y", "!A"), "sg13g2_buf_4": ("A", "X", "A"),
    "sg13g2_buf_1": ("A", "X", "A"), "sg13g2_and2_1": ("A B", "X", "A*B"), "sg13g2_or2_1": ("A B", "X", "A+B"),
    "sg13g2_a21oi_1": ("A1 A2 B1", "Y", "!((A1*A2)+B1)"), "sg13g2_o21ai_1": ("A1 A2 B1", "Y", "!((A1+A2)*B1)"),
    "sg13g2_mux2_1": ("A0 A1 S", "X", "(!S*A0)+(S*A1)"), "sg13g2_xor2_1": ("A B", "X", "(A^B)"),
    "sg13g2_tielo": ("", "L_LO", "0"), "sg13g2_tiehi": ("", "L_HI", "1"),
}


def liberty_text():
    cells = []
    for name, (inputs, output, function) in GATES.items():
        pins = "".join(f"pin ({pin}) {{ direction : input ; }}\n" for pin in inputs.split())
        cells.append(f'cell ({name}) {{ area : 1 ;\n{pins}pin ({output}) {{ direction : output ; function : "{function}" ; }}\n}}')
    for name, scan in (("sg13g2_dfrbpq_1", ""), ("sg13g2_sdfrbpq_1", "SCD SCE")):
        pins = "".join(f"pin ({pin}) {{ direction : input ; }}\n" for pin in ("D RESET_B " + scan).split())
        cells.append(f'cell ({name}) {{ area : 1 ;\nff (IQ, IQN) {{ clocked_on : "CLK" ; next_state : "D" ; }}\n'
                     f'pin (CLK) {{ direction : input ; clock : true ; }}\n{pins}'
                     f'pin (Q) {{ direction : output ; function : "IQ" ; }}\n}}')
    cells.append('cell (sg13g2_antennanp) { area : 1 ;\npin (A) { direction : input ; }\n}')
    return "library (tiny) {\n" + "\n".join(cells) + "\n}\n"


def flop(name, d, q, clock="clk", reset="rst_n", scan=True, scan_in="1'b0"):
    if scan:
        return (f"sg13g2_sdfrbpq_1 {name} (.CLK({clock}), .D({d}), .RESET_B({reset}), .SCD({scan_in}), "
                f".SCE(scan_en), .Q({q}));")
    return f"sg13g2_dfrbpq_1 {name} (.CLK({clock}), .D({d}), .RESET_B({reset}), .Q({q}));"


def module(ports, body):
    declarations = "\n".join(ports)
    names = ", ".join(port.split()[-1].rstrip(";") for port in ports)
    return f"module top ({names});\n{declarations}\n" + "\n".join(body) + "\nendmodule\n"


PORTS = ["input clk;", "input rst_n;", "input scan_en;", "input a;", "input b;", "input c;", "output y;"]

# The routed top: y takes r2, r2 takes a & b through a buffer copy, and a cluster of spares beside it,
# with their inputs tied low.
ROUTED = [
    "wire ra, rb, rc, r2, ab, ab_copy, n1, t0, t1, q0, q1;",
    flop("\\ra$_DFF_ ", "a", "ra"), flop("\\rb$_DFF_ ", "b", "rb"), flop("\\rc$_DFF_ ", "c", "rc"),
    "sg13g2_and2_1 g1 (.A(ra), .B(rb), .X(ab));",
    "sg13g2_buf_1 g2 (.A(ab), .X(ab_copy));",
    flop("\\r2$_DFF_ ", "ab_copy", "r2"),
    "sg13g2_buf_1 g3 (.A(r2), .X(y));",
    "sg13g2_tielo spare_c_tie_0 (.L_LO(t0));",
    "sg13g2_tielo spare_c_tie_1 (.L_LO(t1));",
    "sg13g2_nand2_1 spare_c_nand2_0 (.A(t0), .B(t0));",
    "sg13g2_nand2_1 spare_c_nand2_1 (.A(t0), .B(t0));",
    "sg13g2_nor2_1 spare_c_nor2_0 (.A(t0), .B(t0));",
    "sg13g2_inv_2 spare_c_inv_0 (.A(t1));",
    "sg13g2_inv_2 spare_c_inv_1 (.A(t1));",
    "sg13g2_o21ai_1 spare_c_o21ai_0 (.A1(t1), .A2(t1), .B1(t1));",
    "sg13g2_a21oi_1 spare_c_a21oi_0 (.A1(t1), .A2(t1), .B1(t1));",
    flop("spare_c_sdfrbpq_0", "t1", "q0", scan_in="r2"),
    "sg13g2_antennanp spare_c_diode_0 ();",
]

# The patch: r2 takes (a & b) | c, and a new register rn holds a ^ c and drives nothing.
PATCHED = [
    "wire ra, rb, rc, r2, ab, n1, n2, rn;",
    flop("\\ra$_DFF_ ", "a", "ra", scan=False), flop("\\rb$_DFF_ ", "b", "rb", scan=False),
    flop("\\rc$_DFF_ ", "c", "rc", scan=False),
    "sg13g2_and2_1 h1 (.A(ra), .B(rb), .X(ab));",
    "sg13g2_or2_1 h2 (.A(ab), .B(rc), .X(n1));",
    flop("\\r2$_DFF_ ", "n1", "r2", scan=False),
    "sg13g2_buf_1 h3 (.A(r2), .X(y));",
]


@pytest.fixture
def tiny(tmp_path):
    (tmp_path / "tiny.lib").write_text(liberty_text())
    (tmp_path / "routed.v").write_text(module(PORTS, ROUTED))
    (tmp_path / "patched.v").write_text(module(PORTS, PATCHED))
    return tmp_path


def find_patch(directory, patched="patched.v"):
    cells = nl.read_liberty([str(directory / "tiny.lib")])
    held = {"scan_en": 0}
    routed = nl.Design(nl.read_netlist(str(directory / "routed.v")), cells, held)
    new = nl.Design(nl.read_netlist(str(directory / patched)), cells, held)
    patch = changes.Patch(routed, new, nl.Simulation(routed, 1, 8), nl.Simulation(new, 1, 8), ["scan_*"],
                          "z3", 10, "spare_", lambda line: None)
    patch.find()
    patch.cut()
    return patch, changes.write_patch(patch, str(directory), lambda line: None)


def inventory(directory, routed):
    """cells.tsv and spares.tsv as the layout's inventory writes them, with made-up places."""
    cells = ["name\tmaster\tx\ty\tstatus\tdont_touch"]
    rows = ["name\tmaster\tx\ty\tstatus\tdont_touch\tpins"]
    for index, instance in enumerate(routed.netlist.instances.values()):
        x, y = 10.0 * index, 5.0
        cells.append(f"{instance.name}\t{instance.master}\t{x}\t{y}\tFIRM\t1")
        if instance.name.startswith("spare_"):
            pins = " ".join(f"{pin}={nets[0] if nets else ''}" for pin, nets in instance.pins.items())
            rows.append(f"{instance.name}\t{instance.master}\t{x}\t{y}\tFIRM\t1\t{pins}")
    (directory / "cells.tsv").write_text("\n".join(cells) + "\n")
    (directory / "spares.tsv").write_text("\n".join(rows) + "\n")


def test_changed_endpoint_cut_at_routed_net(tiny):
    patch, description = find_patch(tiny)
    assert patch.changed == [("reg", "r2", "D")]
    assert patch.added == []
    leaves = {leaf["net"]: leaf["nets"] for leaf in description["leaves"]}
    # a & b is cut at the routed net or its buffer copy, and c at its register.
    assert sorted(leaves["ab"]) == ["ab", "ab_copy"]
    assert leaves["rc"] == ["rc"]
    assert description["outputs"][0]["endpoints"] == [{"instance": "r2$_DFF_", "pin": "D"}]


def test_own_mapping_uses_spare_kinds_and_is_checked(tiny):
    patch, description = find_patch(tiny)
    inputs, outputs, cells, drivers = mapping.own_mapping(str(tiny / "patch.v"))
    liberty = nl.read_liberty([str(tiny / "tiny.lib")])
    mapping.check_mapping(inputs, outputs, cells, drivers, description, liberty)
    assert set(mapping.kinds_needed(cells)) <= set(mapping.LOGIC_KINDS)
    # A mapping with a NAND2 turned into a NOR2 is refused.
    swap = {"sg13g2_nand2_1": "sg13g2_nor2_1", "sg13g2_nor2_1": "sg13g2_nand2_1"}
    index = next(index for index, cell in enumerate(cells) if cell[1] in swap)
    name, master, pins = cells[index]
    wrong = cells[:index] + [(name, swap[master], pins)] + cells[index + 1:]
    with pytest.raises(mapping.MappingError, match="differs from the patch"):
        mapping.check_mapping(inputs, outputs, wrong, drivers, description, liberty)


def test_spare_choice_writes_edits(tiny):
    patch, description = find_patch(tiny)
    inventory(tiny, patch.routed)
    inputs, outputs, cells, drivers = mapping.own_mapping(str(tiny / "patch.v"))
    choice = spares.Choice(description, {"cells": cells, "drivers": drivers}, spares.read_table(tiny / "cells.tsv"),
                           spares.read_table(tiny / "spares.tsv"), patch.routed, "spare_")
    choice.choose()
    new_nets, connections, ports = choice.edits("eco")
    used = {spare.name for spare in choice.place.values()}
    assert all(name.startswith("spare_c_") for name in used)
    assert ("r2$_DFF_", "D") in {(instance, pin) for instance, pin, net in connections}
    assert all(net.startswith("eco_") for net in new_nets)
    assert "distance to the farthest pin" in choice.report()


def test_kind_that_no_spare_has_fails(tiny):
    patch, description = find_patch(tiny)
    inventory(tiny, patch.routed)
    cells = [("x1", "sg13g2_xor2_1", {"A": "leaf_0", "B": "leaf_1", "X": "out_0"})]
    choice = spares.Choice(description, {"cells": cells, "drivers": {"out_0": "out_0"}},
                           spares.read_table(tiny / "cells.tsv"), spares.read_table(tiny / "spares.tsv"),
                           patch.routed, "spare_")
    with pytest.raises(spares.ChoiceError, match="the patch needs 1 xor2 and the top holds 0 unused"):
        choice.choose()


def test_more_flops_than_the_clusters_hold_fails(tiny):
    extra = PATCHED + [
        "wire rn, rm, x1, x2;",
        "sg13g2_or2_1 h4 (.A(ra), .B(rc), .X(x1));",
        flop("\\rn$_DFF_ ", "x1", "rn", scan=False),
        "sg13g2_and2_1 h5 (.A(ra), .B(rc), .X(x2));",
        flop("\\rm$_DFF_ ", "x2", "rm", scan=False),
    ]
    (tiny / "two_flops.v").write_text(module(PORTS, extra))
    patch, description = find_patch(tiny, "two_flops.v")
    assert patch.added == ["rm", "rn"]
    inventory(tiny, patch.routed)
    inputs, outputs, cells, drivers = mapping.own_mapping(str(tiny / "patch.v"))
    choice = spares.Choice(description, {"cells": cells, "drivers": drivers}, spares.read_table(tiny / "cells.tsv"),
                           spares.read_table(tiny / "spares.tsv"), patch.routed, "spare_")
    with pytest.raises(spares.ChoiceError, match="2 flops on clk .* and the clusters hold 1 unused"):
        choice.choose()


def test_command_line_fails_with_message(tiny):
    (tiny / "same.v").write_text(module(PORTS, [line for line in ROUTED if "spare_" not in line]))
    result = subprocess.run([sys.executable, str(FLOW / "changes.py"), "--routed", str(tiny / "routed.v"),
                             "--new", str(tiny / "same.v"), "--lib", str(tiny / "tiny.lib"), "--hold", "scan_en=0",
                             "--ignore", "scan_*", "--blocks", "4", "-o", str(tiny)], capture_output=True, text=True)
    assert result.returncode == 1
    assert "ECO FAIL: the patched netlist changes no endpoint" in result.stderr


# CHANGE REPORTS
DEF_HEAD = "VERSION 5.8 ;\nDESIGN top ;\nUNITS DISTANCE MICRONS 1000 ;\n"


def write_def(path, place, wire):
    path.write_text(DEF_HEAD + f"""COMPONENTS 2 ;
    - g1 sg13g2_nand2_1 + PLACED ( {place} 0 ) N ;
    - g2 sg13g2_inv_2 + PLACED ( 5000 0 ) N ;
END COMPONENTS
NETS 1 ;
    - n1 ( g1 Y ) ( g2 A ) + USE SIGNAL
      + ROUTED {wire} ;
END NETS
END DESIGN
""")


def test_def_compare_lists_layers_and_refuses_a_moved_cell(tmp_path):
    script = FLOW / "def_compare.py"
    write_def(tmp_path / "base.def", 0, "Metal2 ( 100 200 ) ( * 900 ) NEW Metal1 ( 100 200 ) Via1_YX")
    write_def(tmp_path / "eco.def", 0, "Metal3 ( 100 200 ) ( 700 * ) NEW Metal2 ( 100 200 ) Via2_XY")
    result = subprocess.run([sys.executable, str(script), str(tmp_path / "base.def"), str(tmp_path / "eco.def"),
                             "-o", str(tmp_path / "layers.txt")], capture_output=True, text=True)
    assert result.returncode == 0, result.stderr
    report = (tmp_path / "layers.txt").read_text()
    assert "layers changed Metal1 Via1 Metal2 Via2 Metal3" in report
    assert "fill layers Metal1 Metal2 Metal3" in report
    write_def(tmp_path / "moved.def", 480, "Metal2 ( 100 200 ) ( * 900 ) NEW Metal1 ( 100 200 ) Via1_YX")
    result = subprocess.run([sys.executable, str(script), str(tmp_path / "base.def"), str(tmp_path / "moved.def"),
                             "-o", str(tmp_path / "moved.txt")], capture_output=True, text=True)
    assert result.returncode == 1
    assert "ECO FAIL: 1 cells differ from the start" in result.stderr


def gds(path, metal_right, activ_right):
    import klayout.db as db
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("top")
    top.shapes(layout.layer(8, 0)).insert(db.Box(0, 0, metal_right, 200))
    top.shapes(layout.layer(1, 22)).insert(db.Box(0, 1000, activ_right, 2000))
    layout.write(str(path))


def test_gds_compare_refuses_a_changed_base_layer(tmp_path):
    script = FLOW / "gds_layers.py"
    gds(tmp_path / "base.gds", 1000, 1000)
    gds(tmp_path / "metal.gds", 1500, 1000)
    gds(tmp_path / "activ.gds", 1000, 1500)
    result = subprocess.run([PYTHON, str(script), "compare", str(tmp_path / "base.gds"),
                             str(tmp_path / "metal.gds"), "--top", "top", "-o", str(tmp_path / "metal.txt")],
                            capture_output=True, text=True)
    assert result.returncode == 0, result.stderr
    assert "layers changed Metal1\n" in (tmp_path / "metal.txt").read_text()
    result = subprocess.run([PYTHON, str(script), "compare", str(tmp_path / "base.gds"),
                             str(tmp_path / "activ.gds"), "--top", "top", "-o", str(tmp_path / "activ.txt")],
                            capture_output=True, text=True)
    assert result.returncode == 1
    assert "ECO FAIL: Activ/22 differs" in result.stderr


def test_signoff_configuration_keeps_the_unchanged_layers(tmp_path):
    (tmp_path / "layers.txt").write_text("layers changed Metal1 Via1 Metal2\n")
    (tmp_path / "gds.txt").write_text("cell placements: 2, 0 differ\nlayers changed Metal1 Metal1/22 Metal2/22\n")
    (tmp_path / "top.toml").write_text('[power]\nworkload = "test=workload +period_ns=8.0"\nfrom_ns = 833000\n')
    output = tmp_path / "eco.toml"
    result = subprocess.run([sys.executable, str(FLOW / "signoff_config.py"), "--name", "eco", "--period", "8.0",
                             "--design", "d.json", "--synth", "s.v", "--eco", "e", "--start", "start.def",
                             "--layers-report", str(tmp_path / "layers.txt"), "--layers-report", str(tmp_path / "gds.txt"),
                             "--tile-views", "t", "--tile-gds", "t.gds", "--tile-run", "r",
                             "--power-from", str(tmp_path / "top.toml"), "-o", str(output)],
                            capture_output=True, text=True)
    assert result.returncode == 0, result.stderr
    text = output.read_text()
    assert 'layers = ["Cont", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]' in text
    assert 'keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "outline"]' in text
    assert 'max = 8.0' in text
    assert 'workload = "test=workload +period_ns=8.0"' in text and "from_ns = 833000" in text
    (tmp_path / "empty.txt").write_text("cell placements: 2, 0 differ\n")
    result = subprocess.run([sys.executable, str(FLOW / "signoff_config.py"), "--name", "eco", "--period", "8.0",
                             "--design", "d.json", "--synth", "s.v", "--eco", "e", "--start", "start.def",
                             "--layers-report", str(tmp_path / "empty.txt"), "--tile-views", "t", "--tile-gds", "t.gds",
                             "--tile-run", "r", "--power-from", str(tmp_path / "top.toml"), "-o", str(output)],
                            capture_output=True, text=True)
    assert result.returncode == 1
    assert "has no line of changed layers" in result.stderr
    (tmp_path / "bare.toml").write_text("name = 'x'\n")
    result = subprocess.run([sys.executable, str(FLOW / "signoff_config.py"), "--name", "eco", "--period", "8.0",
                             "--design", "d.json", "--synth", "s.v", "--eco", "e", "--start", "start.def",
                             "--layers-report", str(tmp_path / "layers.txt"), "--tile-views", "t", "--tile-gds", "t.gds",
                             "--tile-run", "r", "--power-from", str(tmp_path / "bare.toml"), "-o", str(output)],
                            capture_output=True, text=True)
    assert result.returncode == 1
    assert "has no [power] table" in result.stderr


def test_def_compare_stops_outside_the_masks(tmp_path):
    script = FLOW / "def_compare.py"
    write_def(tmp_path / "base.def", 0, "Metal2 ( 100 200 ) ( * 900 ) NEW Metal1 ( 100 200 ) Via1_YX")
    write_def(tmp_path / "eco.def", 0, "Metal3 ( 100 200 ) ( 700 * ) NEW Metal2 ( 100 200 ) Via2_XY")
    command = [sys.executable, str(script), str(tmp_path / "base.def"), str(tmp_path / "eco.def"), "-o",
               str(tmp_path / "layers.txt"), "--layers"]
    result = subprocess.run(command + ["Metal1-Metal2"], capture_output=True, text=True)
    assert result.returncode == 1
    assert "ECO FAIL: the ECO changes Via2 Metal3, outside the masks Metal1 Via1 Metal2" in result.stderr
    result = subprocess.run(command + ["Metal1-Metal3"], capture_output=True, text=True)
    assert result.returncode == 0, result.stderr
    result = subprocess.run(command + ["Metal1-Metal9"], capture_output=True, text=True)
    assert result.returncode == 1
    assert "'Metal1-Metal9' names no layer" in result.stderr
