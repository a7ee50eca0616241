crenel_lcr-07: tracking port budgets from the core_clk pin
==========================================================

The locked limits now time the ``trk_*`` ports against the ``core_clk`` pin. The 17 tracking port
registers hang on their own early branch, so the modem sees them about 0.4 ns after the pin, while
the main tree reaches the top's flops about 1.8 ns after it. Until this run the constraints counted
the tracking budgets from the main tree's mean arrival. Hold repair then saw the outputs' hold
window open 1.8 ns after the pin and put four delay cells behind each output register, and the
outputs missed by 0.818 ns when timed from the pin (``make check-pin-timing``, build of signoff-01).

Fix
---

* Both modes constrain the tracking ports with a plain ``-clock core_clk`` and no reference
  register (commits a83adfa and 7ab4637). Before the tree is built this is the same constraint as
  before, so synthesis and placement did not change.
* The top was rebuilt with ``make top-final top-gds`` at eight threads (1 min 46 s from synthesis to
  GDS). The clock-tree stage reads the constraints again once the tree is built, so hold repair now
  sees the window from the pin.
* The own check ``make check-pin-timing`` and its pending row were removed. Sign-off now times these
  ports from the pin itself (``slack`` items output_setup, output_hold, setup and hold of each mode
  and corner, and ``sdc`` for the budgets), and its ``[[timing.offset]]`` entry still exempts the
  17 registers from the mean-arrival rule of ``clocks``.

The first sign-off timing pass on the rebuilt top failed output hold in shift mode
(-0.747 ns at slow, ``trk_phase[1]``), since the shift constraints still counted these ports from the
mean arrival. The shift constraints and the configuration's shift entry for ``trk_*`` now count from
the pin too, and the second pass passed all 45 slack items.

Results
-------

``signoff run signoff/crenel_lcr.toml --only slack,sdc,clocks,electrical,constrained,exceptions,corners,parasitics``
on the rebuilt top (commit 7ab4637), all eight checks passed. The tracking figures come from the
same extracted netlist and SPEF timed from the pin, worst over the tracking ports.

==========================================  =================  ================
figure                                      signoff-01 build   this build
==========================================  =================  ================
tracking output setup, slow                 -0.818 ns          +1.704 ns
tracking output hold, fast                  \-                 +0.307 ns
tracking input setup, slow                  \-                 +1.799 ns
tracking input hold, fast                   -0.017 ns          +0.226 ns
delay cells behind the 10 output registers  39                 0
delay cells ahead of the 7 input registers  0                  7 (one ``dlygate4sd3_1`` each)
top setup slack (sign-off, all modes)       +0.100 ns          +0.171 ns
top hold slack (sign-off, all modes)        +0.104 ns          +0.073 ns
top cells (final netlist)                   23,270             23,186
early branch, latest arrival, slow (flow)   0.414 ns           0.415 ns
==========================================  =================  ================

The inputs now need hold padding, since their registers are clocked 0.4 ns after the pin while the
modem may change an input right at the pin edge. Hold repair keeps the SRAMs' 0.1 ns margin
everywhere, which left +0.226 ns on these inputs at the fast corner, so one delay cell per input
is more than the least padding would be. We kept it, because a single repair margin is simpler
and the inputs' setup keeps 1.8 ns. The worst hold of the top is now an SRAM data input
(``u_feeder.g_sram[4]`` ``A_DIN[10]``, +0.073 ns at fast, both modes), which the repair's SRAM
margin covers.

Shift-mode hold at the fast corner on the final extracted layout is +0.073 ns (same SRAM input).
