crenel_lcr_eco-04: the flow-test ECO in metal alone on the trial 3.1 top
========================================================================

The metal-only ECO flow (``flow/crenel_lcr_eco_metal.mk``) ran with the flow-test patch
(``tests/eco/flow_test.patch``, STATUS bit 9 CLAMPED, which no release takes) on a trial build of
the 3.1 top with spares. The start was a copy of that build's routed top (``final.odb``, ``final.def``,
``final.v``, ``final.gds``, made from commit d894aaa, whose final DEFs and netlists equal those of run signoff-11 byte for byte) and of its tile views, in a build folder
of its own, on four threads. The flow of commit 54f0412 ran through ``make eco-metal-final
eco-metal-gds eco-metal-signoff-config`` with ``ECO_BASE`` on the copied top and the tile views and
GDS given on the command line, since the copied build's own stamps name other paths. Sign-off then
ran its frozen, equiv and timing groups on each of the two configurations that the flow wrote, one
run at a time on four cores.

Before that trial existed, the flow was built on the 3.0 top with stand-in spares of our own
(``tests/eco/add_spares.tcl``, six clusters). Those runs are not part of this record's figures, and
what they showed is listed at the end.

Changed logic
-------------

::

    signatures: 27738 routed nets, 14350 new nets, 4096 vectors
    endpoints: 9235 with equal words proved, 1 of them changed
    endpoint reg u_regs.rdata[9] D keeps its old net while u_regs.config_clamped is 0, and takes it OR NOT _06901_ (new) while it is 1
    matches: 48 proved anew, 0 refused
    new register: u_regs.config_clamped on core_clk branch clkbuf_0_core_clk behind u_regs.u_config_gate.u_cell, 40 fitting spare flops
    patch: 12 gates of the new netlist between 28 cuts and 2 outputs

The random words found no changed endpoint: read-data bit 9 differs only when the held APB address
selects STATUS, which no vector of 4,096 reached. The solver, which the flow runs on every endpoint
whose words agree, found it. The bit then reads the old read mux as it is, and a mux on the new
flop adds the new term. The new flop's D cone was cut at 28 nets of the routed top, among them the
CONFIG write decode and the RATIO compare, but the two compares of the DWELL fields with zero have
no net of their own in the routed top and were rebuilt.

Synthesis mapped the patch onto the spare kinds in 27 cells: 11 ``nand2``, 5 ``nor2``, 3 ``inv``,
6 ``a21oi`` and 2 ``o21ai``, and the flop. The plan's sizing case counted 9 gates; the difference is
the two rebuilt compares (two four-input NORs, three cells each in the spare kinds) and the four
gates of the read term. The mapping equals the patch on the change finder's 4,096 words.

Spares
------

=========  =====  ======  ======  ======  ======  ======
kind       regs   east1   east2   apb     total   free in the top
=========  =====  ======  ======  ======  ======  ======
sdfrbpq    1                              1       40 of the right clock and reset
nand2      4      4       2       1       11
nor2       2      1               2       5
inv        1      2                       3
a21oi      2      2       2               6
o21ai      1      1                       2
=========  =====  ======  ======  ======  ======  ======

28 of the top's 504 free spares were used, and two spare diodes (below). The flop went to ``regs``
and the logic to the four clusters nearest the register block, since ``regs`` holds 19 logic
spares. Distances from each spare to the farthest pin that it connects are at most 552.8 um, with a
median of 364.3 um. The longest chain of hops through the patch is 1,171 um, which the choice
shortens first: an earlier choice by total wire alone left a chain that zig-zagged between
``regs`` and ``east2`` and missed setup at 8.000 ns by 0.92 ns in the flow's judgement.

Route, antennas and layers
--------------------------

40 nets were routed anew (the patch's 27 new nets, the tie nets that gave up inputs and the old
read-data net), 27 nets of the start gained a branch and kept their wires, and 5 nets of the start
were freed for the router beside its violations. No other net moved, since every other wire was
fixed for the router. The flow's comparison of the DEFs and sign-off's frozen check both count
68 nets rerouted. No cell was added, removed, moved or resized.

::

    route: pass 1, 3 violations
    route: 5 fixed nets freed beside the violations
    route: pass 2, 0 violations
    antenna: spare_east1_diode_0 joins _07304_, 35.94 um from its gate
    antenna: no free spare diode within 50 um of a gate on flow_test_n4
    antenna: spare_regs_diode_0 joins flow_test_n13, 38.88 um from its gate

``flow_test_n4`` was routed again with metal bridges on Metal1 to Metal4, and the antenna check then
found nothing.

The ECO was routed on Metal1 to Metal4. Two nets of the start that gained a branch already ran on
Metal5, and the router joined the branch there, so Metal5 and Via4 changed too (one Metal5 shape and
two Via4 cuts in the GDS). The ECO therefore changes nine masks, Metal1 to Metal5 and Via1 to Via4,
where the plan expected seven. A second run of the layout stages with the ECO held to Metal1 to
Metal3, on a copy of the start in another folder, left Metal4 to 3 nets instead of 27, but the same
nets still changed Metal4, Via3, Via4 and Metal5, so the narrower range saves no mask on this top.
The GDS comparison of the recorded run with the start:

=========  ===============  ==============  ====================
layer      drawn, shapes    fill, shapes    density, start / ECO
=========  ===============  ==============  ====================
Metal1     62               13              49.87 / 49.87%
Via1       70
Metal2     198              161             44.15 / 44.14%
Via2       196
Metal3     132              708             44.63 / 44.61%
Via3       82
Metal4     41               301             50.38 / 50.38%
Via4       2
Metal5     1                23              57.19 / 57.19%
=========  ===============  ==============  ====================

Activ, GatPoly, Cont and the top metals with their vias are as in the start, fill included, and all
156,518 cell placements are the same. The metal fill was drawn anew on Metal1 to Metal5, from the
same grid, so it changed only around the new wires.

Timing
------

The flow judged the ECO at both periods on its own extraction with the kit's cell Liberty (about 2%
slower than sign-off's) and found no miss on a path through the ECO. Its worst paths through a used
spare were +0.826 ns (8.000 ns) and +1.521 ns (8.695 ns) of setup at ``u_regs.rdata[9]``, and
+0.353 ns of hold. No spare buffer was needed.

Sign-off, slow corner for setup and fast corner for hold, on the trial top and on the ECO:

=======================================  ===================  ===================
figure                                   3.1 trial top        ECO
=======================================  ===================  ===================
setup at 8.695 ns                        +0.760 ns            +0.750 ns
setup at 8.000 ns                        +0.065 ns            +0.055 ns
hold, both periods                       +0.122 ns            +0.122 ns
=======================================  ===================  ===================

The worst path at both periods is the feeder read of SRAM 4 (``u_feeder.read_data[297]``), which
the ECO does not touch. It lost 10 ps because new wires run beside the clock net in front of SRAM 4's
clock buffer (``clkbuf_leaf_12_core_clk``, 141.7 fF in the start and 149.6 fF in the ECO by sign-off's
extraction), which clocks the SRAM 11 ps later. The flow fixes the wires of the start but does not
judge the coupling that new wires add to them; here sign-off passes it. The ECO's own paths have more
to spare: read-data bit 9 meets setup by +1.770 ns at 8.695 ns, the new flop's D by +2.934 ns and its
reset's recovery by +2.674 ns.

Sign-off
--------

At 8.695 ns::

    PASS  frozen       11 of 11 items passed, 67 s
    PASS  equiv        6 of 6 items passed, 67 s
    PASS  slack        45 of 45 items passed, 100 s
    figures: period_ns=8.695 setup_slack_ns=0.75041 hold_slack_ns=0.12247 timed_endpoints=19300 ...
    SIGNOFF PARTIAL crenel_lcr_eco_metal (not signed off): 10 passed; not run: lock, design, ...

At 8.000 ns::

    PASS  frozen       11 of 11 items passed, 69 s
    PASS  equiv        6 of 6 items passed, 69 s
    PASS  slack        45 of 45 items passed, 103 s
    figures: period_ns=8 setup_slack_ns=0.055413 hold_slack_ns=0.12247 timed_endpoints=19300 ...

Every group that ran passed at both periods: frozen, equiv, parasitics, electrical, slack, corners,
clocks, constrained, exceptions and sdc. The trial top's own figures come from the same groups run
on it with configurations that differ only in their files, outside the project.

``[frozen]`` kept ``base_layers``, ``placement``, ``clock_tree``, ``ports``, ``pins`` and
``outline``, and the layers Cont, TopVia1, TopMetal1, TopVia2 and TopMetal2: 11 of 11 items at each
period, with 0 cells added, removed, resized or moved and 68 nets rerouted. Equivalence proved the
ECO against the patched RTL's synthesis: 47 outputs, the next states, clocks and resets of 3,194
registers (the new one now in spare flop ``spare_regs_sdfrbpq_0``) and 2,798 macro inputs, in the
functional mode.

The frozen start is the routed top's DEF, written from the same database as its ``final.odb``,
because the sign-off command's OpenROAD refuses the layout tool's database (schema 0.139 against
0.129). ``[frozen]`` ``layers`` takes the names Cont, Metal1, Via1, Metal2, Via2, Metal3, Via3,
Metal4, Via4, Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2, as a run with a wrong name lists
them; ``signoff validate`` does not check them.

Whole sign-off runs
-------------------

After run signoff-11 we ran every sign-off group on the ECO at both periods, one run at a time, from
the project's checkout, with the configurations that the flow wrote (the generator of commit
c74e802 and later copies the top's power window and workload into them) and each tile report taken
from signoff-11's tile run of the same frequency. The first run at 8.695 ns passed 31 groups and
failed only ``record``, since ``runs/signoff.csv`` had no row for the ECO; the runs were then made
again with ``--record``, which wrote the ECO's rows::

    SIGNOFF PASS crenel_lcr_eco_metal: 31 passed; not applicable: rebuilt, faults, record
    SIGNOFF PASS crenel_lcr_eco_metal_125: 31 passed; not applicable: rebuilt, faults, record

=======================================  ===================  ===================
figure                                   8.695 ns             8.000 ns
=======================================  ===================  ===================
setup slack, slow corner                 +0.750 ns            +0.055 ns
hold slack, fast corner                  +0.122 ns            +0.122 ns
power over the span                      20.450 mW            21.309 mW
static drop, worst rail                  0.043%               0.046%
DRC with density, LVS                    3 of 3, 12 of 12     3 of 3, 12 of 12
=======================================  ===================  ===================

At 8.695 ns the bench passed its 12 runs on the patched RTL and the ECO's netlists, with 99.8% of
lines and 99.5% of branches covered and 30 of 30 and 18 of 20 mutants caught, and ``[frozen]``
passed 11 of 11 items with no cell added, removed, resized or moved and 68 nets rerouted.

The bench ran the flow-test patch's own checks of STATUS bit 9 on the patched RTL and on the ECO's
final netlist, and the mutant draws and coverage are those of the patched RTL.

Not run or not checked
----------------------

* The own checks (scan shift, views, flat timing) were not run on the ECO.
* The first partial runs above read the 3.0 tile runs of signoff-10 for the tile's report, which
  their groups do not judge; the whole runs read signoff-11's.
* Nine masks changed where the plan counts seven (above).
* The stand-in runs on the 3.0 top showed that a tie net named like its tie cell stops sign-off's
  netlist reader, which the 3.1 build avoids with ``spare_<cluster>_low_<n>``, and that the stand-in
  clusters, packed into full rows, left clock leaves at nine sinks. Neither concerns the 3.1 top.
