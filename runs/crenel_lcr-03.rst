crenel_lcr-03: top placed against the tile's views
==================================================

Run at commit 2a8a9d0 with ``make top-picture`` (eight threads): the top synthesized from the RTL
of 13:50 with ``lcr_tile`` as a black box (15,329 cells, 3,190 registers), then floorplan, grid,
seed placement, chain stitching, timing-driven global placement, port buffers, design and setup
repair, and detailed placement. The tiles are their own abstract and slow timing view from
``build/lcr_tile/views``. Timing is the functional mode at the slow corner (1.08 V, 125 C), with
5% derates early and late, 0.261 ns setup uncertainty, ideal clocks and placement parasitics.

The die is 3,334.08 x 1,666.98 um. Every flop is a scan flop. The top's core_clk flops form eight
chains of 387 on scan_in/scan_out[27:20], and its 94 apb_clk flops one chain on [28]. The tile
chains pass through on [19:0].

Before
------

The first placement on the tiles' views (commit 0037a2b) met setup with 0.234 ns, but the tracking
ports were the closest paths after the SRAM reads. The input register of ``trk_sample_valid`` sat
at x = 2,059 um, 2 mm from its pin, and ``trk_phase[1]`` came from a register at x = 2,197 um
through eight buffers::

    u_handover.trk_phase[1]/Q          0.296
    rebuffer2660 ... rebuffer10507     2.111   (7 buffers)
    output11187/X                      2.262
    trk_phase[1] (output port)         slack 0.521

Fix
---

The floorplan puts the 17 registers on the trk_* ports into a region at the spine's west end,
beside their pins. The region is made after the scan swap, which rebuilds every flop.

After
-----

=============================================  ==========  ==========
worst setup slack (ns)                         before      after
=============================================  ==========  ==========
feeder SRAM read to its read register          +0.234      +0.178
code select to the spine registers             +1.447      +1.981
spine to the tile-side registers               +1.817      +1.527
top to the tile pins                           +0.999      +1.215
tile pins to the top (dumps, credits)          +1.049      +0.951
tracking inputs                                +0.966      +2.142
tracking outputs                               +0.521      +2.002
energy SRAM read                               +2.326      +2.287
energy read data through the add to its write  +1.019      +1.247
APB to core crossing (8.695 ns bound)          +1.379      +1.381
core to APB crossing (8.695 ns bound)          +7.110      +7.005
setup WNS / TNS                                +0.234 / 0  +0.178 / 0
=============================================  ==========  ==========

The worst path is the read of code SRAM 0: 6.77 ns of access to ``A_DOUT[22]``, then 1.1 ns of
buffers and a multiplexer before ``u_feeder.read_data[22]``, whose register stands away from the
SRAM pins because its loads (the code select and the table read) pull it. The plan allows about
1.2 ns after the access.

Other figures of the same run:

================================================  ==================================================
figure                                            value
================================================  ==================================================
standard cells, area                              25,286 cells, 442,360 um2
buffers added by timing-driven placement          8,998 (the scan-stitched netlist had 15,316 cells)
global route after detailed placement             13 gcell edges over capacity, by 27 tracks
static drop, VDD / VSS                            0.39% / 0.47% of 1.08 V
floorplan check (scripts/check_floorplan.py)      pass, 10 of 10
TopMetal2 spacing (scripts/check_tm2_spacing.py)  pass
``signoff run --early`` on the placed DEF         constrained and exceptions pass; sdc fails
scan chains (scripts/check_scan_chains.py)        pass: 29 chains traced, 782 shift cycles simulated
================================================  ==================================================

The scan check read the placed netlist (``7_detail_place.v``) with the tile's netlist from its views,
traced 10,178 flops into 29 chains and shifted a pattern through all of them in the simulator.

The static drop is the grid's own analysis with the tool's default activity, fed at the TopMetal2
straps, with the top's cells and SRAMs only: the tiles' current enters at their TopMetal1 pins and
its drop is counted in the tile's run.

The early sign-off run fails ``sdc`` because the limits give port budgets, drivers and loads only
for trk_*, apb_p* and irq in the functional mode and for scan_* in shift. The other ports (clocks,
resets, bist_*, scan_* in the functional mode, the functional ports in shift) have a driver, a load
and a budget in the SDC, since without them ``constrained`` fails, and sign-off asks for a
[[timing.port]] entry to cover each. Those entries belong in signoff/crenel_lcr.toml.

Not run or not seen yet: hold, the clock tree, routing and extracted parasitics. The 8,998 buffers
of timing-driven placement are a third of the cell count and were not examined one by one.
