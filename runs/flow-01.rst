flow-01: views and GDS remade on file dates
===========================================

The layout stages and synthesis have always waited on content stamps: a stage's stamp holds the
hashes of its inputs and settings, and is rewritten only when they change. The rules after the
last stage did not. The hand-off views, the abstracts, the GDS merge and fill, the pictures and the
tile's equivalence proofs named their inputs directly, so make remade them whenever an input was
newer than the output. The ECO run of record crenel_lcr_eco-02 showed it: in a new worktree beside
a copy of the signed-off build, make rebuilt the tile's views before the ECO started, although no
input had changed.

Before and after
----------------

Each case is a fresh clone beside a copy of the build of run signoff-06, running
``make tile-final tile-gds tile-views top-final top-gds top-views``:

=====================================  ==========================================  ===========
commit                                 remade                                      wall clock
=====================================  ==========================================  ===========
c1ee3b2 (before)                       12 view sessions, 2 abstracts, both GDS     10 min 3 s
                                       merges and fills, both view constraints
d7e46fa, first run on that build       the same, once, to write the new stamps     9 min 44 s
b3005bf, first run on that build       the 6 Liberty sessions, whose stamps        15 s
                                       d7e46fa had deleted as intermediates
b3005bf, a second fresh clone          nothing                                     2.7 s
=====================================  ==========================================  ===========

No layout stage reran in any case. The views remade by the first run are byte for byte those of
signoff-06.

Fix
---

* Each of those rules now waits on a stamp of its own, ``TARGET.inputs``, written with the stages'
  stamp function from its inputs and its settings (corner, RC scale, library list, strap bands).
  The per-corner stamps are static pattern targets, because make deletes the stamps of plain
  pattern rules as intermediate files, which the first try (d7e46fa) showed.
* The GDS merge and fill write no time stamps. Before, each write gave new bytes (the tile's GDS of
  signoff-05 and signoff-06 differed at byte 18 only), so a remade tile GDS would have remade the
  top's merge as well. With dae5e77, two writes of the tile's GDS from the same database were byte
  for byte equal.
* The top's GDS merge also waits on the LEFs that it reads, which it did not name before.

The ECO flow's rules take the same stamps. On the build of record crenel_lcr_eco-02, brought to
commit ecca81c, ``make eco-final eco-gds eco-views ECO_PATCH=tests/eco/flow_test.patch`` wrote the
stamps once in 12 min 39 s. It resynthesized the top and the patched copy, because the build
predates the broadcast's assertion fix. The top's netlist and the ECO's edits came out unchanged, so
no layout stage of the top or the ECO reran. After every tracked file was touched, the same command
with ``tile-views top-views`` added remade nothing in 4.6 s. Run signoff-07 checks the main flow
from a clean checkout.
