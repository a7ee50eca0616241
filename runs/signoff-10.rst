signoff-10: release 3.0, from a clean checkout
==============================================

Commit 4449b67 builds both levels from the RTL of release 2.1 with synthesis and layout at
8.000 ns ("Crenel-LCR plan", section "Speed grade"), and signs each layout off twice: at 115 MHz
(``signoff/lcr_tile.toml``, ``signoff/crenel_lcr.toml``) and at 125 MHz
(``signoff/lcr_tile_125.toml``, ``signoff/crenel_lcr_125.toml``). We cloned the commit into a fresh
folder with an empty build folder and ran ``make signoff SIGNOFF_FLAGS=--record`` there at the
default eight threads. It ended with exit status 0 in 92 min 21 s. For part of that time the strict
antenna deck, the ECO's sign-off groups (record crenel_lcr_eco-03) and a CI run shared the machine.

A first clean run of commit 31b54df (clean12) built byte for byte the same databases and passed
``lcr_tile`` and ``crenel_lcr``, but ``lcr_tile_125`` failed its power, IR and goals groups::

    fail period/core_clk: the workload test=workload runs core_clk at 8.696 ns, and the mode func signs it off at 8 ns; pass the bench that period in power.workload

The bench takes ``+period_ns``, so the grade's configurations now run the workload at 8.000 ns, each
with its own power window (commit 4449b67), and that run was stopped before the top's grade.

Parts and verdicts
------------------

==============================================  ==============  ===========
part                                            start           wall clock
==============================================  ==============  ===========
tile, RTL to filled GDS and views               23:58:09        2 min 43 s
top, RTL to filled GDS and views                00:00:52        11 min 27 s
sign-off, ``lcr_tile``                          00:12:19        7 min 34 s
sign-off, ``lcr_tile_125``                      00:19:53        10 min 42 s
sign-off, ``crenel_lcr``                        00:30:35        30 min 54 s
sign-off, ``crenel_lcr_125``                    01:01:29        28 min 1 s
own checks (``make -k checks``)                 01:29:30        1 min 0 s
whole ``make signoff``                                          92 min 21 s
==============================================  ==============  ===========

::

    SIGNOFF PASS lcr_tile: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS lcr_tile_125: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS crenel_lcr: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
    SIGNOFF PASS crenel_lcr_125: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

Each top run read the tile run of its own frequency, for its levels check and for the tiles' power::

    crenel_lcr      levels: lcr_tile build/signoff/lcr_tile/report.json says PASS
                    power:  each lcr_tile counts with the 3.618 mW of its own run
    crenel_lcr_125  levels: lcr_tile build/signoff/lcr_tile_125/report.json says PASS
                    power:  each lcr_tile counts with the 3.728 mW of its own run

Figures
-------

====================================  ==============  ==============  ==============  ==============
figure                                tile 115 MHz    tile 125 MHz    top 115 MHz     top 125 MHz
====================================  ==============  ==============  ==============  ==============
setup slack, slow corner              +0.545 ns       +0.225 ns       +0.627 ns       +0.061 ns
hold slack, fast corner               +0.094 ns       +0.094 ns       +0.100 ns       +0.100 ns
power over the span                   3.618 mW        3.728 mW        18.515 mW       19.225 mW
static drop, worst rail               0.015%          0.016%          0.042%          0.045%
lines / branches covered              100% / 100%     100% / 100%     99.8% / 99.5%   99.8% / 99.5%
mutants caught, all / control         27/30, 15/20    27/30, 15/20    30/30, 18/20    30/30, 18/20
bench, CPU time of the twelve runs    33.9 s          31.7 s          38.0 s          33.5 s
synthesized cells                     12,973          12,973          13,455          13,455
====================================  ==============  ==============  ==============  ==============

The top's worst path at 115 MHz is a tile scan output through the top to the south edge
(``u_tile1/scan_out[4]`` to ``scan_out[9]``); its worst ``core_clk`` register path is the feeder
read at +0.756 ns (``scripts/endpoints.py`` on this run's extraction). At 125 MHz the worst paths
are the feeder reads of pair 3 (+0.061 ns) and the early-to-early path into ``trk_phase``
(+0.064 ns). The 125 MHz power runs the workload at 8.000 ns over the window 833,000 to
1,159,000 ns. The survivors are those of release 2.1: tile mutants 1, 20 and 22 and control 90, 96,
97, 106 and 107, and top control mutants 90 and 92.

Own checks: four-state, the span window at both periods, the broadcast's issue spacing, scan shift
through 5 and 29 chains, TopMetal2 spacing, the IR split at both levels, the outline (tile 51.8% of
its rows placed, 12 of 12), the views and scan descriptions (27 of 27 each), and flat timing across
the tile boundary at both periods:

========================  ==================  ==================
flat timing, functional   8.695 ns            8.000 ns
========================  ==================  ==================
setup, slow corner        +0.745 ns           +0.050 ns
hold, fast corner         +0.100 ns           +0.100 ns
setup across boundary     +2.459 ns           +1.764 ns
hold across boundary      +0.297 ns           +0.297 ns
========================  ==================  ==================

The databases, GDS files and views are byte for byte those of clean12 and of the first grade layout
(record grade-02). The top's filled GDS has Activ at 35.30% (2.1: 35.24%).

The kit's antenna deck with diodes not counted as protection ran by hand on this run's top GDS,
tiles included, after the run, in 17 min 32 s on four threads: no marker in any of its 31
categories.

Release runs and CI
-------------------

``signoff run --release`` ran on all four configurations on this build, from the project's checkout
at commit c78c452 with the locked files beside it, one after another, each with its own output
folder, and each top given the release run of its own tile (``-D tile_run=FOLDER``)::

    SIGNOFF PASS lcr_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS lcr_tile_125: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS crenel_lcr: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS crenel_lcr_125: 31 passed; not applicable: frozen, rebuilt, faults

    crenel_lcr      levels: .../release/lcr_tile/report.json says PASS; each lcr_tile counts with 3.618 mW
    crenel_lcr_125  levels: .../release/lcr_tile_125/report.json says PASS; each lcr_tile counts with 3.728 mW

The twelve runs took 36.5, 42.2, 37.8 and 34.2 s of CPU time in the four release runs. Sign-off
noted the 125 MHz tile's 42 s as over its 40 s; a CI run shared the machine then. CI (``.ci/run``)
passed at commit aa70953 in a fresh clone with an empty home folder and the locked files beside it:
20 passed, 0 failed, in 11 min 42 s. CI passed again at commit ccc0c76,
alone on the machine: 20 passed, 0 failed, in 12 min 2 s.
