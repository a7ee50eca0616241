signoff-03: make signoff from a clean checkout, every own check passing
=======================================================================

We cloned commit a5aed11 into a fresh folder with an empty build folder and ran
``make signoff SIGNOFF_FLAGS=--record`` there at the default eight threads. The RTL is that of
commit feb9f49. The commits after a5aed11 change only documents, pictures and run records, so this
run stands for them too. ``make signoff`` ended with exit status 0: both levels SIGNOFF PASS and
every own check passed.

What changed since signoff-02
-----------------------------

Two commits, neither of which touches the RTL or the layout scripts' commands:

* 15ec465: the sign-off command (version 1.6d) now fails its lock check where a file that is not
  locked sets ``against`` on a port budget. CI failed on it at the top, since the project's own
  configuration counted the tracking ports' shift-mode budget from the ``core_clk`` pin::

      FAIL  lock         2 of 3 items passed, 0 s
              fail against: 1 files that are not locked set timing.port.against, which moves the locked budgets: signoff/crenel_lcr.toml

  The shift-mode tracking budget now counts from the mean clock arrival like every other shift
  budget. On the build of signoff-02, in a scratch clone, the tracking outputs then missed hold in
  shift at every corner, since their registers hang on the early branch, about 2 ns ahead of the
  mean at the slow corner::

      fail output_hold/shift/slow_1p08V_125C: -1.1683 ns (at least 0), u_handover.trk_phase[2]$_DFFE_PP0P_/Q to trk_phase[2]; 10 of 76 endpoints miss, by 10.46 ns in all
      fail output_hold/shift/fast_1p32V_m40C: -0.57694 ns (at least 0), u_handover.trk_phase[2]$_DFFE_PP0P_/Q to trk_phase[2]; 10 of 76 endpoints miss, by 5.279 ns in all

  A first try with a minimum output delay of -2 ns made it worse (-3.168 ns): a negative minimum
  output delay tightens the hold check. The tracking outputs now have a minimum outside delay of
  +2 ns in shift, the functional bound (0 ns from the pin) moved to the slow corner's mean
  arrival. The budget is the project's own; the specification gives none for these ports in shift.
  Delay cells behind the outputs would have met hold too, at the cost of the functional setup
  margin that run crenel_lcr-07 gained by removing them.

* a5aed11: the third attempt at the tile abstract's TopMetal2 (the first two are in
  signoff-02). The tile's hand-off abstract closes TopMetal2 but for the bands of the top's
  supply straps, as in the first attempt, and the same script run writes a copy that leaves
  TopMetal2 open, which the top's own layout now reads. The grid builder drops the top's
  TopMetal2 straps over an instance that obstructs that layer at all, gaps or not, which is why
  both earlier attempts stopped with PDN-0233. The top routes no signal on TopMetal2, and its DRC
  checks the straps against the tile's fill. Sign-off's macro view of the tile and the top's
  views read the closed abstract.

  In a scratch clone on the build of signoff-02, the top's routed DEF came out byte for byte the
  same as before, ``make check-views`` passed at both levels, and sign-off's macros, slack, sdc,
  constrained, exceptions and routing checks passed at the top.

Parts and verdicts
------------------

==============================================  ==============  ===========
part                                            start           wall clock
==============================================  ==============  ===========
tile, RTL to filled GDS and views               23:45:41        2 min 5 s
top, RTL to filled GDS and views                23:47:46        8 min 1 s
sign-off, ``lcr_tile``                          23:55:47        5 min 29 s
sign-off, ``crenel_lcr``                        00:01:16        20 min 13 s
own checks (``make -k checks``)                 00:21:29        27 s
whole ``make signoff``                                          36 min 15 s
==============================================  ==============  ===========

Verdicts::

    SIGNOFF PASS lcr_tile: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS crenel_lcr: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

The clone has no locked limits beside it, so both runs report their lock check as not applicable.
The release runs below ran from a checkout that has them and passed the lock check, and so did CI.

The recorded figures (``runs/signoff.csv``, written again by ``--record``) are the same as those of
signoff-02 to the last digit, and the figures table of ``runs/signoff-02.rst`` holds for this
run too. Both levels' final DEFs, the top's final netlist and the tile's SPEF are byte for byte
those of signoff-02, and both GDS files differ from signoff-02's only in their library and cell
date records (compared record by record with those left out).

Tracking ports
--------------

We ran sign-off's own timing script of this run again in a scratch folder, on its extracted
layout, with reports for the tracking ports added:

====================================  ==============  ==============
figure                                slow            fast
====================================  ==============  ==============
func, output setup (from the pin)     +1.57 ns        +2.31 ns
func, input setup (from the pin)      +1.89 ns        +2.44 ns
func, output hold                     +0.79 ns        +0.29 ns
func, input hold                      +0.34 ns        +0.10 ns
shift, output hold (2 ns minimum)     +0.83 ns        +1.42 ns
shift, input hold                     +2.31 ns        +0.96 ns
====================================  ==============  ==============

signoff-02 gave +1.644 ns output setup and +0.124 ns input hold for the same layout; those came
from a timing session of our own with simpler settings than sign-off's script.

Own checks
----------

=============================  ================================================================
check                          result
=============================  ================================================================
four-state, after reset        pass
scan chains, tile and top      pass, 5 chains over 708 cycles and 29 chains over 782 cycles
TopMetal2 spacing, top GDS     pass
IR split                       pass
outline                        pass, 12 of 12
flat timing                    pass, both modes, three corners
views, tile and top            pass, 27 of 27 each
scan descriptions              pass at both levels
=============================  ================================================================

Release runs
------------

From a second checkout of commit a5aed11 with the locked limits beside it and its build folder
linked to this run's build, ``signoff run signoff/LEVEL.toml --release`` ran at each level with an
output folder of its own::

    SIGNOFF PASS lcr_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS crenel_lcr: 31 passed; not applicable: frozen, rebuilt, faults


======================  ==============  ===========  ===========================================
level                   start           wall clock   verdict
======================  ==============  ===========  ===========================================
``lcr_tile``            00:23:31        3 min 59 s   SIGNOFF PASS, 29 passed (lock and record included)
``crenel_lcr``          00:27:30        19 min 18 s  SIGNOFF PASS, 31 passed (lock and record included)
======================  ==============  ===========  ===========================================

Strict antenna deck
-------------------

The kit's antenna deck with diodes not counted as protection (a scratch copy edited as "signoff
help closing" gives it), run by hand with KLayout on this run's filled top GDS, tiles included,
took 16 min 7 s and wrote a report with all 30 rule categories and no marker. Sign-off's own
antenna check passed at both levels as well.

CI
--

``.ci/run`` in a fresh clone of commit a5aed11, with an empty home folder and the locked limits
beside it: 14 passed, 0 failed, in 6 min 32 s. Its lock check passed at both levels.
