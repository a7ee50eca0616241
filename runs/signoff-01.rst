signoff-01: make signoff on the frozen RTL
==========================================

We ran ``make signoff SIGNOFF_FLAGS=--record`` at commit 939485a, on the RTL frozen at feb9f49.
The layout stages of both levels found their inputs unchanged and rebuilt nothing, so the run
judged the tile of lcr_tile-03 and the top of crenel_lcr-06 as last routed (commit c1aee32). It
then ran the sign-off command on the tile and on the top, and the own checks (``make checks``).
The whole target took 34 minutes on the shared machine, 28 of them in the top's DRC. It ended
with exit status 0, because an open verdict is not a failure of the target.

Verdicts::

    SIGNOFF PASS lcr_tile: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record
    OPEN  mutants      1 of 2 items passed, 567 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
    SIGNOFF OPEN crenel_lcr (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record

The top's only open item is its mutant score. The five survivors change nothing that the
interface lets a test see at the ports, and two rounds of targeted tests caught none of them (see
the testbench notes). The row in ``signoff/pending`` says so. The levels check passed on the
tile's passing report, and the top's LVS passed with the tile as a checked black box.

==========================================  ===============  ===============
figure                                      lcr_tile         crenel_lcr
==========================================  ===============  ===============
synthesized cells (size check)              14,985           15,390
registers                                   1,747            3,191
setup slack, func, slow / typ / fast (ns)   +0.290 / +1.921 / +2.653   +0.100 / +1.472 / +1.904
hold slack, func, slow / typ / fast (ns)    +0.358 / +0.200 / +0.111   +0.259 / +0.159 / +0.104
setup slack, shift, slow (ns)               +15.340          +10.589
hold slack, shift, fast (ns)                +0.111           +0.104
static drop, worst rail                     0.017%           0.048%
power on the workload, typical (mW)         6.26             47.58
DRC markers, router violations              0, 0             0, 0
lines / branches covered                    100% / 100%      99.4% / 99.0%
mutants, all / control                      27 of 30 / 16 of 20   25 of 30 / 18 of 20
workload figure (kchips/s)                  3,080            3,080
==========================================  ===============  ===============

Own checks in the same run:

==============================  ==========================================================
check                           result
==============================  ==========================================================
four-state, after reset         pass, no control output unknown
scan chains, tile               pass, 5 chains, shift simulated over 708 cycles
scan chains, top with tiles     pass, 29 chains, shift simulated over 782 cycles
TopMetal2 spacing, top GDS      pass, no pair closer than 5 um beside a line over 5 um wide
IR split                        pass, tile 0.017% plus top 0.048% per rail, under 1% each
outline                         pass, 12 of 12 (tile 2.001:1 at 51.6% placed, top 2.000:1, widest channel 39.84 um)
flat timing, func               setup WNS +0.065 ns at slow, hold WNS +0.090 ns at fast
flat timing, shift              setup WNS +11.589 ns at slow, hold WNS +0.090 ns at fast
==============================  ==========================================================

Flat timing shows what neither level shows alone: the worst setup path is a tile's register-file
loop, 0.225 ns worse than in the tile's own run (+0.290 ns), because the top's tree reaches the tile
pins differently from the ideal port clock of the tile's view. It still meets.

Not run here: a rebuild from a clean checkout (the stages were up to date), metal density and fill,
and a measurement of the tracking outputs against the ``core_clk`` pin rather than against the
mean clock arrival.

After this run we added ``make check-pin-timing`` to ``make checks``. It times the tracking ports of
the same build from the ``core_clk`` pin rather than from the main tree's mean arrival, and fails::

      input setup   worst slack   2.464 ns at slow_1p08V_125C
      input hold    worst slack   0.074 ns at slow_1p08V_125C
      output setup  worst slack  -0.818 ns at slow_1p08V_125C
      output hold   worst slack   2.975 ns at slow_1p08V_125C
      input hold    worst slack  -0.017 ns at fast_1p32V_m40C
    PIN TIMING FAIL: a tracking port misses its budget counted from the core_clk pin

The output registers sit on the early branch (0.26 ns from the pin on this path), and hold repair
against the main tree's mean (1.82 ns) put four ``sg13g2_dlygate4sd3_1`` behind each of them, so
``trk_phase[5]`` leaves 3.60 ns after the pin edge against 2.78 ns. ``make signoff`` therefore now
ends with a failure until the tracking budgets count from the early branch; the miss stands in
``signoff/pending`` as ``trk_pin_timing``.
