crenel_lcr-10: the top laid out again for release 3.2
=====================================================

Trial layouts of the top at 8.000 ns, eight threads, on release 3.2's RTL (the mends of the APB crossing,
the decision and the tracking errors, commits 4352096 to 9afc631), against the tile of release 3.1, which
the RTL does not touch (its final DEF came out with the same digest as in signoff-12). Release 3.1's top
was rebuilt on the same machine for comparison and matched record crenel_lcr-09's T2 at every stage.
Each trial was judged at detailed placement, the clock tree and global routing; the last was run to the
final database and timed by sign-off's timing, logic and clock groups at 8.000 ns.

Trials
------

* A: 3.2's RTL on 3.1's floorplan and flow. Global routing stopped::

      ROUTE OVERFLOW FAIL: 372 gcell edges over capacity by 530 tracks (bound 100 tracks) in build/crenel_lcr/9_global_route.congestion.rpt

  327 of the markers are vertical, in the five gcell columns of the 40 um channel between tiles 2 and 3,
  over its whole height. About 105 nets ran the length of that channel: tile 0's code bits (``bc_code[0]``
  to ``[63]`` and their buffers) beside pair 1's, and a few clock nets. Tile 0's 64 spine registers
  (``spine_code[0]`` to ``[63]``) sat in the gap between pairs 0 and 1, above the channel, as in 3.1, where
  the channel had just enough room (3.1's first global route after the clock tree: 6 tracks over; A's: 878).
* B: A, with tile 0's spine registers held in a region under the west half of SRAM 0 and in the west
  margin beside it, so that tile 0's bits go down the west margin as the plan's floorplan intends. Global
  routing: 30 tracks over, none in that channel. The SRAM read then missed 8.000 ns at the final stage by
  0.178 ns (SRAM 5 into ``read_data[369]``). The register stood 500 um west and 300 um south of its SRAM pin,
  with 0.66 ns of wire and logic behind ``A_DOUT``, and the capture clock led the launch by 0.36 ns after
  derates. The read banks of every SRAM but 6 lay 300 to 570 um from their pins at the median (3.1 alike).
* C: B, with every read bank held in four rows along its SRAM's pin edge, as SRAM 6's was in 3.1. The
  data path behind ``A_DOUT`` fell to 0.40 ns, and the final stage missed by 0.052 ns on the clock alone:
  SRAM 0's clock pin at 2.331 ns late, its bank at 1.971 ns early, 0.091 ns of it given back as common path.
* D: C, with each code SRAM's two clock pins moved after clock tree synthesis onto a buffer in front of its
  read bank's clock gate. An SRAM then shares the tree with its bank down to that buffer and leads it by the
  gate and its subtree. The SRAMs' inputs had at least 2.37 ns of setup slack at 8.000 ns (SRAM 0) and
  0.21 ns of hold (SRAM 5), before the move. Kept: commit 44a9f0a.

The flow's own figures at the slow corner with the kit's cell Liberty (WNS / TNS in ns):

=======================  ==================  ==================  ==================  ==================
stage                    3.1 (rebuilt)       B                   C                   D
=======================  ==================  ==================  ==================  ==================
global placement         -1.491 / -156.7     -1.234              -1.326 / -118.8     -1.326 / -118.8
repair                   -0.552 / -51.2      -0.235              -0.378 / -13.0      -0.378 / -13.0
detailed placement       -0.729 / -78.3      -0.422              -0.570 / -20.8      -0.570 / -20.8
clock tree               -0.073 / -0.87      -0.270              -0.088 / -0.19      +0.161 / 0
global route, repaired   -0.092 / -1.78      -0.260              -0.184 / -0.20      +0.282 / 0
final                    (+0.123, 09)        -0.178 / -0.20      -0.052 / -0.12      +0.349 / 0
tracks over capacity     6                   30                  30                  41
=======================  ==================  ==================  ==================  ==================

A's detailed placement stood at -0.885 / -66.2. In D the feeder read is +0.441 ns at the final stage, and
the worst path is elsewhere; hold is +0.088 ns by the flow's figure.

D at sign-off
-------------

``signoff run signoff/crenel_lcr_125.toml --only size,structure,crossings,equiv,rtl,slack,clocks,electrical,constrained,exceptions``
on D's final database passed all ten groups: setup +0.332 ns and hold +0.108 ns at 8.000 ns (3.1:
+0.065 and +0.122), 13,498 synthesized cells against the bound of 13,500, the crossings with the APB
reset's new synchroniser into ``core_clk``.

Not checked here: the rest of sign-off, which the release's whole run covers (record signoff-13).
