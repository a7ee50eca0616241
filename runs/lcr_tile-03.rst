lcr_tile-03: tile from placement to GDS and its first whole sign-off
=====================================================================

We continued the tile from detailed placement (lcr_tile-02) through the clock tree, global and
detailed routing, fill, the GDS and the top's views, with the flow at commit 6038d02
(``make tile-final tile-gds tile-views``, eight threads). The stages from the clock tree on time the
slow and fast corners in one session. Sign-off was then run whole on the tile four times. A fifth
start, between the second and third, was stopped at once because the top's whole sign-off was
running.

Clock tree
----------

The tree has clusters of at most 8 sinks, a skew bound of 0.2 ns and a slew aim of 0.2 ns at the
slow corner. It reached all 1,747 flops through the 64 clock gates::

    [INFO CTS-0018]     Created 470 clock buffers.
    [INFO CTS-0901]  Latency 995.3 - 1057.0 ps, skew 61.7 ps, largest slew at a register 94.1 ps, wire 65588 um
    [WARNING CTS-0927] core_clk reaches a clock gate or divider 550.2 ps before its last register.

The gates sit 0.55 ns ahead of their registers. After the tree the constraints are read again, so that the port budgets count
from the tree's mean arrival.

Hold is the same check in scan shift as in functional use, so the stages lift the case analysis on
``scan_en`` and ``scan_mode`` while hold is repaired and reported. The chains, stitched by location,
then get their hold cells with the rest. Hold repair aims at 0.1 ns and put in 53 buffers here and
37 more after global routing.

Routing
-------

Global routing uses Metal1 to Metal5, with 65% of Metal2, 50% of Metal3 and 15% of Metal4 and Metal5
taken off. It ended over the derated capacity but under the real one::

    [INFO GRT-9038] Overflow: 1197 tracks on 962 gcell edges, 0 edges short of tracks.
    [INFO GRT-9010] 962 gcell edges exceed the adjusted capacity by 1197 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (518.4, 273.6) (547.2, 302.4) um: 107% of what detailed routing can fill; 0.9% of the die is above 100%.

After the incremental repair 1,068 tracks on 852 edges were left over, the tightest in the middle
of the die. We routed in detail anyway, since every such edge still had free tracks,
and the router closed in 14 s with no violation. It cured 10 antenna violations with jumpers, and
no diode was needed. 21,255 fill cells went in after routing. They are plain fill, since the kit's
decap cells break M1.b.

The KLayout merge put the kit's drawn cells under the routed DEF. The IHP layer map writes every
pin shape on the drawn metal (datatype 0) as well as on the pin datatype (2), so the step that
copies pins to the drawn layer found nothing to add.

Sign-off
--------

The first whole run stopped every check that runs the bench::

    ERROR mutants  error run: the bench does not build: %Error-MODMISSING: rtl/sram_256x32.v:24:3:
                   Cannot find file containing module: 'RM_IHPSG13_1P_256x32_c2_bm_bist'
    SIGNOFF FAIL lcr_tile (not signed off): 21 passed; failed: bench, coverage, mutants, gatesim, power, ir, record

The tile is tested in place by the top's testbench, which builds the top's SRAM wrappers. The tile's
configuration named no SRAM. We added the two SRAMs to it by name only, and ran again with
``--record``::

    SIGNOFF FAIL lcr_tile (not signed off): 23 passed; failed: bench, coverage, mutants, gatesim

Timing, clocks, electrical limits, placement, grid, routing, antennas, power, static drop, DRC and
LVS pass. What still failed belonged to the top's testbench, which was being finished. In that run
it did not compile for bench and coverage (``'__Vfork_3__sync' was not declared``, from
``tb/tb_tests.svh``), tests reset_both and errors failed on the RTL and on both netlists alike, and
reset_both stopped the mutant run before any mutant.

The testbench was then mended, and the third run passed bench, coverage and gate simulation. It
failed only on pending rows with nothing under them, on two new bench figures missing from
``runs/signoff.csv``, and on the mutants::

    FAIL  mutants  fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

The five survivors are single write-enable bits of register-file entries 8 and 37
(``tile_regfile.v:64``), one read-select bit of lane 4 (``tile_regfile.v:40``) and one bit of the
long-code window (``tile_window.v:36``). They need tests that reach those entries, so the row for
the mutants stays pending and the others were removed. The fourth run, with ``--record``, ended::

    SIGNOFF OPEN lcr_tile (not signed off): 26 passed; open: mutants

The third and fourth runs read the top's testbench and RTL as they stood in the work tree, ahead of
their commits. The tile's own RTL was as committed.

==================================  ==================  ==================  ==================
figure                              first run           second run          fourth run
==================================  ==================  ==================  ==================
checks passed                       21                  23                  26
bench, coverage, gatesim            bench not built     testbench faults    pass
mutants caught (at least 85%)       not run             not run             83.3%
power (workload, typical)           not run             6.26 mW             6.26 mW
static drop, worst rail             not run             0.017% (0.21 mV)    0.017% (0.21 mV)
setup slack, slow (ns)              +0.290              +0.290              +0.290
hold slack, fast with min RC (ns)   +0.111              +0.111              +0.111
verdict                             FAIL                FAIL                OPEN
==================================  ==================  ==================  ==================

Figures of the fourth run
-------------------------

==========================================  ==============================
figure                                      value
==========================================  ==============================
setup slack, func, slow / typical / fast    +0.290 / +1.921 / +2.653 ns
hold slack, func, slow / typical / fast     +0.358 / +0.200 / +0.111 ns
setup slack, shift, slow                    +15.340 ns
clock latency, slow                         1.056 ns
clock skew, port skew                       0.133 ns, 0.078 ns
clock-pin slew, typical                     57 ps
router violations, DRC, LVS, antennas       0, pass, pass, pass
die                                         983.52 x 491.40 um
core                                        952.80 x 476.28 um
cell area, utilization                      261,250 um2, 57.6%
cells placed (without fill)                 17,798
wire length, vias                           1,211,322 um, 186,465
==========================================  ==============================

The flow's own figures, at placement and global route from estimates and after routing from its
extraction at the slow corner, were close to sign-off's:

===================  =============  ===============  ============
stage                setup WNS      hold WNS         cells
===================  =============  ===============  ============
clock tree           +0.898 ns      +0.100 ns        17,761
global route         +0.614 ns      +0.101 ns        17,798
detailed route       +0.403 ns      +0.103 ns        17,798
===================  =============  ===============  ============

Not checked here: density (the deck's density rules are not asked for), flat timing across the
tile boundary, and the top's use of the views. The scan enable reaches its 1,747 pins through a
chain of small buffers that repair left, 8.7 ns at the slow corner. That meets shift, which gives
it 20 ns, and the timing view carries it to the top.
