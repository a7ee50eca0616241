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

==============================================  ==============  ==============  ============
figure                                          release 1.1     release 2.0     goal
==============================================  ==============  ==============  ============
``lcr_tile``, span                              8.831 mW        @TILE_SPAN@     5.0 mW
``lcr_tile``, whole run                         6.176 mW        @TILE_WHOLE@
``crenel_lcr``, span, tiles at their span       55.893 mW       @TOP_SPAN@      30.0 mW
``crenel_lcr``, whole run                       45.987 mW       @TOP_WHOLE@
``crenel_lcr``, own logic and SRAMs, span       20.57 mW        @TOP_OWN@
==============================================  ==============  ==============  ============

The 1.1 top over the span counts each tile at 8.831 mW through ``macro_mw``, since its tile run had
no window. Both 2.0 runs count each tile at its own run's figure, as sign-off's note says.

Tile by group, over the span
----------------------------

======================  =====  =======  =====  =======  ===============================================
group                   1.1             2.0             change
----------------------  --------------  --------------  -----------------------------------------------
\                       flops  mW       flops  mW
======================  =====  =======  =====  =======  ===============================================
register file           1,024  3.259    1,024  1.783    far write copy held at zero in search
clock tree                     1.827           0.886    about half the flops now behind gates
lanes: select           320    1.741    272    0.508    far bits behind a gate per lane, lane 4 has none
lanes: addend           25     0.284    25     0.267    unchanged, launches the loop
window                  144    0.612    144    0.050    two gates
dump                    84     0.407    84     0.024    one gate
pin registers, in       85     0.352    85     0.051    two gates on the valid pins
pin registers, out      26     0.126    26     0.007    one gate on the word's valid
lanes: entries          35     0.175    35     0.000    one gate, loads only with a verification load
control                 4      0.029    4      0.031    unchanged
the rest                       0.020           0.018    scan enable tree, gates not in a group
total                   1,747  8.831    1,699  3.625
======================  =====  =======  =====  =======  ===============================================

@TOP_GROUPS@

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
@TOP_MEASURES@
=====================================================  ===========  ============  ==================

The measured figures include each measure's share of the clock tree, which the estimates leave out,
and the tile's second trial also includes lane 4's far bits, which it removed.

Timing
------

Setup and hold slack at every corner and mode, from sign-off (``slack``):

@TIMING@

Cells, area and clock trees
---------------------------

@CELLS@

Clock trees, from ``make clock-tree-report`` on sign-off's parasitics (1.1: the same script on the
signoff-04 build), at the slow corner:

@CLOCKS@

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

Not checked: the strict antenna deck on the 2.0 GDS, dynamic drop, and power at the slow or fast
corner.
