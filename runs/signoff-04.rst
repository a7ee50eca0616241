signoff-04: make signoff with the HANDOVER ECO, from a clean checkout
=====================================================================

We cloned commit 839cd0d into a fresh folder with an empty build folder and ran
``make signoff SIGNOFF_FLAGS=--record`` there at the default eight threads. It built the tile and
the 1.0 top from the RTL, then the ECO of release 1.1 on the routed 1.0 top, ran the sign-off
command on the tile, the 1.0 top and the ECO top, and then the own checks of both tops. It ended
with exit status 0: all three SIGNOFF PASS and every own check passed.

What changed since signoff-03
-----------------------------

* The ECO: ``eco/rtl.patch`` and ``eco/tb.patch``, the stages of ``flow/crenel_lcr_eco.mk`` and the
  configuration ``signoff/crenel_lcr_eco.toml`` (record crenel_lcr_eco-01). The 1.0 RTL and flow
  are unchanged, and the top's settings moved into ``signoff/crenel_lcr_common.toml``, which both
  tops include.
* The bench in ``tb/`` gained the checks that catch tile mutants 12 and 97 (``tb/README.rst``,
  section "Surviving mutants"); the 1.0 top and the tile run it.

Parts and verdicts
------------------

==============================================  ==============  ===========
part                                            start           wall clock
==============================================  ==============  ===========
tile, RTL to filled GDS and views               03:52:38        3 min 2 s
1.0 top, RTL to filled GDS and views            03:55:40        10 min 51 s
ECO top, stages, filled GDS and views           04:06:31        13 min 25 s
sign-off, ``lcr_tile``                          04:19:56        5 min 39 s
sign-off, ``crenel_lcr``                        04:25:35        25 min 17 s
sign-off, ``crenel_lcr_eco``                    04:50:52        25 min 27 s
own checks (``make -k checks eco-checks``)      05:16:19        1 min 10 s
whole ``make signoff``                                          84 min 51 s
==============================================  ==============  ===========

The machine ran a CI run and other jobs beside it at times, so the wall clocks are longer than in
signoff-03. Verdicts::

    SIGNOFF PASS lcr_tile: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS crenel_lcr: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
    SIGNOFF PASS crenel_lcr_eco: 30 passed; not applicable: lock, rebuilt, faults, record

The clone has no locked limits beside it, so the runs report the lock check as not applicable.

Release 1.0 reproduced
----------------------

``--record`` wrote ``runs/signoff.csv`` again. The rows of ``lcr_tile`` and ``crenel_lcr`` came out
unchanged, and the final DEFs of both levels, the top's final netlist and the tile's SPEF are byte
for byte those of signoff-03. The new rows are those of ``crenel_lcr_eco``. The ECO's final DEF is
byte for byte that of the trial build of record crenel_lcr_eco-01, so the ``[frozen]`` exceptions
listed by name in its configuration held.

The ECO
-------

=====================================  ==================  ==================
figure                                 1.0 top             ECO top
=====================================  ==================  ==================
setup slack, func, slow                +0.113 ns           +0.068 ns
hold slack, func, fast                 +0.088 ns           +0.096 ns
flat timing with the tiles, func       +0.148 / +0.088 ns  +0.115 / +0.096 ns
cells added, removed, moved            ``-``               257, 27, 0 (at most 350, 30, 0)
nets rerouted                          ``-``               545 (at most 600)
static drop, worst rail                0.060%              0.060%
power on the workload run, typical     45.96 mW            45.99 mW
DRC, LVS                               clean, pass         clean, pass
coverage, lines and branches           99.6% / 99.5%       99.6% / 99.5%
mutants caught                         29 of 30, 18 of 20  29 of 30, 18 of 20
=====================================  ==================  ==================

Every mode and corner of both tops is in record crenel_lcr_eco-01. The tile gives 6.176 mW in
both. The mutants of the ECO's draw are the 1.0 top's (the draw follows each expression's text),
and the same three survive.

Own checks
----------

=============================  ================================================================
check                          result
=============================  ================================================================
four-state, after reset        pass, 1.0 RTL and patched RTL
scan chains                    pass: tile 5 chains over 708 cycles, 1.0 top 29 over 782, ECO top
                               29 over 786 (chain 25 holds 389 flops)
TopMetal2 spacing              pass, both tops
IR split                       pass, both tops
outline                        pass, 12 of 12, both tops
flat timing                    pass, both modes, three corners, both tops
views                          pass, 27 of 27 at each of the three levels
scan descriptions              pass at each of the three levels
=============================  ================================================================

Release run and CI
------------------

From a checkout of commit d948492 (839cd0d with the rows that this run recorded) with the locked
limits beside it and its build folder linked to this run's build, with an output folder of its own::

    signoff run signoff/crenel_lcr_eco.toml --release
    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 215 s
    PASS  drc          3 of 3 items passed, 1308 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS crenel_lcr_eco: 32 passed; not applicable: rebuilt, faults

It took 21 min 56 s. CI (``.ci/run``) in a fresh clone of d948492 with an empty home folder and the
locked limits beside it passed 16 steps and failed none, in 8 min 34 s, the ECO's patched sources
and its lock, design and bench groups among them.

Not run: release runs of the tile and the 1.0 top, whose release runs are those of signoff-03 on
the same layouts.

Strict antenna deck
-------------------

The kit's antenna deck with diodes not counted as protection (the scratch copy that "signoff help
closing" gives), run by hand with KLayout on this run's filled ECO top GDS, tiles included, took
16 min 32 s and wrote a report with every rule category and no marker.
