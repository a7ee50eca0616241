signoff-11: release 3.1, from a clean checkout
==============================================

Commit d894aaa builds both levels from the RTL of release 3.0 with the spare cells of "Crenel-LCR
plan", section "Spare cells and metal-only ECOs", the top's new floorplan beside tile 1 (record
crenel_lcr-09, trial T2) and the overflow stop at global routing, and signs each layout off at
115 MHz and at 125 MHz. We cloned the commit into a fresh folder with an empty build folder and ran
``make signoff SIGNOFF_FLAGS=--record`` there at the default eight threads. It ended with exit
status 0 in 94 min 15 s. The metal-only ECO's helper runs shared the machine during its layout part.

==============================================  ==============  ===========
part                                            start           wall clock
==============================================  ==============  ===========
tile, RTL to filled GDS and views               05:49:34        2 min 59 s
top, RTL to filled GDS and views                05:52:33        14 min 22 s
sign-off, ``lcr_tile``                          06:06:55        8 min 51 s
sign-off, ``lcr_tile_125``                      06:15:46        8 min 10 s
sign-off, ``crenel_lcr``                        06:23:56        31 min 38 s
sign-off, ``crenel_lcr_125``                    06:55:34        27 min 19 s
own checks (``make -k checks``)                 07:22:53        56 s
whole ``make signoff``                                          94 min 15 s
==============================================  ==============  ===========

::

    ROUTE OVERFLOW PASS: 9 gcell edges over capacity by 10 tracks (bound 100 tracks) in build/lcr_tile/10_global_route.congestion.rpt
    ROUTE OVERFLOW PASS: 5 gcell edges over capacity by 6 tracks (bound 100 tracks) in build/crenel_lcr/9_global_route.congestion.rpt
    SIGNOFF PASS lcr_tile: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS lcr_tile_125: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS crenel_lcr: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
    SIGNOFF PASS crenel_lcr_125: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

Each top run read the tile run of its own frequency: 3.862 mW a tile at 115 MHz and 3.989 mW at
125 MHz. The final DEFs and netlists of both levels are byte for byte those of trial T2 in record
crenel_lcr-09.

Timing
------

Sign-off's worst slack in each mode and corner (ns); the slow corner has maximum RC and the fast one
minimum RC. 3.0 is run signoff-10.

=====================  =======  =======  =======  =======  =======  =======  =======  =======
figure                 tile 3.0          tile 3.1          top 3.0           top 3.1
---------------------  ----------------  ----------------  ----------------  ----------------
(period, ns)           8.695    8.000    8.695    8.000    8.695    8.000    8.695    8.000
=====================  =======  =======  =======  =======  =======  =======  =======  =======
setup, func, slow      +0.545   +0.225   +0.622   +0.170   +0.627   +0.061   +0.760   +0.065
setup, func, typical   +1.251   +1.036   +1.306   +1.090   +1.898   +1.203   +1.967   +1.272
setup, func, fast      +1.656   +1.440   +1.689   +1.474   +2.234   +1.539   +2.265   +1.570
hold, func, fast       +0.094   +0.094   +0.105   +0.105   +0.100   +0.100   +0.122   +0.122
setup, shift, slow     +16.910  +16.910  +16.987  +16.987  +12.128  +12.128  +12.246  +12.246
hold, shift, fast      +0.094   +0.094   +0.105   +0.105   +0.100   +0.100   +0.122   +0.122
=====================  =======  =======  =======  =======  =======  =======  =======  =======

Recovery and removal passed everywhere: the top's worst recovery at 125 MHz is +0.390 ns into a
spare flop's reset (``spare_pair45_sdfrbpq_0``), the tile's +0.407 ns into the register file.

Worst paths:

* Top at 125 MHz: the feeder read of SRAM 4 (``A_DOUT[41]`` to ``u_feeder.read_data[297]``,
  +0.065 ns). Pair 3's read, the grade's worst path in 3.0 (+0.061 ns), no longer leads. At 115 MHz
  the same path leads with +0.760 ns, where 3.0's worst was a tile scan output to the south edge.
* Tile at 125 MHz: a lane's select bit into the register file (``g_lane[0]`` select 7 to entry 57,
  +0.170 ns; 3.0: +0.225 ns). At 115 MHz the tile's reset into a far-select gate leads (+0.622 ns).
* The top's minimum-period check on the tile's clock pin at 125 MHz: +0.144 ns (3.0: +0.210 ns).
* Flat timing across the tile boundary (``make check-flat-timing``): setup +0.750 ns at 8.695 ns
  and +0.055 ns at 8.000 ns (3.0: +0.745 and +0.050), across the boundary +2.907 and +2.212 ns,
  hold +0.122 ns, across the boundary +0.243 ns.

Routing
-------

==================================================  ==============  ==============
last global route, tracks over capacity              3.0             3.1
==================================================  ==============  ==============
top, whole die                                       1,018           6
top, channel between tile 1 and pair 3               932             0
top, elsewhere                                       86              6 (spine at x = 1,688 um, tile 3's north-west corner, above tile 2)
tile                                                 6               10
==================================================  ==============  ==============

Size, power and clocks
----------------------

====================================  ==============  ==============  ==============  ==============
figure                                tile 3.0        tile 3.1        top 3.0         top 3.1
====================================  ==============  ==============  ==============  ==============
power over the span, 115 MHz          3.618 mW        3.862 mW        18.515 mW       20.446 mW
power over the span, 125 MHz          3.728 mW        3.989 mW        19.225 mW       21.304 mW
power over the whole run, 115 MHz     1.917 mW        2.125 mW        11.775 mW       13.564 mW
static drop, worst rail, 115 / 125    0.015 / 0.016%  0.019 / 0.020%  0.042 / 0.045%  0.043 / 0.046%
synthesized cells                     12,973          12,973          13,455          13,455
placed cells                          15,406          15,548          23,121          27,929
cell area, sign-off's figure          239,737 um2     242,796 um2     386,188 um2     425,660 um2
utilization of the rows, placed       51.8%           52.4%
top Activ density, filled                                             35.30%          35.42%
wire length                           1,056,176 um    1,078,568 um    2,548,110 um    2,620,131 um
====================================  ==============  ==============  ==============  ==============

The top's cell area grew by 39,472 um2: 7,648 um2 of spares, about 21,000 um2 of per-load tie cells
(2,901) less the tie tree's buffers, and the clock tree's new buffers. Power over the span at
115 MHz grew by 0.244 mW a tile and 1.931 mW at the top, against the plan's estimate of about
0.05 and 0.6 mW. By sign-off's groups (``make power-groups``):

* The spare flops cost what the plan counted, 4.9 uW each: 0.059 mW in a tile, 0.219 mW at the top.
* The clock trees cost more. The tile's tree rose from 0.817 to 0.985 mW and the top's from 1.905 to
  2.617 mW, because the clusters stand away from the free-running flops and the tree builder
  balanced their leaves against the rest: the top's tree went from 728 to 860 buffers and its mean
  insertion from 2.34 to 2.52 ns.
* The four tiles account for 0.976 mW of the top's growth.

Both levels stay within their goals (5.0 and 30.0 mW). Spare flops behind a clock gate with its
enable tied off would save most of the clock tree's share; the plan chose free-running leaves, and
that choice was not revisited in this release.

``make clock-tree-report`` on this run's parasitics, slow corner:

============================================  ==================  ==================
figure                                        3.0                 3.1
============================================  ==================  ==================
top core_clk: gates, buffers                  44, 728             44, 860
top core_clk: flops free-running / gated      211 / 2,869         251 / 2,869
top core_clk: flop insertion, mean            2.337 ns            2.519 ns
top core_clk: skew over main-tree flops       0.308 ns            0.329 ns
top early branch: flops, mean insertion       17, 0.459 ns        20, 0.443 ns
top apb_clk: gates, buffers, skew             2, 37, 0.017 ns     2, 44, 0.184 ns
tile: gates, buffers                          75, 463             75, 455
tile: flop insertion, mean                    1.113 ns            1.041 ns
tile: skew over flops                         0.115 ns            0.101 ns
============================================  ==================  ==================

Spares
------

From the spare maps of this run (``make views``, read by ``make check-views``):

=========  ========  =================================================================  =====
level      clusters  kinds                                                              cells
=========  ========  =================================================================  =====
tile       6         12 flops, 24 nand2, 24 nor2, 18 inv, 12 a21oi, 12 o21ai, 12 mux2,  174
                     6 xor2, 6 buf, 12 diodes, 36 ties
top        22        45 flops, 84 nand2, 84 nor2, 63 inv, 42 a21oi, 42 o21ai, 42 mux2,  632
                     21 xor2, 21 buf, 8 delay cells, 52 diodes, 128 ties
=========  ========  =================================================================  =====

At the top, 41 spare flops are on ``core_clk`` (38 on the main tree, 3 on the early branch) and 2
on ``apb_clk``. The chains hold 393 flops at most (eight ``core_clk`` chains of 389 to 393, chain
28 with 98), the tile's 343. The farthest register of each unit from a cluster that may serve it, on
this layout: broadcast 458 um, feeder 415 um, energy store 314 um, APB slave 279 um, search 259 um,
tracking interface 258 um, register block 183 um, handover 127 um, and 259 um in the tile.

Bench and own checks
--------------------

Coverage and mutants are release 3.0's: tile 100% / 100%, 27 of 30 and 15 of 20 caught; top 99.8% /
99.5%, 30 of 30 and 18 of 20, with the same survivors (tile 1, 20, 22 and control 90, 96, 97, 106,
107; top control 90 and 92). The twelve runs took 36.3 s (tile), 35.2 s (tile, 125 MHz), 38.7 s
(top) and 38.0 s (top, 125 MHz) of CPU time. Every own check passed: four-state, the span window at
both periods, the broadcast's issue spacing, scan shift through 5 and 29 chains, TopMetal2 spacing,
the IR split at both levels, the outline (tile 52.4% of its rows, 12 of 12), the views and scan
descriptions (27 of 27 each), both spare maps (174 and 632 spares, chains against the scan
descriptions) and flat timing at both periods.

The kit's antenna deck with diodes not counted as protection ran by hand on this run's top GDS,
tiles included, after the run, in 18 min 5 s on one thread: no marker in any of its 31 categories.

What failed on the way is in record crenel_lcr-09.

Release runs and CI
-------------------

``signoff run --release`` ran on all four configurations on this build, from the project's checkout
at commit 6f3c67a with the locked files beside it, one after another from 07:26 to 08:26, each with
its own output folder, and each top given the release run of its own tile (``-D tile_run=FOLDER``)::

    SIGNOFF PASS lcr_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS lcr_tile_125: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS crenel_lcr: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS crenel_lcr_125: 31 passed; not applicable: frozen, rebuilt, faults

    crenel_lcr      levels: .../release/lcr_tile/report.json says PASS; each lcr_tile counts with 3.862 mW
    crenel_lcr_125  levels: .../release/lcr_tile_125/report.json says PASS; each lcr_tile counts with 3.989 mW

The twelve runs took 31.0, 36.7, 35.1 and 32.3 s of CPU time in the four release runs.

CI (``.ci/run``) passed at commit 6f3c67a (d894aaa with the recorded figures and pictures) in a fresh
clone with an empty home folder and the locked files beside it: 20 passed, 0 failed, in 14 min 23 s,
with the release runs and the whole-run power sharing the machine. It passed again at commit a5c62eb
(the release runs recorded): 20 passed, 0 failed, in 11 min 20 s.
