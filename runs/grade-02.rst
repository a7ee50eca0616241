grade-02: first layout of the 125 MHz grade
===========================================

Both levels were built from the RTL of release 2.1 with synthesis and every layout stage timed
at 8.000 ns (commit 5e8799d, the top with the trunk fix of 31b54df), on eight threads in a build
folder of its own. The measures are those of "Crenel-LCR plan", section "Speed grade": the period
itself, delay cells for the hold repair only, the top's hold padding after the early branch's
fork, the core reset synchronizer at the middle of the spine with ``buf_8`` above the tree's
leaves, and a tile setup repair 0.1 ns beyond the period. The RTL and the floorplans are
unchanged. Sign-off's timing groups then ran on each level in both grades.

What failed on the way
----------------------

The top's first try stopped in its clock tree stage::

    [ERROR RSZ-3006] insertBufferBeforeLoads: Failed to insert buffer before loads for net net11347: output11355 is under dont_touch

The trunk split took the tracking outputs' port buffers for main-tree loads, because the trunk
was traced only to the data inputs of the tracking registers. It now reaches the tracking output
ports as well (211 nets held on the 2.1 database, 36 forks). The second try ran through.

Stages
------

The flow's own figures at 8.000 ns, at the slow corner with the kit's cell Liberty (about 2% slower
than sign-off's), on placement estimates up to the clock tree and on global routes after it:

======================  ====================  ====================
stage                   tile WNS / TNS (ns)   top WNS / TNS (ns)
======================  ====================  ====================
repair after placement  +0.485 / 0            -0.601 / -78.8
detailed placement      +0.354 / 0            -0.842 / -108.1
clock tree and repair   +0.230 / 0            -0.114 / -0.71
global route, repaired  +0.323 / 0            -0.182 / -0.23
final, extracted        +0.299 / 0            +0.051 / 0
======================  ====================  ====================

At placement the top's misses were the core reset's recovery into the search unit's registers in
the east (ideal clocks, a tree from the spine's middle) and the APB table read. After the clock
tree only the feeder reads of pair 3 missed (-0.114 ns), and the repair on extracted wires after
detailed routing closed the rest. Hold met 0.1 ns at every stage.

Global routing of the top left 210 gcell edges over capacity by 1,295 tracks (2.1: 5 edges by
6 tracks), 0.3% of the die, 195 of the 278 markers in the 40 um channel east of tile 1 (x 1,900
to 2,000 um, y 200 to 500 um), where 2.1 already stood at 102% of what detailed routing can fill
and now stands at 140%. The nets there are buffered nets between the north-east and the spine.
We ran this layout through detailed routing in one make call, without stopping at global
routing, so detailed routing started with that overflow. The router cleared it: the top has no
routing violation, and sign-off's routing and DRC groups pass (run signoff-10). The tile's global
routes left 26 tracks over capacity, as in 2.1.

Results
-------

Sign-off's worst slack in each mode and corner (ns), with the slow corner at maximum RC and the
fast one at minimum RC. The 2.1 columns are the signoff-09 build timed by the same configurations.

=====================  =======  =======  =======  =======  =======  =======  =======  =======
figure                 tile 2.1          tile 3.0          top 2.1           top 3.0
---------------------  ----------------  ----------------  ----------------  ----------------
(period, ns)           8.695    8.000    8.695    8.000    8.695    8.000    8.695    8.000
=====================  =======  =======  =======  =======  =======  =======  =======  =======
setup, func, slow      +0.319   -0.376   +0.545   +0.225   +0.182   -0.513   +0.627   +0.061
setup, func, typical   +1.220   +0.524   +1.251   +1.036   +1.784   +1.089   +1.898   +1.203
setup, func, fast      +1.647   +0.952   +1.656   +1.440   +2.166   +1.471   +2.234   +1.539
hold, func, fast       +0.082   +0.082   +0.094   +0.094   +0.099   +0.099   +0.100   +0.100
setup, shift, slow     +16.797  +16.797  +16.910  +16.910  +10.128  +10.128  +12.128  +12.128
hold, shift, fast      +0.082   +0.082   +0.094   +0.094   +0.099   +0.099   +0.100   +0.100
=====================  =======  =======  =======  =======  =======  =======  =======  =======

Every slack, clock, electrical, sdc, constrained and exceptions item passed in all four runs,
recovery and the top's minimum-period check on the tile's new view among them. The tile needed
no measure beyond the period: the repair sized the read mux's ``nand4_1`` and ``nor4_1`` and the
select fan-out, and the loop's worst data path went from 7.33 to 6.74 ns.

At 8.000 ns the top's worst paths are now the feeder read (+0.061 ns, pair 3, 0.42 to 0.54 ns
after ``A_DOUT`` against 0.95 ns in 2.1) and the early-to-early path from ``u_trk_if.chip_in`` to
``u_handover.trk_phase[6]`` (+0.064 ns, 7.00 ns of data through 20 buffers to the handover logic
in the east and back, with no delay cell). The early branch arrives at 0.455 ns, within 0.005 ns
of its mean. Recovery has 1.09 ns to spare, where 2.1 missed by 0.135 ns.

At 115 MHz the worst top path is a tile scan output through the top to the south edge
(``u_tile1/scan_out[4]`` to ``scan_out[9]``, +0.627 ns, design review row 40), and the worst
``core_clk`` register path is the feeder read at +0.756 ns.

=============================  ==============  ==============
area (flow's final report)     2.1             3.0
=============================  ==============  ==============
tile design area               237,269 um2     239,737 um2
top design area (with macros)  3,391,958 um2   3,394,983 um2
tile die and rows              120 rows        120 rows
=============================  ==============  ==============

The clock trees, counted by ``scripts/clock_tree.tcl`` on sign-off's parasitics (2.1: the
signoff-09 build; 3.0: this layout), at the slow corner:

============================================  ==================  ==================
figure                                        2.1                 3.0
============================================  ==================  ==================
top core_clk: gates, buffers                  44, 779             44, 728
top core_clk: flop insertion, mean            2.365 ns            2.337 ns
top core_clk: skew over main-tree flops       0.335 ns            0.308 ns
top early branch: mean insertion              0.340 ns            0.459 ns
top apb_clk: gates, buffers, skew             2, 44, 0.090 ns     2, 37, 0.017 ns
tile: gates, buffers                          75, 430             75, 463
tile: flop insertion, mean                    1.131 ns            1.113 ns
tile: skew over flops                         0.104 ns            0.115 ns
============================================  ==================  ==================

Power and size of this layout, from run signoff-10, which rebuilt it byte for byte (power over
the workload's span at the typical corner, and over the whole workload run by
``make power-whole-run``):

====================================  ==============  ==============  ==============  ==============
figure                                tile 2.1        tile 3.0        top 2.1         top 3.0
====================================  ==============  ==============  ==============  ==============
power over the span, 115 MHz          3.625 mW        3.618 mW        18.630 mW       18.515 mW
power over the span, 125 MHz          ``-``           3.728 mW        ``-``           19.225 mW
power over the whole run, 115 MHz     1.970 mW        1.917 mW        12.074 mW       11.775 mW
synthesized cells                     12,993          12,973          13,791          13,455
cell area, sign-off's figure          237,269 um2     239,737 um2     383,163 um2     386,188 um2
tile utilization, placed              51.9%           51.8%
====================================  ==============  ==============  ==============  ==============

Synthesis at 8.000 ns gave slightly fewer cells at both levels, and the repair's upsizing added
1.0% of cell area in the tile and 0.8% at the top. Power at 115 MHz fell a little at both levels,
so no measure bought slack at a cost in power that the grade would have to give back.

The tile's die is unchanged, so the top's TopMetal2 strap offset stands. Not run here: the bench,
power, DRC, LVS and the own checks, which the clean run signoff-10 covers. No ECO stage was needed,
since nothing missed.
