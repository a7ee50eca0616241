grade-01: the 2.1 layout timed at 8.000 ns
==========================================

Before planning the 125 MHz grade we timed both levels of release 2.1 (run signoff-09, commit
64853f2) at 8.000 ns. Sign-off's timing groups ran on that build with the new grade configurations
(``signoff/lcr_tile_125.toml`` and ``signoff/crenel_lcr_125.toml``, commit 473bb2d), and
``scripts/endpoints.py`` read the worst 400 endpoints of each path group from the same extraction
at the slow corner.

::

    fail recovery/func/slow_1p08V_125C: -0.12499 ns, core_rst_n to u_regfile.g_entry[11].value[7]/RESET_B; 280 of 1699 endpoints miss
    fail setup/func/slow_1p08V_125C: -0.37561 ns, g_lane[0].u_lane.g_select[43].g_far.select_bit/Q to u_regfile.g_entry[7].value[15]/D; 263 of 3473 endpoints miss
    fail recovery/func/slow_1p08V_125C: -0.13456 ns, u_core_reset.stage2/Q to u_handover.trk_phase[1]/RESET_B; 11 of 881 endpoints miss
    fail setup/func/slow_1p08V_125C: -0.51256 ns, u_trk_if.valid_in/Q to u_regs.irq_level/D; 288 of 8602 endpoints miss
    fail min_period/func/slow_1p08V_125C: -0.44963 ns, u_tile0/core_clk; 4 of 4 endpoints miss

=================================  ============  ============
at 8.000 ns, slow corner           tile          top
=================================  ============  ============
worst setup, core_clk              -0.376 ns     -0.513 ns
worst bounded crossing             none          -0.391 ns
worst recovery                     -0.125 ns     -0.135 ns
endpoints that miss                543           300
total negative slack               -55.2 ns      -36.5 ns
hold, fast corner                  +0.082 ns     +0.099 ns
=================================  ============  ============

The worst tile loop, split by ``scripts/endpoints.py`` (ns):

::

    slack   data  cells  wires  slew buf  launch  capture  setup
    -0.376  7.331  7.247  0.084  0.95   4   1.126   1.050  0.375  far select 43 of lane 0 -> entry 7 bit 15
    -0.360  6.983  6.913  0.070  1.14   7   1.139   1.007  0.328  near select 43 of lane 3 -> entry 21 bit 14

    nand4_1  read mux    51.3 fF  0.837 ns  slew 0.95 ns
    nand4_1  read mux    62.6 fF  1.068 ns  slew 1.14 ns
    nor4_1   read mux    31.1 fF  1.128 ns  slew 0.98 ns
    buf_1    write select 68.2 fF 0.397 ns

The top's misses by group: the feeder read (264 endpoints, ``A_DOUT`` into a ``buf_1`` with 100 fF,
0.56 ns, and a read register 550 um from its SRAM pin), the early branch (``valid_in`` through
``dlygate4sd3_1`` cells on the trunk, two of them 2.1 ns into ``trk_phase``, four of them 3.9 ns
into ``irq_level``), the APB table read (16 of 32 endpoints, an ``a22oi_1`` driving 119 fF in
1.33 ns and a ``nand4_1`` 72 fF in 1.73 ns), and the core reset (25 ``buf_2`` stages over 2.6 mm
from a synchronizer at x = 2,705 um).

The repair stages of 2.1 stopped once each path met 8.695 ns, so none of these drivers had been
sized. The plan's section "Speed grade" takes its measures and estimates from these paths. Not
run here: hold at 8.000 ns is unchanged by the period, and no power or layout check ran.
