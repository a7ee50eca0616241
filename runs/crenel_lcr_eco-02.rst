crenel_lcr_eco-02: the flow-test ECO on the gated 2.0 top
=========================================================

This is the first run of the ECO flow (``flow/crenel_lcr_eco.mk``) on a top with clock gates. The
patch ``tests/eco/flow_test.patch`` tests the flow and is no change to the product. It adds STATUS
bit 9, CLAMPED, which a CONFIG write sets when it clamps a field and clears when it clamps none.
Its new flop ``u_regs.config_clamped`` sits behind the CONFIG gate (``u_regs.u_config_gate``), and
the read-data bit ``u_regs.rdata[9]`` that now reads it sits behind the read gate
(``u_regs.u_read_gate``). The patched bench checks the bit from reset and after each clamping
write. All twelve bench runs pass on the patched RTL in the simulator and in sign-off's bench
group, and the patched APB run fails with five errors on the unpatched RTL.

The stages ran on a copy of the signed-off 2.0 build (run signoff-05), with the flow of commit
5248523. This record gives what failed on a gated top and what we changed, and sets the ECO
against the 2.0 top. Sign-off ran on a configuration of the ECO's own, by groups, and no whole
run was made.

Cones
-----

Synthesis of the patched copy gives 13,773 cells against 2.0's 13,791 (sign-off's count). The
comparison finds exactly the expected set, and as in ECO 1 only the solver tells the read-data bit
apart::

    cones: 2173 reshaped cones sent to the solver
    changed: u_regs.config_clamped$_DFFE_PP0P_ D (new)
    changed: u_regs.rdata[9]$_DFFE_PP_ D (proof)
    cones: 4 sinks, 125 gates, 1 new registers

The flow still copies whole cones. The 125 gates are the cone of ``rdata[9]`` and the new flop's
load logic, and 53 start registers that they read got a tap buffer each, so the ECO adds 179
cells for one flop and one changed bit. Nine gates of the old ``rdata[9]`` cone were swept.

Clock, reset and scan on the gated top
--------------------------------------

New cells were named with the fixed prefix ``eco1_``, and the routing and repair stages took every
other cell for a start cell, so new flops under their RTL names were locked and held like 2.0
cells. The prefix is now ``ECO_NAME`` (here ``flow_test``, from the patch's file name), and every
new cell carries an ``eco_cell`` property that the later stages read.

A new flop now takes its clock, reset and scan enable from a flop of its own module and its own
clock (``u_regs.dwell_search[0]``). The first stage then stopped::

    leaf: u_regs.config_clamped$_DFFE_PP0P_ CLK on clknet_leaf_1__00702_, now 6 sinks
    FLOW FAIL: ECO: no RESET_B leaf near u_regs.config_clamped$_DFFE_PP0P_ has room

The flow had never checked a new flop's reset against the fanout limit of 8. That flop's reset
net and every net up to four buffers above it carry eight sinks (230 of the top's 574 buffered
reset nets do), so a search among siblings at one depth found nothing. The reset pin now goes to
the nearest net with room anywhere in its tree (``reset_tree1_0_8991``, seven sinks, about 150 um
away beside ``u_mbist``). With the old choice of sibling the flop would have taken its reset from
``u_regs.done``, whose net has seven sinks.

The clock leaf search now climbs buffers only, up to three, so it cannot pass a clock gate and a
flop behind a gate stays on that gate's branch. It keeps the leaf depth, and takes the gate's own
output where the gate drives flops directly, which the old search could never choose. The flop
went to a leaf of the CONFIG gate's branch, next to the ``dwell_*`` flops.

The scan step traced only the eight ``core_clk`` chains, so a new flop behind one of the two
``apb_clk`` gates would have joined a ``core_clk`` chain. It now traces all nine chains with the
clock port of each, through trees and gates, and a flop joins a chain of its own clock. A trace
that stops short of its ``scan_out`` port fails the stage. All nine traced in full, and the flop
joined chain 24 (389 flops). The own scan check shifted 29 chains over 786 cycles.

Timing
------

The flow's extracted judgement, with sign-off's capacitance spread, read one miss::

    u_regs.irq_level$_DFF_PP0_/D (sg13g2_sdfrbpq_1)   10.10   10.13   -0.03 (VIOLATED)

The path runs from ``u_trk_if.valid_in`` on the early branch to ``u_regs.irq_level`` and holds no
ECO cell. The same judgement on the signed-off 2.0 top reads it at -0.020 ns, because the layout
reads the kit's cell Liberty, about 2% slower than the platform's that sign-off times with.
Sign-off passes it at +0.182 ns on 2.0 and +0.175 ns on the ECO. The repair ran, held every start
cell and net as it must, and changed nothing. It now starts only on a miss through an ECO cell or
a touched net, and lists the others for sign-off::

    start path, left to sign-off: max u_regs.irq_level$_DFF_PP0_/D -0.027 ns
    no miss on a path through the ECO: the routed ECO is kept as it is

The final DEF was the same with both repair scripts. The path lost 7 ps in sign-off. Its data
arrive 12 ps later, mostly at ``_21755_`` and ``rebuffer8327``, whose output nets carry 0.7 fF more
after the reroute, and its capture clock arrives 6 ps later, since the trunk nets above it carry
up to 3.8 fF more beside the new wires.

The first stage moved ``flow_test_11444`` (a ``nor4_1`` of the cone) 92.6 um, since no free place
was nearer. Its paths meet sign-off's timing.

Make on a copied build
----------------------

The tile's views and GDS are made by rules that go by file dates, and the fresh worktree's
sources are newer than the copied build. The first two ECO calls rebuilt the tile's view
constraints, its three timing views and its abstracts. The timing views and the hand-off abstract
equal the files whose hashes sign-off recorded in signoff-05. The layout copy of the abstract and
the view constraints have no recorded hash, and come from the same session and a filter of the
committed constraints. The later calls held every tile and top file as old (``make -o``), which
would otherwise also have redone the tile's GDS. The content stamps of the synthesis and layout
stages of both levels all matched.

Results
-------

Sign-off ran in four runs by groups, each with its own output folder, and every group passed:
design, bench, size, gatesim, equiv, rtl, structure, crossings, frozen, placement, macros, grid,
routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc,
constrained, exceptions and goals. The goals group failed in the two runs that measured only some
of its figures, and passed 7 of 7 in the run that held frozen, placement, bench and power with it
(179 cells added against 350, 9 removed against 30, none moved, 333 nets rerouted against 600,
and 18.633 mW against 30.0 mW)::

    PASS  frozen       7 of 7 items passed, 133 s
    PASS  gatesim      24 of 24 items passed, 278 s
    PASS  lvs          12 of 12 items passed, 665 s
    PASS  drc          3 of 3 items passed, 1292 s
    PASS  goals        7 of 7 items passed, 0 s
    figures: period_ns=8.695 setup_slack_ns=0.17522 hold_slack_ns=0.099242

Slack is sign-off's worst in each mode and corner, with the slow corner at maximum RC and the fast
one at minimum RC. The 2.0 column is run signoff-05.

=====================================  ==============  ==============
figure                                 2.0 top         ECO top
=====================================  ==============  ==============
setup, func, slow                      +0.182 ns       +0.175 ns
setup, func, typical                   +1.658 ns       +1.657 ns
setup, func, fast                      +2.166 ns       +2.166 ns
hold, func, slow                       +0.273 ns       +0.273 ns
hold, func, typical                    +0.166 ns       +0.166 ns
hold, func, fast                       +0.099 ns       +0.099 ns
setup, shift, slow                     +10.128 ns      +10.128 ns
setup, shift, typical                  +13.989 ns      +13.988 ns
setup, shift, fast                     +16.114 ns      +16.114 ns
hold, shift, slow                      +0.273 ns       +0.273 ns
hold, shift, typical                   +0.166 ns       +0.166 ns
hold, shift, fast                      +0.099 ns       +0.099 ns
cells placed (tiles apart)             23,036          23,206
cells added, removed, moved            ``-``           179, 9, 0
nets rerouted                          ``-``           333
cell area                              383,163 um2     384,618 um2
wire length                            2,488,278 um    2,509,639 um
clock gates (none added)               46              46
static drop, worst rail                0.035%          0.035%
power over the span, typical           18.630 mW       18.633 mW
DRC (kit deck), LVS                    clean, pass     clean, pass
=====================================  ==============  ==============

The flow counts 254 rerouted nets, those whose pins changed. Sign-off's 333 also counts
neighbours that the router moved. The own checks pass on the ECO: four-state, scan shift,
TopMetal2 spacing, IR split, outline, views and the scan description. Flat timing across the tile
boundary passes in both modes at all three corners, with the worst crossing path at +0.378 ns
setup at the slow corner (2.0: +0.391 ns) and +0.269 ns hold at the fast one.

Stage times, on eight threads:

=========================================  ==========
stage                                      wall time
=========================================  ==========
patched copy and synthesis                 4 s
cone comparison, with the solver           2 min 5 s
cones, placement, leaves and scan          2 s
detailed route and antennas                3 s
repair judgement and final stage           9 s
GDS merge and fill                         8 min 4 s
hand-off views                             17 s
own checks                                 29 s
=========================================  ==========

Not run or not checked
----------------------

* The repair itself did not run on a path through the ECO, since none missed, so the held repair
  is untried on a gated top.
* A new flop on ``apb_clk``, a patch that changes a clock gate's enable and a branch whose leaves
  are all full (the flow adds no buffer and stops) were not exercised.
* Sign-off's lock, coverage, mutant, levels and record groups did not run, nor a whole run, nor the
  strict antenna deck.

The stages ran again with the flow as committed and gave the same final DEF. The GDS made again
from it carries new write dates, so its bytes differ from the GDS judged above, and sign-off's DRC
and LVS passed on it too (3 of 3 and 12 of 12 items).
