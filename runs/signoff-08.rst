signoff-08: the 2.0 design with a bench that reaches every verification place
==============================================================================

Commit db1c27b keeps the RTL, constraints and flow of release 2.0 (commit dae5e77) and changes the
bench: a sweep in the same_tile run that reaches all 1,024 verification places (64 steps of four
verification periods), two BISTs cut short by a core reset in the bist run, and shorter stimulus
in eight other runs. ``tb/pending`` has no rows. We cloned the commit into a fresh folder with an
empty build folder and ran ``make signoff SIGNOFF_FLAGS=--record`` there at the default eight
threads. It ended with exit status 0 in 47 min 20 s. An early run of the top's mutant group shared the
machine in the first 8 minutes, during the layout, and other bench builds shared it from 19:59 on,
after both levels' bench groups had run.

Verdicts
--------

::

    SIGNOFF PASS lcr_tile: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS crenel_lcr: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

Both levels are signed off for the first time since release 1.1. The clone has no locked limits
beside it, so the lock check is not applicable there.

=========================  ====================  ====================  ====================
figure                     tile, signoff-07      tile, signoff-08      top, signoff-08
=========================  ====================  ====================  ====================
lines / branches           100% / 100%           100% / 100%           99.8% / 99.5%
mutants, all               25 of 30              27 of 30              30 of 30 (25 before)
mutants, control           15 of 20              15 of 20              18 of 20 (18 before)
bench, CPU time of runs    26.9 s                40.8 s                36.2 s (34.3 s before)
=========================  ====================  ====================  ====================

The tile catches 27 of 30 without the proof of mutant 1, which sign-off stopped at its CPU limit
of 11 s once more, so the ``tool:`` row has left ``tb/pending``. Its survivors are mutants 1, 20 and
22, and 90, 96, 97, 106 and 107 of the control draw, each with the reason of release 2.0. The top
catches every mutant of its draw: the sweep catches 2, 22, 23 and 29, and the cut BISTs catch 25.
Its control survivors are 90 and 92, as in releases 1.1 and 2.0. Lines ``rtl/search.v:200`` and
``201`` are now covered, and the feeder's lines 251 and 252 and branch 240 stay uncovered, for the
reason given in ``tb/README.rst``.

Every other figure equals signoff-07's: setup +0.319 ns and +0.182 ns at slow, hold +0.082 ns and
+0.099 ns at fast, span power 3.625 mW and 18.630 mW, 3,080 kchips/s. The final databases, DEFs,
GDS files, netlists, SPEF and timing views of both levels are byte for byte those of signoff-07.

The bench's time
----------------

Sign-off noted at the tile: "the runs took 41 s in all; over 40 s makes gatesim and mutants slow".
The figure is the sum of the twelve runs' CPU time, 40.8 s at the tile and 36.2 s at the top for
the same bench. The simulated time fell from 8,250.4 us (signoff-07's bench) to 8,011.5 us, but the
sweep's cycles are about twice as dear as the bench's average, because the tiles and the energy
store work in nearly every cycle. The host also ran slower this evening: the bench of signoff-07
took 29.9 s one run after another on it at 17:45 and 41.4 s at 19:20, with the decision run alone at
6.1 s and then 10.2 to 11.9 s.

Two further cuts followed before the release, every check kept: the decision_wide case with its
four tied candidates in one tile and a table load of only the groups that its verification periods
read (2,560 code writes down to 488), and the place sweep in 32 steps of eight verification periods
in place of 64 of four. Run signoff-09 signs off that bench.

Own checks
----------

All passed: the four-state check, the span window (834,507 to 1,159,051 ns inside both windows),
the issue-spacing check, scan shift through all 29 chains, the TopMetal2 spacing, the IR split, the
outline, flat timing in both modes at three corners, the views of both levels and the scan
descriptions.

Not run here: the release runs and CI, which ran on signoff-09's build and commit, and the strict
antenna deck, since the layout is that of signoff-05.
