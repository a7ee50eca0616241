power-01: the low-power spin of release 2.0
===========================================

Release 2.0 keeps the function of release 1.1 and cuts its power in operation by clock gating, a
quieter register-file write path and reset trees ("Crenel-LCR plan", section "Power"). This record
sets 1.1 against 2.0 at both levels. The 1.1 figures come from sign-off's power check with the
span window on the signed-off 1.1 build of run signoff-04 (the ECO top and its tile), the 2.0
figures from run signoff-05. Power is sign-off's figure at the typical corner over the workload's
1,000-chip span (834,000 to 1,160,000 ns) unless a column says "whole run", which is
``make power-whole-run``. Groups come from ``make power-groups`` and add up to sign-off's total.

Levels
------

=========================================  ===========  ===========  =======
figure                                     release 1.1  release 2.0  goal
=========================================  ===========  ===========  =======
``lcr_tile``, span                         8.831 mW     3.625 mW     5.0 mW
``lcr_tile``, whole run                    6.176 mW     1.970 mW
``crenel_lcr``, span, tiles at their span  55.893 mW    18.630 mW    30.0 mW
``crenel_lcr``, whole run                  45.987 mW    12.074 mW
``crenel_lcr``, own logic and SRAMs, span  20.57 mW     4.13 mW
=========================================  ===========  ===========  =======

The 1.1 top over the span counts each tile at 8.831 mW through ``macro_mw``, since its tile run had
no window. Both 2.0 runs count each tile at its own run's figure, as sign-off's note says.

Tile by group, over the span
----------------------------

==================  ==========  ==========  ==========  ==========  ================================================
group               flops, 1.1  mW, 1.1     flops, 2.0  mW, 2.0     change
==================  ==========  ==========  ==========  ==========  ================================================
register file       1,024       3.259       1,024       1.783       far write copy held at zero in search
clock tree                      1.827                   0.886       most flops now behind gates
lanes: select       320         1.741       272         0.508       far bits behind a gate per lane, none in lane 4
lanes: addend       25          0.284       25          0.267       unchanged, launches the loop
window              144         0.612       144         0.050       two gates
dump                84          0.407       84          0.024       one gate
pin registers, in   85          0.352       85          0.056       two gates on the valid pins
pin registers, out  26          0.126       26          0.009       one gate on the word's valid
lanes: entries      35          0.175       35          0.002       one gate, loads with a verification load
control             4           0.029       4           0.031       unchanged
the rest                        0.020                   0.009       scan enable tree
total               1,747       8.831       1,699       3.625
==================  ==========  ==========  ==========  ==========  ================================================

Top by group, over the span
---------------------------

====================================  ==========  ==========  ==========  ==========
group                                 flops, 1.1  mW, 1.1     flops, 2.0  mW, 2.0
====================================  ==========  ==========  ==========  ==========
four tiles, each at its own figure                35.324                  14.500
clock tree                                        6.334                   2.020
``trk_if`` queue and head             736         3.305       736         0.268
``bcast`` spine and tile-side pins    592         2.503       592         0.534
``energy``                            483         2.295       483         0.167
``feeder`` read register              512         2.045       512         0.157
``search``                            366         1.810       366         0.197
``feeder``, the rest                  124         0.602       124         0.185
``apb_if``                            132         0.357       132         0.057
``control_regs``                      65          0.325       65          0.084
``bcast``, the rest                   63          0.312       63          0.106
``trk_if``, the rest                  48          0.234       48          0.110
``mbist``                             44          0.217       44          0.002
tracking port registers               7           0.062       7           0.062
``handover``                          10          0.056       10          0.054
synchronizers                         11          0.042       11          0.042
the rest (scan enable, unloaded)                  0.070                   0.084
total                                 3,193       55.893      3,193       18.630
====================================  ==========  ==========  ==========  ==========

The 1.1 column counts each tile at 8.831 mW; the groups of the top's own logic are those of the
signoff-04 build over the span, which do not depend on the tiles' figure. The tracking port
registers, the handover's registers (which are port registers too) and the synchronizers stay on
the free clock, and their power did not move.

Measures
--------

Estimates count 4.4 uW for each flop that no longer clocks on every cycle, times the share of cycles
in which it stays still, as the plan does. The tile's measured savings come from the trials of
record lcr_tile-06, each a layout and sign-off's power check, and the top's from its groups above,
since all of the top's gates came in one change.

=====================================================  ===========  ============  ==================
measure                                                estimate     measured      from
=====================================================  ===========  ============  ==================
tile: far select bits and far write copy               2.3 mW       3.03 mW       lcr_tile-06, 1
tile: pin, window, dump, word and entry gates          1.55 mW      1.91 mW       lcr_tile-06, 2
top: queue banks, head, pointers and counts            3.3 mW       3.16 mW       groups
top: broadcast spine, pins, bank state and count       2.4 mW       2.18 mW       groups
top: feeder read register, tags, table data            2.6 mW       2.31 mW       groups
top: energy, search, registers, APB and BIST           4.4 mW       4.50 mW       groups
top: clock tree (no estimate of its own)               about 3 mW   4.31 mW       groups
=====================================================  ===========  ============  ==================

The measured figures include each measure's share of the clock tree, which the estimates leave out,
and the tile's second trial also includes lane 4's far bits, which it removed.

Timing
------

Setup and hold slack at every corner and mode, from sign-off (``slack``):

==================  ========  ========  =======  =======
slack, ns           tile 1.1  tile 2.0  top 1.1  top 2.0
==================  ========  ========  =======  =======
setup, func, slow   +0.413    +0.319    +0.068   +0.182
setup, func, typ    +2.234    +1.219    +1.763   +1.658
setup, func, fast   +2.892    +1.647    +2.318   +2.166
hold, func, slow    +0.337    +0.339    +0.268   +0.273
hold, func, typ     +0.196    +0.170    +0.159   +0.166
hold, func, fast    +0.110    +0.082    +0.096   +0.099
setup, shift, slow  +15.816   +16.797   +9.854   +10.128
setup, shift, typ   +16.950   +17.585   +13.748  +13.989
setup, shift, fast  +17.608   +18.013   +15.906  +16.114
hold, shift, slow   +0.337    +0.339    +0.268   +0.273
hold, shift, typ    +0.196    +0.170    +0.159   +0.166
hold, shift, fast   +0.110    +0.082    +0.096   +0.099
==================  ========  ========  =======  =======

The top of 1.1 is the ECO top of release 1.1. The tile's worst setup path runs from lane 0's gated
far select bit 43 to entry 7 through the far copy. The top's worst setup path at the slow corner
now starts at the tracking port register ``u_trk_if.valid_in`` (+0.182 ns). Release 1.1's worst, the
core reset from ``u_core_reset.stage2`` into ``u_tile1/core_rst_n`` (+0.068 ns), now meets with
+0.375 ns at ``u_tile2`` and +1.58 ns or more at the other tiles, with the reset trees and the
tile's 6.0 ns reset budget. The interface's reset cycle figures are unchanged, since the bench that
checks them is unchanged and passes.

Cells, area and clock trees
---------------------------

=====================================  ============  ============  ==============  ==============
figure                                 tile 1.1      tile 2.0      top 1.1         top 2.0
=====================================  ============  ============  ==============  ==============
cells synthesized                      14,985        12,993        15,301          13,791
cells placed (the top without tiles)   17,886        15,257        23,985          23,036
cell area                              262,224 um2   237,269 um2   387,558 um2     383,163 um2
die                                    483,302 um2   439,622 um2   5,557,845 um2   5,358,032 um2
registers                              1,747         1,699         3,193           3,193
static drop, worst rail                0.021%        0.020%        0.060%          0.035%
=====================================  ============  ============  ==============  ==============


Clock trees, from ``make clock-tree-report`` on sign-off's parasitics (1.1: the same script on the
signoff-04 build), at the slow corner:

=====================================  ==============  ==============  ==============  ==============
``core_clk``, slow corner              tile 1.1        tile 2.0        top 1.1         top 2.0
=====================================  ==============  ==============  ==============  ==============
clock gates                            64              75              0               44
buffers and inverters before gates     131             55              520             181
buffers and inverters behind gates     276             375             0               598
flops on the free clock                723             107             3,080           211
flops behind gates                     1,024           1,592           0               2,869
flops on the early branch                                              17              17
mean insertion, free flops             1.050 ns        1.131 ns        2.186 ns        2.365 ns
mean insertion, gated flops            1.107 ns        1.145 ns                        2.410 ns
mean insertion, gate clock pins        0.560 ns        0.610 ns                        1.751 ns
skew over the main tree's flops        0.196 ns        0.104 ns        0.262 ns        0.335 ns
early branch, latest arrival                                           0.334 ns        0.341 ns
=====================================  ==============  ==============  ==============  ==============

``apb_clk`` at the top has 2 gates over 84 of its 96 flops in 2.0, with 0.090 ns of skew at the slow
corner (1.1: no gate, 0.062 ns). The top's gated flops spread wider than its free ones (0.335
against 0.133 ns), because the tree builder balances the gated branches against the free ones
coarsely. Sign-off's clock check, which holds the port registers to the mean arrival, passed at
both levels.

What failed on the way
----------------------

Records lcr_tile-06 and crenel_lcr-08 give the trials. In short: the first mutant draw of the far
logic left survivors in lane 4, which verification never loads, and lane 4 lost its far bits; the
far select bits kept their start values in a simulation that starts with the reset already low,
and every new gate of the tile now opens during reset; the top's reset tree was built after global
placement had already buffered the net; the tile's TopMetal2 strap bands and fill rows followed the
1.1 rows; the tile's model, written with the kit's slower cell Liberty, claimed a period of 8.699 ns;
the detail placement stage stopped on a missing congestion report. The top's mutant bar stays a
listed miss (25 of 30 against 26), and the tile's meets its bar or misses it by one, as sign-off's
proof of one mutant decides (bench notes, section "Release 2.0: clock gating").

Not checked: dynamic drop, and power at the slow or fast
corner.
