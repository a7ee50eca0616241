signoff-09: release 2.1, from a clean checkout
==============================================

Commit 64853f2 is the bench of signoff-08 with two cuts that keep every check, made because the
tile's twelve runs took 40.8 s of CPU time there, over sign-off's 40 s:

* decision_wide puts its four tied candidates in one tile, so that its fifteen 320-chip
  verification periods read one table group, and the bench loads only the chips of each group that
  a case reads (2,560 code writes down to 488; the decision run 1,775.6 to 1,361.1 us simulated),
* the place sweep runs 32 steps of eight verification periods in place of 64 of four, still every
  place once (the sweep 722.0 to 435.4 us simulated).

The RTL, constraints and flow are those of release 2.0. We cloned the commit into a fresh folder
with an empty build folder and ran ``make signoff SIGNOFF_FLAGS=--record`` there at the default
eight threads. It ended with exit status 0 in 40 min 39 s. Nothing else ran on the machine.

Parts and verdicts
------------------

==============================================  ==============  ===========
part                                            start           wall clock
==============================================  ==============  ===========
tile, RTL to filled GDS and views               20:15:10        2 min 8 s
top, RTL to filled GDS and views                20:17:18        9 min 12 s
sign-off, ``lcr_tile``                          20:26:30        5 min 1 s
sign-off, ``crenel_lcr``                        20:31:31        23 min 33 s
own checks (``make -k checks``)                 20:55:04        44 s
whole ``make signoff``                                          40 min 39 s
==============================================  ==============  ===========

::

    SIGNOFF PASS lcr_tile: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS crenel_lcr: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

=========================  ====================  ====================  ====================
figure                     signoff-07 (2.0)      signoff-08            signoff-09
=========================  ====================  ====================  ====================
tile verdict               OPEN                  PASS                  PASS
top verdict                OPEN                  PASS                  PASS
tile mutants, all          25 of 30              27 of 30              27 of 30
top mutants, all           25 of 30              30 of 30              30 of 30
top lines / branches       99.6% / 99.3%         99.8% / 99.5%         99.8% / 99.5%
runs, simulated time       8,250.4 us            8,011.5 us            7,310.4 us
runs, CPU time, tile       26.9 s                40.8 s                27.7 s
runs, CPU time, top        34.3 s                36.2 s                24.7 s
=========================  ====================  ====================  ====================

The control draws catch 15 of 20 at the tile and 18 of 20 at the top, as in 2.0, with the same
survivors. The tile's survivors of the draw over all modules are mutants 1, 20 and 22. Sign-off's
proof of mutant 1 was stopped at its CPU limit of 11 s again (8.4 s into its third frame when the
log ends). Every survivor's reason is under "Release 2.1: results" in ``tb/README.rst``.

The CPU times follow the host as much as the bench. The bench of signoff-07 took 29.9 s one run
after another at 17:45 on this machine and 41.4 s at 19:20, and signoff-09's bench took 27.2 s at
20:13. The simulated time is the bench's own measure: 11% under signoff-07's.

Against signoff-07 and signoff-08
---------------------------------

The final databases, DEFs, GDS files, netlists, SPEF and timing views of both levels are byte for
byte those of signoff-07 and signoff-08. Every sign-off figure but the bench's is theirs: setup
+0.319 ns and +0.182 ns at slow, hold +0.082 ns and +0.099 ns at fast, span power 3.625 mW and
18.630 mW, 3,080 kchips/s, die areas 439,622 and 5,358,032 um2. ``--record`` wrote the same
figures to ``runs/signoff.csv``, which did not change. The layout pictures came out with the same
sizes but other bytes, and the committed ones of signoff-05 were kept.

Own checks
----------

All passed, in 44 s: the four-state check, the span window (834,507 to 1,159,051 ns inside both
windows), the issue-spacing check (8,225 credit-bound pairs), scan shift through the 5 chains of the
tile and the 29 of the top, the TopMetal2 spacing, the IR split, the outline (12 of 12), flat timing
in both modes at three corners, the views of both levels (27 checks each) and both scan
descriptions.

Release runs and CI
-------------------

``signoff run --release`` at both levels on this build, from the project's checkout with the
locked limits beside it, at commit a34db04 for the tile and ba8dfb7 for the top (64853f2 with
documents and run records), each with its own output folder (5 min for the tile, 30 min for the
top, with CI beside it)::

    SIGNOFF PASS lcr_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS crenel_lcr: 31 passed; not applicable: frozen, rebuilt, faults

Lock and record passed at both levels. The tile's release run noted "the runs took 41 s in all;
over 40 s makes gatesim and mutants slow": the same bench's CPU time was 41.1 s there, against
27.7 s in this run half an hour before, with ten of the twelve runs slower by 11 to 84%. Sign-off starts the
twelve runs at once, beside its other groups, so the sum follows their load as well as the host's.
The top's release run took 33.8 s.

CI (``.ci/run``) at commit ba8dfb7, in a fresh clone with an empty home folder and the locked files
beside it, while the top's release run went on: 16 passed, 0 failed, 11 min 11 s.

Not run here: the strict antenna deck (the layout is that of signoff-05, where it found no marker),
``make power-whole-run``, ``make clock-tree-report`` and ``make power-groups``, whose figures on the
same layouts are those of release 2.0. ``make verify-places`` on this bench printed 1,024 of 1,024
before the run.
