signoff-12: release 3.1 rebuilt from a clean checkout on a replacement machine
==============================================================================

The machine that ran signoff-11 was replaced by another of the same kind, which runs Debian 13 and
the same tool versions (``tools/README.rst``). To see that every result of release 3.1 rebuilds from
committed files there, commit c05e45a was cloned into a fresh folder with an empty build folder,
and ``make signoff SIGNOFF_FLAGS=--record`` ran there, with an empty home folder, at the default
eight threads. That commit holds release 3.1's sources of d894aaa with the records, documents and
the metal-only ECO flow of later commits; of what ``make signoff`` runs, only the Makefile's
include of that flow and ``runs/signoff.csv``, which signoff-11 wrote, differ from d894aaa. It ended with exit status 0 in 51 min 25 s. CI ran beside it during its first six minutes.

==============================================  ==============  ===========
part                                            start           wall clock
==============================================  ==============  ===========
tile, RTL to filled GDS and views               10:35:20        1 min 19 s
top, RTL to filled GDS and views                10:36:39        5 min 47 s
sign-off, ``lcr_tile``                          10:42:26        3 min 49 s
sign-off, ``lcr_tile_125``                      10:46:15        4 min 11 s
sign-off, ``crenel_lcr``                        10:50:26        17 min 36 s
sign-off, ``crenel_lcr_125``                    11:08:02        18 min 15 s
own checks (``make -k checks``)                 11:26:17        28 s
whole ``make signoff``                                          51 min 25 s
==============================================  ==============  ===========

::

    ROUTE OVERFLOW PASS: 9 gcell edges over capacity by 10 tracks (bound 100 tracks) in build/lcr_tile/10_global_route.congestion.rpt
    ROUTE OVERFLOW PASS: 5 gcell edges over capacity by 6 tracks (bound 100 tracks) in build/crenel_lcr/9_global_route.congestion.rpt
    SIGNOFF PASS lcr_tile: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS lcr_tile_125: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS crenel_lcr: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
    SIGNOFF PASS crenel_lcr_125: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

What came out the same
----------------------

* ``--record`` rewrote ``runs/signoff.csv`` with the same bytes: every figure that sign-off records
  for the four configurations (slack, power, area, cells, wire length, bench figures and the rest) is
  signoff-11's. Setup at the slow corner is +0.622 / +0.170 ns for the tile and +0.760 / +0.065 ns
  for the top at 115 / 125 MHz, hold +0.105 and +0.122 ns, span power 3.862 / 3.989 mW a tile and
  20.446 / 21.304 mW at the top.
* Coverage as in signoff-11 (tile 100% / 100%, top 99.8% / 99.5%), and the top's mutants (30 of 30,
  18 of 20 with the same survivors).
* The global routes' overflow (above), the own checks (four-state, the span window at both periods,
  the broadcast's issue spacing, scan shift through 5 and 29 chains, TopMetal2 spacing, the IR split,
  the outline with 12 of 12, flat timing at both periods, the views, scan descriptions and both
  spare maps).
* The routed pictures have the same pixels as signoff-11's. Their bytes differed only in the PNG
  time chunk, which the picture rules no longer write (commit 59adb08).
* The metal-only ECO's layout stages on this build gave the same cells, nets and GDS shape counts as
  run crenel_lcr_eco-04 (record crenel_lcr_eco-05).

The final databases' digests, for later runs to compare with (SHA-256, first 16 digits)::

    d102c629cf8ba0b7 lcr_tile/final.def
    3c7234ae3551a68e lcr_tile/final.v
    7caec4793ef97b4b lcr_tile/final.gds
    fc4091488b1f57d4 crenel_lcr/final.def
    ce8bd74ec56fd985 crenel_lcr/final.v
    24e61b8c960b7579 crenel_lcr/final.gds

signoff-11 recorded no digests, so these files are compared with it through the recorded figures
and the ECO's shape counts only.

What differed
-------------

* Tile mutant 1 (the dump gate held open), whose proof runs under sign-off's fixed CPU limit of
  11 s and was stopped at it in most earlier runs, was proved equivalent in both tile runs here: the
  tile caught 28 of 30 mutants with 3 proved equivalent (93.3%, signoff-11: 27 of 30, 90.0%), and 15
  of 20 of the control draw as before. The faster machine decided the proof within the limit; the
  limit itself is unchanged, so a slower machine can leave it undecided again.
* Time: the whole run took 51 min 25 s (signoff-11: 94 min 15 s), and the twelve bench runs took
  19.1 s (tile), 21.8 s (tile, 125 MHz), 21.1 s (top) and 21.7 s (top, 125 MHz) together, by
  sign-off's ``rtl_simulation_s``, against the 40 s that it allows them (signoff-11: 36.3, 35.2,
  38.7 and 38.0 s).

Release runs
------------

``signoff run --release`` ran on all four configurations on this build, from the project's checkout
at commit 3985e60 to 29a885d (records and documents only changed meanwhile) with the locked files
beside it, one after another from 12:18 to 12:53, each with its own output folder, and each top given
the release run of its own tile (``-D tile_run=FOLDER``)::

    SIGNOFF PASS lcr_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS lcr_tile_125: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS crenel_lcr: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS crenel_lcr_125: 31 passed; not applicable: frozen, rebuilt, faults

    crenel_lcr      note: each lcr_tile counts with the 3.862 mW of its own run
    crenel_lcr_125  note: each lcr_tile counts with the 3.989 mW of its own run

Each ``record`` group compared its figures with ``runs/signoff.csv`` and passed (17 of 17 at the
top). A first attempt of these runs read an empty build folder, because the checkout's ``build``
was a plain folder that a test had made, and failed on every missing file; it was stopped, the
folder replaced by the link to this build, and the runs made again.

CI
--

CI (``.ci/run``) passed at commit c05e45a in a fresh clone with an empty home folder and the locked
files beside it, on this machine: 20 passed, 0 failed, in about 6 minutes.
It passed again at commit 8f62504, which adds this record and crenel_lcr_eco-05: 20 passed, 0
failed, in 5 min 44 s, with the strict antenna deck of crenel_lcr_eco-05 sharing the machine.
