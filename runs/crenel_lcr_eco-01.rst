crenel_lcr_eco-01: the HANDOVER ECO on the routed 1.0 top
=========================================================

The ECO of release 1.1 puts IRQ_STATUS and IRQ_ENABLE bit 5 into the routed top of release 1.0
(run signoff-03), by the stages of ``flow/crenel_lcr_eco.mk`` on the 1.0 build. This record gives
what failed on the way to the first layout that passed sign-off's timing, electrical and frozen
checks, and compares the signed-off ECO with the 1.0 top, both from run signoff-04.

Finding the changed registers
-----------------------------

The patched RTL synthesizes to 15,314 cells against 1.0's 15,311. A first comparison of the two
netlists called a register changed when its cone read other registers or ports, and found 561,
most of them ``u_feeder.read_data[*]``: synthesis had reshaped logic that the patch does not touch,
and left some cones reading a register on which they do not depend. The comparison now goes by
function. Cones of the same shape are equal, random words (evenly weighted and weighted towards
0 or 1) find most differences, and an SMT solver takes the 2,861 reshaped cones that the words
could not tell apart. It finds exactly the expected set::

    changed: u_regs.irq_level$_DFF_PP0_ D (function)
    changed: u_regs.rdata[5]$_DFFE_PP_ D (proof)
    cones: 8 sinks, 180 gates, 2 new registers

``rdata[5]`` differs only for a read of IRQ_STATUS or IRQ_ENABLE, one address in 2^14, which no
random word reached: only the proof found it.

Scan
----

The first trace of the ``core_clk`` chains stopped after 5 to 224 flops in four of the eight
chains, because hold repair had put inverter pairs between some flops. The trace now follows
inverters and checks their parity. The two new flops join chain 25 (387 to 389 flops), ahead of
the nearest chain flop, and the own scan shift check passes all 29 chains.

Timing
------

The first extracted timing of the routed ECO missed by 3.6 ns::

    u_regs.irq_level$_DFF_PP0_/D (sg13g2_sdfrbpq_1)    10.02   11.70   -1.68 (VIOLATED)
    u_regs.irq_status[5]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)    9.75   10.88   -1.13 (VIOLATED)
    trk_lock (output)                       2.78    3.51   -0.73 (VIOLATED)

The new gates are the synthesized netlist's, sized for short wires, and the cones reach from the
APB slave in the north and the tracking registers at the west edge to ``u_regs``, with single-size
inverters driving up to 0.17 pF. The new loads on ``u_handover.trk_lock`` put 0.47 pF on the net
that drives the port. Repair without restraint mended it with 340 buffers, most of them on 1.0
nets. What we changed, in order:

* New cells start at the mean of their neighbours, over a few rounds, rather than of their placed
  neighbours only.
* Repair holds every start cell and net (do-not-touch), so that it can size and buffer only the
  new logic: 11 cells resized, no buffer on a 1.0 net.
* The repair judges timing with sign-off's capacitance spread (12% up at the slow corner, down at
  the fast one), since the first ECO that passed the flow's nominal check missed sign-off's setup
  by 0.161 ns (``held_addr[11]`` to ``irq_level``).
* A start register that a new cone reads gets a buffer of its own beside it, which drives only the
  new loads. A first try took the nearest existing buffer of the register's signal instead, which
  loaded a 1.0 buffer (``rebuffer2603``, 207 fF on a ``buf_1``) and made a 1.0 path miss sign-off
  by 0.085 ns; that try also tied a new buffer's input to its own output in three places, which
  the final stage's constraint check stopped as untimed loops.
* Each new flop goes to the nearest ``core_clk`` leaf with room under the fanout limit of 8.
  Hanging both on the leaf of ``u_regs.done`` gave it 10 sinks, which sign-off's electrical check
  failed.

Sign-off's timing on the last layout, before the whole run::

    PASS  electrical   19 of 19 items passed
    PASS  slack        45 of 45 items passed
    PASS  frozen       7 of 7 items passed
    figures: period_ns=8.695 setup_slack_ns=0.068094 hold_slack_ns=0.096205

=======================================================  ==========  ==========  ===================
try                                                      setup (ns)  hold (ns)   cells added/removed
=======================================================  ==========  ==========  ===================
placed neighbours only, free repair, nominal judgement   +0.333      +0.101      182 + 340 / 27
free repair with sign-off's spread                       +0.156      +0.080      182 + 409 / 27
held repair, nominal, nearest buffer and own tap midway  -0.161      +0.096      241 / 20
as above, leaf with room, sign-off's spread              +0.014      +0.095      not counted
nearest buffer and own tap beside the register           -0.085      +0.097      not counted
own tap beside the register only (kept)                  +0.068      +0.096      257 / 27
=======================================================  ==========  ==========  ===================

The first two rows are the flow's own extracted figures, worst over both corners (the sign-off
command was not run on them), and the others are sign-off's. Run signoff-04 rebuilt the last layout from a clean checkout,
byte for byte the same final DEF.

1.0 against the ECO
-------------------

Both columns come from run signoff-04 (``make signoff SIGNOFF_FLAGS=--record`` in a clean checkout of
commit 839cd0d), the 1.0 top's from ``signoff/crenel_lcr.toml`` and the ECO's from
``signoff/crenel_lcr_eco.toml``. Slack is sign-off's worst over each mode and corner, with the slow
corner at maximum RC and the fast one at minimum RC.

=====================================  ==============  ==============
figure                                 1.0 top         ECO top
=====================================  ==============  ==============
setup, func, slow                      +0.113 ns       +0.068 ns
setup, func, typical                   +1.763 ns       +1.763 ns
setup, func, fast                      +2.308 ns       +2.318 ns
hold, func, slow                       +0.268 ns       +0.268 ns
hold, func, typical                    +0.159 ns       +0.159 ns
hold, func, fast                       +0.088 ns       +0.096 ns
setup, shift, slow                     +9.864 ns       +9.854 ns
setup, shift, typical                  +13.755 ns      +13.748 ns
setup, shift, fast                     +15.910 ns      +15.906 ns
hold, shift, slow                      +0.268 ns       +0.268 ns
hold, shift, typical                   +0.159 ns       +0.159 ns
hold, shift, fast                      +0.088 ns       +0.096 ns
cells placed (tiles apart)             23,755          23,985
cells added, removed, moved            ``-``           257, 27, 0
nets rerouted                          ``-``           545
cell area                              385,486 um2     387,558 um2
wire length                            2,698,315 um    2,743,694 um
static drop, worst rail                0.060%          0.060%
power on the workload run, typical     45.96 mW        45.99 mW
DRC (kit deck), LVS                    clean, pass     clean, pass
=====================================  ==============  ==============

The worst setup path of the ECO is the 1.0 path from ``u_core_reset.stage2`` to
``u_tile1/core_rst_n``, whose slack fell from +0.113 to +0.068 ns. ``u_regs.irq_status[5]`` joined
the clock leaf ``clkbuf_leaf_341_core_clk``, which also clocks ``u_core_reset.stage2``: the leaf's
load rose from 31.7 to 38.4 fF and the launch clock came 23 ps later. The register's output net
carries 1 fF more after the ECO's routing, and the path's first three cells took 22 ps more. The fast corner's
worst hold moved to another path and rose by 8 ps. The 2.3% more wire is the new cones' wiring
and the rerouted nets. The testbench with the HANDOVER checks, gate simulation, coverage (99.6% of
lines, 99.5% of branches) and the mutants (29 of 30, 18 of 20, the same three survivors as 1.0) all
pass on the patched RTL.

Not run on the ECO: a dynamic drop analysis. The strict antenna deck, run by hand on the ECO's GDS
of signoff-04, found no marker (record signoff-04).
