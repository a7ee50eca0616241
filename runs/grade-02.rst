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

The tile's die is unchanged, so the top's TopMetal2 strap offset stands. Not run here: the bench,
power, DRC, LVS and the own checks, which the clean run signoff-10 covers. No ECO stage was needed,
since nothing missed.
