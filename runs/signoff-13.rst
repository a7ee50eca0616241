signoff-13: release 3.2 from a clean checkout
=============================================

Commit 8925563 was cloned into a fresh folder with an empty build folder and the locked files beside
it, and ``make signoff SIGNOFF_FLAGS=--record`` ran there at the default eight threads. The commit holds
release 3.2's sources: the mends at the ports in the top's RTL (commits 4352096 to 9afc631), the bench's
new tests, the top's layout changes of record crenel_lcr-10, the power window at 8.695 ns and the
limits files with the requirements' sizes. It ended with exit status 0 in 2 h 20 min 38 s. Beside it ran a
bench build and the twelve bench runs one after another (21:17 to 21:21, during the tile's sign-off at
125 MHz), the strict antenna deck on the top's GDS (22:23 to 22:42) and the report targets that read
the build for the integration notes (from 22:25), both during the top's sign-off at 125 MHz.

==============================================  ==============  ===========
part                                            start           wall clock
==============================================  ==============  ===========
tile, RTL to filled GDS and views               20:46:28        3 min 44 s
top, RTL to filled GDS and views                20:50:12        16 min 12 s
sign-off, ``lcr_tile``                          21:06:24        10 min 35 s
sign-off, ``lcr_tile_125``                      21:16:59        9 min 17 s
sign-off, ``crenel_lcr``                        21:26:16        51 min 20 s
sign-off, ``crenel_lcr_125``                    22:17:36        47 min 58 s
own checks (``make -k checks``)                 23:05:34        1 min 32 s
whole ``make signoff``                                          2 h 20 min 38 s
==============================================  ==============  ===========

::

    ROUTE OVERFLOW PASS: 9 gcell edges over capacity by 10 tracks (bound 100 tracks) in build/lcr_tile/10_global_route.congestion.rpt
    ROUTE OVERFLOW PASS: 30 gcell edges over capacity by 41 tracks (bound 100 tracks) in build/crenel_lcr/9_global_route.congestion.rpt
    SIGNOFF PASS lcr_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS lcr_tile_125: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS crenel_lcr: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS crenel_lcr_125: 30 passed; not applicable: frozen, rebuilt, faults, record

Each configuration passes one check more than in signoff-12: the lock, which compares the limits
files with their locked copies, is now applicable. ``--record`` rewrote ``runs/signoff.csv``.

Results
-------

* Size: 12,973 synthesized cells in the tile and 13,498 at the top, against the bounds of 24,000 and
  13,500 (1.5 times the requirements' 16,000 and 9,000).
* Setup at the slow corner: +0.622 / +0.170 ns for the tile and +1.027 / +0.332 ns for the top
  at 115 / 125 MHz (signoff-11: +0.622 / +0.170 and +0.760 / +0.065 ns); hold +0.105 ns in the tile
  and +0.108 ns at the top.
* Span power: 3.865 / 3.989 mW a tile and 20.258 / 21.090 mW at the top at 115 / 125 MHz
  (signoff-11: 3.862 / 3.989 and 20.446 / 21.304 mW). At 115 MHz the window is the new 936,500 to
  1,262,100 ns.
* Bench: every run passes at both levels. Coverage 100% / 100% in the tile and 99.8% / 99.5% at the
  top. Mutants: the top caught 30 of 30 and 18 of 20 (one proved equivalent); the tile 27 of 30 (two
  proved equivalent) and 15 of 20, as in signoff-11, with mutant 1's proof stopped at sign-off's CPU
  limit (it ended equivalent in signoff-12).
* The twelve runs took 66.7, 54.6, 57.0 and 60.8 s in the four configurations together, by ``rtl_simulation_s``, over the 40 s that sign-off asks;
  it notes this and passes. The machine ran at about half signoff-12's speed (the tile's sign-off took
  10 min 35 s against 3 min 49 s, the top's 51 min 20 s against 17 min 36 s, most of it in the DRC
  deck's extra rules).
* The top's crossings: 9 of 9, the APB reset's synchroniser into ``core_clk`` among them.
* The own checks: all passed. Four-state; the APB reset against the crossing (40 of 40 offsets met);
  the span window at both periods; the broadcast's issue spacing; scan shift through 5 and 29 chains;
  TopMetal2 spacing; the IR split; the outline (12 of 12); flat timing at both periods (setup +0.864 /
  +0.169 ns, across the tile boundary +2.795 / +2.100 ns, hold +0.108 ns); the views (27 checks at
  each level), the scan descriptions and both spare maps (174 and 632 spares).
* Strict antenna deck on the top's GDS (tiles included), by hand: no marker in its 31 categories,
  in 19 min 16 s.

The final databases' digests (SHA-256, first 16 digits)::

    d102c629cf8ba0b7 lcr_tile/final.def
    3c7234ae3551a68e lcr_tile/final.v
    7caec4793ef97b4b lcr_tile/final.gds
    29985d519e6eff62 crenel_lcr/final.def
    ab362cfecfbf4481 crenel_lcr/final.v
    c444e31a3e96aeca crenel_lcr/final.gds

The tile's final DEF has the digest of signoff-12's; the tile's layout is unchanged.

Release runs
------------

On this build, in its checkout with the locked files beside it, one after another, each with its own
output folder, and each top given the release run of the tile at its own frequency::

    signoff run signoff/lcr_tile.toml --release --out build/signoff-release/lcr_tile
    signoff run signoff/crenel_lcr.toml --release -D tile_run=build/signoff-release/lcr_tile --out build/signoff-release/crenel_lcr

(and the same for the 125 MHz configurations). SIGNOFF PASS in all four: lcr_tile and lcr_tile_125 29
checks each (from 23:27:40 and 23:36:12), crenel_lcr 31 (from 23:45:15, 32 min 47 s) and crenel_lcr_125
31 (from 00:18:02).
