signoff-14: release 3.3 from a clean checkout
=============================================

Commit d9b77b1 was cloned into a fresh folder with an empty build folder and the locked files beside
it, and ``make signoff SIGNOFF_FLAGS=--record`` ran there at the default eight threads. The commit holds
release 3.3's sources: release 3.2's RTL, constraints and flow (commit 8925563) and the bench with the
reset_core run's new check of RESULT, CAND and VENERGY after a core reset that follows a finished run.
It ended with exit status 0 in 1 h 21 min 44 s. CI (``.ci/run`` on commit c6a1600) ran beside it from
05:48 to 06:01, during the tile's two sign-off runs.

==============================================  ==============  ===========
part                                            start           wall clock
==============================================  ==============  ===========
tile, RTL to filled GDS and views               05:36:40        2 min 20 s
top, RTL to filled GDS and views                05:39:00        9 min 13 s
sign-off, ``lcr_tile``                          05:48:13        8 min 13 s
sign-off, ``lcr_tile_125``                      05:56:26        7 min 4 s
sign-off, ``crenel_lcr``                        06:03:30        26 min 53 s
sign-off, ``crenel_lcr_125``                    06:30:23        27 min 12 s
own checks (``make -k checks``)                 06:57:35        49 s
whole ``make signoff``                                          1 h 21 min 44 s
==============================================  ==============  ===========

::

    ROUTE OVERFLOW PASS: 9 gcell edges over capacity by 10 tracks (bound 100 tracks) in build/lcr_tile/10_global_route.congestion.rpt
    ROUTE OVERFLOW PASS: 30 gcell edges over capacity by 41 tracks (bound 100 tracks) in build/crenel_lcr/9_global_route.congestion.rpt
    SIGNOFF PASS lcr_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS lcr_tile_125: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS crenel_lcr: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS crenel_lcr_125: 30 passed; not applicable: frozen, rebuilt, faults, record

``--record`` rewrote ``runs/signoff.csv`` with the same contents as signoff-13's.

Results
-------

* The layouts are signoff-13's byte for byte: the final DEF, netlist and GDS of both levels have its
  digests (below).
* Every sign-off figure that ``runs/signoff.csv`` records equals signoff-13's: size 12,973 and 13,498
  cells, setup +0.622 / +0.170 ns in the tile and +1.027 / +0.332 ns at the top at 115 / 125 MHz, hold
  +0.105 and +0.108 ns, span power 3.865 / 3.989 mW a tile and 20.258 / 21.090 mW at the top.
* Bench: every run passes at both levels. The twelve runs took 40.0 s (tile), 28.3 s (tile, 125 MHz),
  42.9 s (top) and 47.9 s (top, 125 MHz) together, by ``rtl_simulation_s`` (signoff-13: 66.7, 54.6,
  57.0 and 60.8 s). Sign-off notes the three figures of 40 s and more as over its 40 s and passes. The
  machine ran faster than in signoff-13 (the tile's sign-off took 8 min 13 s against 10 min 35 s).
* Coverage 100% / 100% in the tile and 99.8% / 99.5% at the top, as in signoff-13.
* Mutants: the top caught 30 of 30 and 18 of 20 (one proved equivalent), as in signoff-13. The tile
  caught 28 of 30 (three proved equivalent) and 15 of 20 at 115 MHz, where the proof of mutant 1
  (the dump gate held open) proved its property in 9.6 s, and 27 of 30 (two proved equivalent) and
  15 of 20 at 125 MHz, where that proof was stopped at sign-off's CPU limit of 11 s with no verdict.
  The top's two survivors are signoff-13's. The three faults that the new check was written for
  are not in sign-off's draw; ``tb/README.rst``, section "Results after a core reset", lists them.
* The own checks: all passed (four-state; the APB reset against the crossing, 40 of 40 offsets met;
  the span window at both periods; the broadcast's issue spacing; scan shift through 5 and 29 chains;
  TopMetal2 spacing; the IR split; the outline, 12 of 12; flat timing at both periods; the views,
  27 checks at each level, the scan descriptions and both spare maps, 174 and 632 spares).
* The strict antenna deck was not run again: the top's GDS is signoff-13's, on which it found no
  marker.

The final databases' digests (SHA-256, first 16 digits), each equal to signoff-13's::

    d102c629cf8ba0b7 lcr_tile/final.def
    3c7234ae3551a68e lcr_tile/final.v
    7caec4793ef97b4b lcr_tile/final.gds
    29985d519e6eff62 crenel_lcr/final.def
    ab362cfecfbf4481 crenel_lcr/final.v
    c444e31a3e96aeca crenel_lcr/final.gds

Release runs
------------

On this build, in its checkout with the locked files beside it, one after another, each with its own
output folder, and each top given the release run of the tile at its own frequency::

    signoff run signoff/lcr_tile.toml --release --out build/signoff-release/lcr_tile
    signoff run signoff/crenel_lcr.toml --release -D tile_run=build/signoff-release/lcr_tile --out build/signoff-release/crenel_lcr

(and the same for the 125 MHz configurations). SIGNOFF PASS in all four: lcr_tile and lcr_tile_125 29
checks each (from 06:59:29 and 07:05:49), crenel_lcr 31 (from 07:11:50, 22 min 40 s) and crenel_lcr_125
31 (from 07:34:30, 23 min 23 s)::

    SIGNOFF PASS lcr_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS lcr_tile_125: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS crenel_lcr: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS crenel_lcr_125: 31 passed; not applicable: frozen, rebuilt, faults
