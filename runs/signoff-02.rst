signoff-02: make signoff from a clean checkout
=============================================

We cloned commit 6518a1f into a fresh folder with an empty build folder and ran ``make signoff``
there at the default eight threads. The RTL is that of commit feb9f49. The commits after 6518a1f
change only ``tools/README.rst``, ``signoff/pending``, the run records and the documents, so this run stands for
them too.

The first call, with ``SIGNOFF_FLAGS="--record --release"``, built both levels from nothing and
then stopped at the sign-off command, which takes ``--record`` and ``--release`` only in separate
runs (``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your
own``). We ran ``make signoff SIGNOFF_FLAGS=--record`` again in the same clone. Its layout stages
were up to date by their content stamps, so it went straight to the sign-off command, and
``--release`` followed in runs of its own on the same build (below).

==============================================  ==============  ===========
part                                            start           wall clock
==============================================  ==============  ===========
tile, RTL to filled GDS and views               21:58:12        2 min 21 s
top, RTL to filled GDS and views                22:00:33        8 min 38 s
sign-off, ``lcr_tile``                          22:11:38        4 min 25 s
sign-off, ``crenel_lcr``                        22:16:03        20 min 29 s
own checks (``make -k checks``)                 22:36:32        19 s
==============================================  ==============  ===========

Verdicts::

    SIGNOFF PASS lcr_tile: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS crenel_lcr: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

The clone has no locked limits beside it, so both runs report their lock check as not
applicable. ``signoff lock`` in the working tree compares them (LOCK PASS), and CI runs the lock
check at both levels.

Figures
-------

==========================================  ===========================  ===========================
figure                                      ``lcr_tile``                 ``crenel_lcr``
==========================================  ===========================  ===========================
setup slack, func, slow / typ / fast        +0.413 / +2.234 / +2.892 ns  +0.113 / +1.763 / +2.308 ns
hold slack, func, slow / typ / fast         +0.337 / +0.196 / +0.110 ns  +0.268 / +0.159 / +0.088 ns
setup slack, shift, slow / typ / fast       +15.816 / +16.950 / +17.608  +9.864 / +13.755 / +15.910
hold slack, shift, slow / typ / fast        +0.337 / +0.196 / +0.110 ns  +0.268 / +0.159 / +0.088 ns
``core_clk`` mean arrival, slow             1.032 ns                     2.068 ns (main tree)
``apb_clk`` mean arrival, slow              none                         0.929 ns
clock slew at typical                       62.6 ps                      61.2 ps
static drop, worst rail                     0.021% VDD (0.25 mV)         0.060% VSS (0.72 mV)
power on the workload, typical              6.18 mW                      45.96 mW
DRC with density, LVS, antenna              pass                         pass
synthesized cells, placed cells             14,985; 17,886               15,298; 23,755
cell area                                   262,224 um2                  385,486 um2
lines / branches covered                    100% / 100%                  99.6% / 99.3%
mutants, all / control                      27 of 30 / 16 of 20          29 of 30 / 18 of 20
workload                                    3,080 kchips/s, peak 28      3,080 kchips/s, peak 28
==========================================  ===========================  ===========================

The top's mutant draw had one mutant proved equivalent and replaced. Shift-mode hold at the fast
corner on the final extracted layout is +0.110 ns in the tile and +0.088 ns in the top.

The tracking ports are part of the top's slack items, timed from the ``core_clk`` pin. Their
worst figures, read from the same extracted netlist and SPEF with the functional constraints in a
scratch timing session, are +1.644 ns output setup and +1.815 ns input setup at the slow corner and
+0.124 ns input hold and +0.259 ns output hold at the fast corner. The early branch's latest arrival
is 0.334 ns at the slow corner in the flow's final stage (bound 0.6 ns).

Own checks
----------

=============================  ================================================================
check                          result
=============================  ================================================================
four-state, after reset        pass
scan chains, tile and top      pass, 5 chains over 708 cycles and 29 chains over 782 cycles
TopMetal2 spacing, top GDS     pass
IR split                       pass, tile 0.021% and top 0.060% on the worst rail, 1% each
outline                        pass, 12 of 12
flat timing, func              setup +0.148 ns at slow, hold +0.088 ns at fast
flat timing, shift             setup +11.838 ns at slow, hold +0.088 ns at fast
views, tile                    **fail**, 1 of its checks (below)
views, top                     pass, 27 of 27 (run by hand, below)
scan descriptions              pass at both levels (run by hand, below)
=============================  ================================================================

``make check-views`` failed on the tile::

    FAIL GDS metal where the LEF leaves the layers open: 1425 shapes, first TopMetal2 at (489.10, 29.76), ...

The tile fills TopMetal2 since commit 6518a1f, between the bands where the top's supply straps
cross it, to meet the kit's global TopMetal2 minimum on its own. Its abstract leaves TopMetal2 open,
so that the top's grid can join the tile's TopMetal1 pins from those straps. The abstract therefore
shows TopMetal2 free where the tile has fill. The top routes no signal on TopMetal2 and its straps
lie in the bands, which the top's DRC confirms, but a router that trusted the abstract alone could
place TopMetal2 over the fill. Because the check stopped at the tile, make did not run the rest of
that target, and we ran the top's view check and both scan description checks by hand on the same
build; all passed.

We tried once to close TopMetal2 in the tile's abstract but for the strap bands (commit fbaf054,
reverted in 23d9f9a). The top's grid stage then stopped::

    [WARNING PDN-0007] VSS on TopMetal1 is partially blocked (65.5%) by obstructions on TopMetal2 for u_tile1
    [WARNING PDN-0232] The grid "tile - u_tile0" (Instance) does not contain any shapes or vias.
    [ERROR PDN-0233] Failed to generate full power grid.

A second attempt, after this run and in a scratch clone, opened TopMetal2 in the abstract over
each TopMetal1 supply strap as well, and widened the strap bands by 2 um on each side, so that the
grid saw the tile's supply pins unblocked (``partially blocked (0.0%)``). The grid stage still
stopped with PDN-0232 and PDN-0233 for every tile. Judged from the messages, the grid builder leaves
the core grid's TopMetal2 straps out over any instance that obstructs that layer, whatever gaps
the obstruction has, so the tile grid finds no strap to join. We did not read further into it.

The miss stays open in ``signoff/pending`` as ``tile_abstract_tm2``, after two attempts, so
``make signoff`` ends non-zero. A third would give the top's grid a copy of the abstract without
the TopMetal2 obstruction, and hand over the closed one.

Earlier rehearsals
------------------

One clone ran before this one, at commit a39cdc6, and decided two fixes:

* The top's extraction did not annotate ten APB input nets, and power and IR
  stopped on ``net input_apb_paddr\[12\]14519 not found``. In that build timing repair had removed
  those ports' buffers, and the clock-tree stage named the new ones after the port, brackets
  included. Commit d792845 names them without brackets.
* The same run failed the tile's DRC on TM2.c (global TopMetal2 density under 25%), and the top's
  LVS and levels check followed, since they need a passing tile. Commit 6518a1f added the tile's
  TopMetal2 fill.

Release runs
------------

On the same build, in the same clone, we then ran ``signoff run signoff/LEVEL.toml --release`` at
each level with an output folder of its own, so that the reports of the plain runs were kept.

======================  ==============  ===========  ===========================================
level                   start           wall clock   verdict
======================  ==============  ===========  ===========================================
``lcr_tile``            22:42:29        3 min 15 s   SIGNOFF PASS, 28 passed (record included)
``crenel_lcr``          22:45:44        15 min 48 s  SIGNOFF PASS, 30 passed (record included)
======================  ==============  ===========  ===========================================

At a release the kit's extra DRC rules are left out for a block of over 10,000 cells; the plain
runs above ran them. Both release runs compared their figures with the record that the plain runs
had just written, and matched.
