crenel_lcr-09: spare cells and the channel beside tile 1
=========================================================

Trial layouts of release 3.1 at 8.000 ns, eight threads (trial T1 six), on the RTL of 3.0: both levels with
the spare clusters of "Crenel-LCR plan", section "Spare cells and metal-only ECOs", the top with one of two
fixes for the channel between tile 1 and pair 3. Each was judged at detailed placement and global routing
against the 3.0 top (run signoff-10), and the chosen one was run to the final database and timed by
sign-off's timing, logic and clock groups.

What failed on the way
----------------------

* The first top trial stopped in detailed placement::

      [ERROR DPL-0036] Detailed placement failed, 522 sites short: fixed cells, blockages and regions leave too few where these cells may stand.

  The read-bank region was three rows high but started off the row grid, so it held two whole rows for
  192 cells and their repair. It now starts on the grid and holds four rows (commit 44edf08).
* The clock tree stage stopped on ``[ERROR ODB-0370] Attempt to disconnect term CLK of dont_touch instance
  spare_trk_sdfrbpq_0``: a held cell's pins cannot be moved. The tracking cluster's flops are now freed
  before they leave the main tree (commit 1cf7d7f).
* The final stage's placement check found 36 ``early_fork`` buffers unplaced. The detailed-route stage
  split the trunk's forks a third time, and the routed repair then undid both of its rounds, which had
  placed such forks in 3.0. That stage now holds the trunk without splitting it (commit 87c5b3a); its
  first round was then kept.
* Sign-off's netlist reader refused the tile: ``Cannot add cell `\spare_north0_tie_0' because a signal with
  the same name was already created``. The tie nets had their cells' names, and are now
  ``spare_<cluster>_low_<n>`` (commit d894aaa).

Trials
------

* T1 (a change on top of commit 26efcbb, with the clock tree fix of 1cf7d7f, that was not kept) had the 3.0 floorplan and held both halves of pair 3's read bank (192 cells each) in four rows along
  their SRAM's pin edge.
* T2 (commit d894aaa) mirrors SRAM 7 so that its pins face the spine, moves the energy store east of pair 3's
  column, and holds only SRAM 6's half of the bank along its pin edge.

Both had the per-load tie cells on the top's ``RESET_B`` tie (2,901 inserted) and the spares. The flow's
own figures at the slow corner with the kit's cell Liberty (WNS / TNS in ns):

=======================  ==================  ==================  ==================
stage                    3.0 (signoff-10)    T1                  T2
=======================  ==================  ==================  ==================
global placement         -1.895 / -201.0     -1.644 / -159.1     -1.491 / -156.7
repair                   -0.601 / -78.8      -0.266 / -9.9       -0.552 / -51.2
detailed placement       -0.842 / -108.1     -0.424 / -18.3      -0.729 / -78.3
clock tree               -0.114 / -0.71      -0.069 / -0.46      -0.073 / -0.87
global route, repaired   -0.182 / -0.23      stopped             -0.092 / -1.78
final                    +0.051 / 0                              +0.123 / 0
=======================  ==================  ==================  ==================

=========================================  ==================  ==================  ==================
tracks over capacity                       3.0                 T1                  T2
=========================================  ==================  ==================  ==================
estimate after detailed placement          996                 564                 1
last global route                          1,018               647                 6
of these in the channel beside tile 1      932                 most                0
=========================================  ==================  ==================  ==================

T1 took the bank's shared nets out of the channel but left both SRAMs' code bits and buses in it, and its
global-route stage stopped::

    ROUTE OVERFLOW FAIL: 274 gcell edges over capacity by 647 tracks (bound 100 tracks) in build/crenel_lcr/9_global_route.congestion.rpt
    FLOW FAIL: global routing left more tracks over capacity than the bound

That is the flow's stop seen to fail on a real layout. Run by hand on the 3.0 top's report, the same check
fails at 1,018 tracks, and it passes the 3.0 tile (6) and 2.1's top and tile (12 and 9).

T2 left five gcell edges over capacity by six tracks, none in the channel: two on the spine at x = 1,688 um,
two at the north-west corner of tile 3 and one above tile 2. Its timing after the clock tree and at global
routing is within 0.1 ns of 3.0's, and its final stage better by 0.07 ns. We took T2.

T2 at sign-off
--------------

On T2's final database, ``signoff run signoff/crenel_lcr_125.toml --only equiv,rtl,structure,crossings,slack,clocks,electrical,constrained``
(with the trial tile's run) passed 8 of 8 groups: setup +0.065 ns and hold +0.122 ns at 8.000 ns (3.0:
+0.061 and +0.100). The tile's equivalence, RTL, structure, crossings and gate-level simulation groups passed
with its 174 spares. ``make check-scan`` shifted all 29 chains (10,082 flops), and ``make check-views`` read
both spare maps against the DEFs and scan descriptions: 174 and 632 spares. The early branch carries 20
registers, latest arrival 0.437 ns, mean 0.435 ns.

The layout that run signoff-11 builds from commit d894aaa is T2's.

Not run here: DRC, LVS, power, IR and the bench, which signoff-11 covers.
