lcr_tile-04: the tile's passing sign-off
========================================

We ran the whole sign-off on the tile once more (``signoff run signoff/lcr_tile.toml --record``,
commit 7525f80, layout of lcr_tile-03 from commit 6038d02, tile RTL unchanged since 34c5af6). The
run before it (commit 8cab6a1) had already passed every check but one::

    FAIL  mutants      2 of 3 items passed, 651 s
            fail pending/all: nothing fails under the pending row lcr_tile:mutants:all: remove the row
    SIGNOFF FAIL lcr_tile (not signed off): 26 passed; failed: mutants

The testbench had meanwhile reached 27 of the 30 mutants of the tile's draw, so the row that
listed the mutant score as open was stale, and the command fails a row under which nothing fails.
We removed it (commit bdcd5fc) and ran again::

    PASS  mutants      2 of 2 items passed, 357 s
    PASS  drc          3 of 3 items passed, 399 s
    SIGNOFF PASS lcr_tile: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record

====================================  ==================  ==================
figure                                before (8cab6a1)    after (7525f80)
====================================  ==================  ==================
verdict                               FAIL, 26 passed     PASS, 27 passed
mutants, all / control                27 of 30 / 16 of 20  27 of 30 / 16 of 20
lines / branches covered              100% / 100%         100% / 100%
setup slack, func, slow (ns)          +0.290              +0.290
hold slack, func, fast, min RC (ns)   +0.111              +0.111
static drop, worst rail               0.017%              0.017%
DRC, LVS, antennas                    pass                pass
====================================  ==================  ==================

Nothing about the layout changed between the two runs. The three surviving mutants of the tile's
draw (a code bit that only flips a sum's sign, an unused read-select bit of lane 4, one write bit of
entry 8) are listed with their reasons in the testbench notes.
