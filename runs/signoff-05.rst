signoff-05: release 2.0 from a clean checkout
=============================================

We cloned commit 206800b into a fresh folder with an empty build folder and ran
``make signoff SIGNOFF_FLAGS=--record`` there at the default eight threads. It built the tile and
the top from the RTL to filled GDS and views, ran the sign-off command on the tile and then on the
top, and then the own checks. It ended with exit status 0 in 36 min 46 s.

Parts and verdicts
------------------

==============================================  ==============  ===========
part                                            start           wall clock
==============================================  ==============  ===========
tile, RTL to filled GDS and views               10:53:37        1 min 49 s
top, RTL to filled GDS and views                10:55:26        8 min 48 s
sign-off, ``lcr_tile``                          11:04:14        5 min 15 s
sign-off, ``crenel_lcr``                        11:09:29        20 min 23 s
own checks (``make -k checks``)                 11:29:52        31 s
whole ``make signoff``                                          36 min 46 s
==============================================  ==============  ===========

Verdicts::

    SIGNOFF OPEN lcr_tile (not signed off): 26 passed; open: mutants; not applicable: lock, frozen, macros, rebuilt, levels, faults, record
    SIGNOFF OPEN crenel_lcr (not signed off): 27 passed; open: mutants, levels; not applicable: lock, frozen, rebuilt, faults, record

The clone has no locked limits beside it, so its runs report the lock check as not applicable.
Neither level is SIGNOFF PASS. The only open item at each level is the mutant bar over all modules:

* The tile's bench caught 25 of 30 in this run. Sign-off's proof of tile mutant 1 (the dump gate held
  open) ended undecided here, as in five other runs on the same RTL and bench, and equivalent in one
  (26 of 30, the bar met). ``tb/pending`` lists it under a ``tool:`` row.
* The top's bench caught 25 of 30, against 26. Four survivors sit on the tiles' far write terms and a
  far select bit, which only a verification candidate on that lane and entry reaches, and the fifth
  is bit 22 of the ENERGY read data. ``tb/pending`` lists the miss, with the reasons in the bench
  notes.

Every other check passed at both levels, the power goals among them. The top's ``levels`` check is open only because the tile's run is.

Figures
-------

==========================  ===================  ======================
figure                      ``lcr_tile``         ``crenel_lcr``
==========================  ===================  ======================
power over the span (goal)  3.625 mW (5.0)       18.630 mW (30.0)
setup slack, slow           +0.319 ns            +0.182 ns
setup slack, typical        +1.219 ns            +1.658 ns
setup slack, fast           +1.647 ns            +2.166 ns
hold slack, slow            +0.339 ns            +0.273 ns
hold slack, typical         +0.170 ns            +0.166 ns
hold slack, fast            +0.082 ns            +0.099 ns
shift, worst setup / hold   +16.797 / +0.082 ns  +10.128 / +0.099 ns
static drop, worst rail     0.020%               0.035%
die                         937.92 x 468.72 um   3,273.60 x 1,636.74 um
cells synthesized / placed  12,993 / 15,257      13,791 / 23,036
coverage, lines / branches  100% / 100%          99.6% / 99.3%
mutants, all / control      25 of 30 / 15 of 20  25 of 30 / 18 of 20
bench simulation time       33.9 s               36.2 s
throughput, workload run    3,080 kchips/s       3,080 kchips/s
==========================  ===================  ======================

The bench's runs took 36.2 s of simulation together at the top, under the 40 s that sign-off asks
for, and 33.9 s at the tile.

Own checks
----------

All passed, in 31 s after the two sign-off runs:

* four-state check after reset, and the span window (834,507 to 1,159,051 ns inside both windows),
* scan shift through all 5 chains of the tile (688 cycles) and all 29 of the top (784 cycles), and
  the STIL descriptions against the chains,
* TopMetal2 spacing (no place under 5 um), the IR split (0.020% in the tile, 0.035% in the top, each
  under 1%), the outline (12 of 12, the tile at 51.9%, channels at most 39.84 um),
* flat timing across the tile boundary in both modes at three corners: functional setup +0.182 ns at
  slow (across the boundary +0.391 ns, into ``u_tile2/u_word_gate``) and hold +0.100 ns at fast,
* the views of both levels (27 checks each).

Reproduced
----------

The tile's final DEF is byte for byte that of the trial builds of record crenel_lcr-08 and of the
first clean-checkout attempt. The top's differs from them by the south strip's VDD strap (commit
206800b). ``--record`` wrote ``runs/signoff.csv`` anew for both levels, and the routed pictures of
both levels in ``doc/pictures/`` come from this run.

Attempts before this one
------------------------

A first clean checkout of commit eab94e8 built layouts byte for byte those of the trial, and its
tile's sign-off failed the mutant bar, which ``tb/pending`` did not list then (25 of 30); it was
stopped during the top's DRC. A second, of commit 7dd5f8e with the ``tool:`` row, was stopped during
the layout when the trial's own checks found the south strip's strap (record crenel_lcr-08).

The kit's antenna deck with diodes not counted as protection ran by hand on this run's top GDS,
tiles included, after the run, in 14 min 15 s: no marker in any of its 32 categories.

Release runs and CI
-------------------

``signoff run --release`` at both levels, on this build from a checkout of commit 935dec5 with the
locked limits and bench beside it, each with its own output folder::

    SIGNOFF FAIL lcr_tile (not signed off): 28 passed; failed: mutants; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF FAIL crenel_lcr (not signed off): 29 passed; failed: mutants, levels; not applicable: frozen, rebuilt, faults

A release allows no open item, so the listed mutant bars fail it; lock, goals and record passed at
both levels. CI (``.ci/run``) at commit 935dec5, in a fresh clone with an empty home folder and the
locked files beside it: 15 passed, 0 failed, 9 min 21 s.
