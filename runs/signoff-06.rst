signoff-06: release 2.0 with the broadcast's spacing fix, from a clean checkout
================================================================================

Commit f20993a changes the RTL of run signoff-05 (commit 206800b) in one place: the broadcast's
issue-spacing assertion checks a pair of credit-bound issues only where the older command reached
the tiles before the one ahead of it ended (design review row 25). The commit also adds
``make check-bcast-spacing`` to the own checks and to CI. Synthesis of the changed RTL gave a
netlist byte for byte that of signoff-05, so the layout could not move. We ran the whole flow again
anyway, so that the release's commit has a clean-checkout run of its own.

We cloned commit f20993a into a fresh folder with an empty build folder and ran
``make signoff SIGNOFF_FLAGS=--record`` there at the default eight threads. A layout run of the ECO
flow (record crenel_lcr_eco-02) ran beside it on the same machine. It ended with exit status 0 in
41 min 52 s.

Parts and verdicts
------------------

==============================================  ==============  ===========
part                                            start           wall clock
==============================================  ==============  ===========
tile, RTL to filled GDS and views               13:00:35        2 min 16 s
top, RTL to filled GDS and views                13:02:51        9 min 21 s
sign-off, ``lcr_tile``                          13:12:12        7 min 1 s
sign-off, ``crenel_lcr``                        13:19:13        22 min 40 s
own checks (``make -k checks``)                 13:41:53        34 s
whole ``make signoff``                                          41 min 52 s
==============================================  ==============  ===========

Verdicts::

    SIGNOFF OPEN lcr_tile (not signed off): 26 passed; open: mutants; not applicable: lock, frozen, macros, rebuilt, levels, faults, record
    SIGNOFF OPEN crenel_lcr (not signed off): 27 passed; open: mutants, levels; not applicable: lock, frozen, rebuilt, faults, record

The open items are those of signoff-05. The tile's bench caught 25 of 30, because sign-off's proof
of tile mutant 1 was stopped at its CPU limit of 11 s again (``tb/pending``, ``tool:`` row), and the
top's caught 25 of 30 against 26, with the same five survivors. Every other check passed at both
levels, the power goals among them.

Against signoff-05
------------------

The final DEF of each level is byte for byte that of signoff-05, and sign-off's figures are equal
but for three:

==============================  ===================  ===================
figure                          signoff-05           signoff-06
==============================  ===================  ===================
tile, bench simulation time     33.9 s               30.5 s
top, bench simulation time      36.2 s               39.1 s
top, line coverage              99.60%               99.60% (two lines more, both reached)
==============================  ===================  ===================

The top's bench time was measured with the ECO run beside it and stays under sign-off's 40 s.
Power over the span (3.625 and 18.630 mW), setup (+0.319 and +0.182 ns at slow), hold (+0.082 and
+0.099 ns at fast), static drop, cells and dies are those of signoff-05. ``--record`` wrote the same
figures to ``runs/signoff.csv``, which therefore did not change.

Own checks
----------

All passed, in 34 s: the four-state check, the span window (834,507 to 1,159,051 ns inside both
windows), the new issue-spacing check (8,225 credit-bound pairs, 8,169 with a gap of 6 or more
cycles, 24 at exactly 6, 56 below 6 with spacings of 14 to 16 cycles, each on 13 + max(0, 6 - gap),
and no assertion fired), scan shift through all 5 chains of the tile and all 29 of the top, the
TopMetal2 spacing, the IR split, the outline, flat timing in both modes at three corners (setup
+0.182 ns at slow, hold +0.100 ns at fast) and the views of both levels.

Release runs and CI
-------------------

``signoff run --release`` at both levels, on this build from a checkout of commit 67f4aff (f20993a
with documents) with the locked limits and bench beside it, each with its own output folder (17 min
for the top)::

    SIGNOFF FAIL lcr_tile (not signed off): 28 passed; failed: mutants; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF FAIL crenel_lcr (not signed off): 29 passed; failed: mutants, levels; not applicable: frozen, rebuilt, faults

A release allows no open item, so the listed mutant bars fail it; lock, goals and record passed at
both levels. The tile's release run, like this run and CI, stopped the proof of tile mutant 1 at
its CPU limit.

CI (``.ci/run``) at commit 67f4aff, in a fresh clone with an empty home folder and the locked files
beside it: 16 passed, 0 failed, 9 min 34 s, the new issue-spacing check and its failing cases among
them.

Not run here: the strict antenna deck (the layout is that of signoff-05, where it found no marker),
``make power-whole-run``, ``make clock-tree-report`` and ``make power-groups``, whose figures on the
signoff-05 build hold for this identical layout.
