signoff-07: release 2.0 with content stamps for views and GDS, from a clean checkout
====================================================================================

Commit dae5e77 changes the flow of run signoff-06 (commit f20993a) in two ways, both recorded in
flow-01: the views, abstracts, GDS, pictures and proofs wait on content stamps of their inputs
instead of file dates, and the GDS merge and fill write no time stamps. Neither should move a
shape, and this run checks that from a clean checkout.

We cloned commit dae5e77 into a fresh folder with an empty build folder and ran
``make signoff SIGNOFF_FLAGS=--record`` there at the default eight threads. It ended with exit
status 0 in 39 min 29 s. Nothing else ran on the machine.

Parts and verdicts
------------------

==============================================  ==============  ===========
part                                            start           wall clock
==============================================  ==============  ===========
tile, RTL to filled GDS and views               14:54:59        1 min 55 s
top, RTL to filled GDS and views                14:56:54        8 min 52 s
sign-off, ``lcr_tile``                          15:05:46        5 min 32 s
sign-off, ``crenel_lcr``                        15:11:18        22 min 26 s
own checks (``make -k checks``)                 15:33:44        43 s
whole ``make signoff``                                          39 min 29 s
==============================================  ==============  ===========

Verdicts::

    SIGNOFF OPEN lcr_tile (not signed off): 26 passed; open: mutants; not applicable: lock, frozen, macros, rebuilt, levels, faults, record
    SIGNOFF OPEN crenel_lcr (not signed off): 27 passed; open: mutants, levels; not applicable: lock, frozen, rebuilt, faults, record

The open items are those of signoff-05 and signoff-06. The tile's bench caught 25 of 30, because
sign-off's proof of tile mutant 1 was stopped at its CPU limit of 11 s again (``tb/pending``,
``tool:`` row), and the top's caught 25 of 30 against 26, with the same five survivors. Every other
check passed at both levels, the power goals among them.

Against signoff-06
------------------

The final databases and DEFs of both levels, and the timing views, are byte for byte those of
signoff-06. The GDS files have the same sizes and differ only in the time fields that the writer
now leaves at zero (966 bytes in the tile's, 5,950 in the top's), and the kit's DRC and LVS pass on
them. Sign-off's figures are those of signoff-06 but for the bench's simulation time, which is
26.9 s at the tile and 34.3 s at the top (30.5 and 39.1 s in signoff-06, which had an ECO run beside
it; 33.9 and 36.2 s in signoff-05). ``--record`` wrote the same figures to ``runs/signoff.csv``,
which therefore did not change.

Own checks
----------

All passed, in 43 s: the four-state check, the span window (834,507 to 1,159,051 ns inside both
windows), the issue-spacing check (8,225 credit-bound pairs, each on 13 + max(0, 6 - gap), no
assertion fired), scan shift through all 5 chains of the tile and all 29 of the top, the TopMetal2
spacing, the IR split, the outline, flat timing in both modes at three corners (setup +0.182 ns at
slow, hold +0.100 ns at fast) and the views of both levels.

Release runs and CI
-------------------

``signoff run --release`` at both levels, on this build from a checkout of commit 703c00b (dae5e77
with records) with the locked limits and bench beside it, each with its own output folder (5 min
for the tile, 19 min for the top)::

    SIGNOFF FAIL lcr_tile (not signed off): 28 passed; failed: mutants; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF FAIL crenel_lcr (not signed off): 29 passed; failed: mutants, levels; not applicable: frozen, rebuilt, faults

A release allows no open item, so the listed mutant bars fail it; lock, goals and record passed at
both levels. The tile's release run, like this run and CI, stopped the proof of tile mutant 1 at
its CPU limit.

CI (``.ci/run``) at commit 703c00b, in a fresh clone with an empty home folder and the locked files
beside it: 16 passed, 0 failed, 8 min 42 s.

Not run here: the strict antenna deck (the layout is that of signoff-05, where it found no marker),
``make power-whole-run``, ``make clock-tree-report`` and ``make power-groups``, whose figures on the
signoff-05 build hold for this identical layout.
