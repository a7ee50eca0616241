lcr_tile-06: the tile's power over the span, from 8.83 to 3.6 mW
================================================================

Release 1.1's tile draws 6.18 mW over the whole workload run but 8.83 mW over the 1,000-chip span,
where its register file is written on every cycle of a sample (sign-off's power check with the span
window on the signoff-04 build). The goal of release 2.0 is 5.0 mW. The group split
(``scripts/power_groups.py``) put 2.59 mW in the register file's data path, 1.83 mW in the clock
tree and 1.74 mW in the lanes' select registers:

::

    group                         flops gates   seq mW clock mW  comb mW macro mW total mW  changes
    register file                  1024    64    0.524    0.147    2.587    0.000    3.259    0.007
    clock tree                        0     0    0.000    1.827    0.000    0.000    1.827    0.000
    lanes: select                   320     0    1.626    0.000    0.115    0.000    1.741    0.021

Tracing the register file's buffers to their sources showed about 1.5 mW in the buffer and inverter
trees behind the lanes' adders: each lane's 16-bit sum fans out to the write muxes of all 64 entries,
though in search a lane writes only the 13 of its span.

Trials
------

Every trial is a layout of the tile from the RTL and sign-off's power check over the span window.
Layouts of the tile take under a minute at eight threads.

=====  ========================================================================  =========  ========  =================
trial  change                                                                    commit     span mW   setup, flow
=====  ========================================================================  =========  ========  =================
0      release 1.1 (signoff-04 build)                                            839cd0d    8.831     +0.413 (sign-off)
1      far select bits behind a gate per lane; far write copy held at zero       98a81a3    5.805     +0.395
2      pin, window, dump, word and entry gates; lane 4 without far bits          a203159    3.898     +0.720
3      reset trees before the repair, the tile's reset at 6.0 ns outside         ced30fe    3.537     +0.403 (sign-off)
4      every new gate open during reset                                          f315f85    3.625     +0.319 (sign-off)
=====  ========================================================================  =========  ========  =================

Trial 1 took 3.03 mW: the register file's data path fell from 2.59 to 1.21 mW and the select
registers from 1.74 to 0.51 mW. Trial 2 took the pin registers, window and dump from
1.50 mW to 0.14 mW and the clock tree from 1.43 to 1.08 mW. The change from trial 2 to 3 is a new
placement and tree with the reset tree and budget, not a power measure. Trial 4's reset terms add an
OR gate to every new enable and move the placement again.

What failed on the way
----------------------

* The first mutant run of trial 1 caught 24 of 30 (bar 26). Two survivors sat in lane 4's far
  logic. Verification loads the four candidates into lanes 0 to 3 only ("Crenel-LCR plan", section
  "Correlator tile"), so lane 4's far select bits and far write served no function, and trial 2
  builds none for it. The tile then caught 26 of 30.
* The top's gate simulation from random starts failed every run on trial 2's RTL with the far
  select gate's assertion at ``rtl/tile_lane.v:147``. The synchronized reset started low, no reset
  edge reached the far bits behind their shut gate, and they kept their start values (design review
  row 23). Trial 4 opens every new gate during reset, and the gate simulation passed.
* Trial 4 moved the draw again, and the tile catches 25 of 30, one under the bar. ``tb/pending``
  lists the miss, and the bench notes give every survivor its reason.
* Trial 3 first missed its reset tree at the top (design review row 24), see crenel_lcr-08.

The register-file loop keeps its margin: +0.319 ns at sign-off in trial 4, on a path from lane 0's
far select bit 43 to entry 7 through the far copy, against +0.413 ns in 1.1.
