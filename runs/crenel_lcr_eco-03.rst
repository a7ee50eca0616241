crenel_lcr_eco-03: the flow-test ECO on the 3.0 top
===================================================

The block's ECO flow (``flow/crenel_lcr_eco.mk``) ran with its flow-test patch
(``tests/eco/flow_test.patch``, STATUS bit 9 CLAMPED, which no release takes) on the routed top of
release 3.0. The start was a copy of the build of run signoff-10's layout stages (the same
databases as the first grade layout, record grade-02), and the flow of commit 4449b67 ran on eight
threads. The ECO stages take the layout's period, so the patched copy was synthesized and its
repair judged at 8.000 ns. Sign-off ran on configurations of the ECO's own in the build folder, as
for crenel_lcr_eco-02, by groups, at 8.695 ns and at 8.000 ns.

What the flow did
-----------------

::

    cones: 2455 reshaped cones sent to the solver
    changed: u_regs.config_clamped$_DFFE_PP0P_ D (new)
    changed: u_regs.rdata[9]$_DFFE_PP_ D (proof)
    cones: 4 sinks, 108 gates, 1 new registers
    leaf: u_regs.config_clamped$_DFFE_PP0P_ CLK on clknet_leaf_0__00702_, now 5 sinks
    leaf: u_regs.config_clamped$_DFFE_PP0P_ RESET_B on net8706, now 8 sinks
    scan: u_regs.config_clamped$_DFFE_PP0P_ joins chain 24 ahead of u_bcast.samples\[12\]$_DFFE_PP0P_, which now holds 389 flops

The ECO added 162 cells (108 gates of the copied cones, the new flop and 53 tap buffers beside the
start registers that the new cones read) and swept 9 dead gates. The flow's extracted judgement,
with the kit's cell Liberty and sign-off's capacitance spread, found paths through touched nets
that missed at 8.000 ns, so the held repair ran on a gated top for the first time::

    extracted, worst missing path through the ECO (0 for none): setup -0.173 ns, hold 0.000 ns
    3_repair_after: setup WNS -0.136 ns, TNS -0.435 ns

It sized and added three cells (``flow_test_repair_*``) on the ECO's own cells and touched nets,
with every start cell and net held. The remaining misses in that judgement are the APB table read
(``u_apb_if.held_addr`` to ``u_feeder.table_rdata``), whose start register got a tap buffer, and
start paths into ``trk_phase`` and ``trk_if.peak`` that hold no ECO cell. The flow's judgement reads
the kit's Liberty, about 2% slower than the platform's that sign-off times with, and sign-off
passes all of them (below).

Results
-------

=====================================  ==============  ==============
figure (sign-off, slow / fast corner)  3.0 top         ECO top
=====================================  ==============  ==============
setup at 8.695 ns                      +0.627 ns       +0.627 ns
setup at 8.000 ns                      +0.061 ns       +0.061 ns
hold at the fast corner, both          +0.100 ns       +0.100 ns
frozen (ports, pins, outline,          ``-``           7 of 7, 9 removed and 1 new flop listed
placement, clock tree)
cells added, removed, moved (flow)     ``-``           162, 9, 0
nets rerouted (flow)                   ``-``           236
=====================================  ==============  ==============

Sign-off's structure, placement, antenna, equivalence, frozen and routing groups passed, its
timing groups passed at both periods (45 of 45 slack items each), and DRC with density (3 of 3)
and LVS (12 of 12) passed on the ECO's filled GDS, each tile checked as a black box against the
tile's own run of signoff-10's layout::

    PASS  frozen       7 of 7 items passed, 146 s
    PASS  lvs          12 of 12 items passed, 694 s
    PASS  drc          3 of 3 items passed, 1953 s
    figures: period_ns=8 setup_slack_ns=0.060704 hold_slack_ns=0.1

The DRC and LVS run first stopped on a missing tile report, because the ECO's configuration named a
tile run that had not been copied into the ECO's build folder. It ran again once it was there.

Not run or not checked
----------------------

* The bench, coverage, mutants, power, IR and the goals were not run on the ECO, nor a whole
  sign-off run, nor the own checks. The ECO's sign-off configurations stay in its build folder,
  as a release takes no ECO.
* The flow still copies whole fan-in cones (108 gates and 53 tap buffers for one flop and one
  changed bit) and adds no clock or reset buffer. The new flop's reset took the last free place of
  its reset net (8 sinks).
* A new flop on ``apb_clk`` and a patch that changes a clock gate's enable remain untried.
