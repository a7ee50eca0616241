Crenel-LCR integration notes
============================

Crenel-LCR is delivered as one hard block, ``crenel_lcr``, built on IHP SG13G2 for a 115 MHz
``core_clk``. It contains four instances of the correlator tile ``lcr_tile`` (``u_tile0`` to
``u_tile3``), eight 512x64 SRAMs that hold the long-code table and one 256x32 SRAM for the energy
store, all on a single VDD and VSS pair. Its ports, registers and protocols are given in
"Crenel-LCR interface". These notes add what the chip needs in order to place, supply, clock,
constrain and test the block.

Every figure names the run record or the commit it comes from. The RTL is frozen at commit
feb9f49. The top's layout figures are those of the final build in run crenel_lcr-06 (commit
c1aee32), and the tile's those of lcr_tile-03 (commit 6038d02). Both were judged by the sign-off
command in run signoff-01 (commit 939485a), whose figures these notes give unless they name another
run.

What we hand over
-----------------

The tile comes with the top because the top's netlist and GDS use it as a block. The make targets
write the views under ``build/``, and the constraints are kept in the repository.

.. list-table::
   :header-rows: 1
   :widths: 16 30 34 20

   * - view
     - top, ``crenel_lcr``
     - tile, ``lcr_tile``
     - made by
   * - GDS
     - ``build/crenel_lcr/final.gds``
     - ``build/lcr_tile/final.gds``
     - ``make top-gds``, ``make tile-gds``
   * - LEF abstract
     - not made yet
     - ``build/lcr_tile/views/lcr_tile.lef``
     - ``make tile-views``
   * - Liberty
     - not made yet
     - ``build/lcr_tile/views/lcr_tile_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - ``make tile-views``
   * - netlist
     - ``build/crenel_lcr/final.v``
     - ``build/lcr_tile/views/lcr_tile.v``
     - ``make top-final``, ``make tile-views``
   * - DEF
     - ``build/crenel_lcr/final.def``
     - ``build/lcr_tile/final.def``
     - ``make top-final``, ``make tile-final``
   * - SPEF, flow's extraction
     - ``build/crenel_lcr/final.spef``
     - ``build/lcr_tile/final.spef``
     - ``make top-final``, ``make tile-final``
   * - SPEF, slow, typical and fast
     - ``build/signoff/crenel_lcr/parasitics/``
     - ``build/signoff/lcr_tile/parasitics/``
     - the sign-off command
   * - SDC, functional mode
     - ``constraints/crenel_lcr_func.sdc``
     - ``constraints/lcr_tile_func.sdc``
     - kept in the repository
   * - SDC, shift mode
     - ``constraints/crenel_lcr_shift.sdc``
     - ``constraints/lcr_tile_shift.sdc``
     - kept in the repository

* The top's GDS already contains the kit's standard cells and SRAMs and the tile's own GDS, merged
  under the routed DEF. It contains filler cells but no metal fill.
* The top's netlist holds 496 antenna diodes that the flow placed beside the tile pins, and the
  router added 7 diodes and 272 metal bridges (crenel_lcr-06).
* The top's netlist is hierarchical. ``u_tile0`` to ``u_tile3`` are instances of ``lcr_tile``,
  whose netlist is the tile's, and the SRAMs are the kit's ``RM_IHPSG13_1P_512x64_c2_bm_bist``
  and ``RM_IHPSG13_1P_256x32_c2_bm_bist``, whose LEF, Liberty and models come from the kit. Filler
  cells are left out of both netlists.
* The flow's SPEF is a single extraction with the platform's rules. Sign-off extracts the slow,
  typical and fast corners itself, and its timing figures rest on those files. Each sign-off run
  empties its folder first, so the files must be copied after the run that is handed over.
* The Liberty corners are slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C).
  The tile's models are written from the routed tile with its parasitics, one session per corner.
  Their constraints drop the case analysis, so the models keep the scan arcs for the top's shift
  mode.
* Both levels' SDC files source the sign-off command's SDC helper for ``at_mean_arrival``, which
  picks the reference register of every port budget (see "Port budgets"). The helper is not part
  of the hand-off, so a chip flow without it must put the block's mean clock arrival in its place.

The flow writes no abstract and no timing model of the top yet. Until it does, the chip times the
block flat from the two netlists and their SPEF, and draws the block's outline and blockages by
hand from the figures below.

Outline and pins
----------------

The die is 3,334.08 x 1,666.98 um and the core is 3,314.88 x 1,651.86 um (signoff-01), 2:1
wide (2.000:1 by the outline check of signoff-01). The tiles stand in two rows of two in the
south-west, on either side of a 140 um spine that runs east from the tracking pins, with the upper
row mirrored. The feeder SRAMs stand in pairs north of the upper row and in the east, and the
energy SRAM ends the spine in the east.

.. image:: pictures/crenel_lcr.png
   :width: 100%
   :alt: routed top, final build of crenel_lcr-06

The pins are 0.72 x 0.2 um and lie on the outline. Pin places are from the DEF of the final
crenel_lcr-06 build (commit c1aee32). The router places every pin within its range, so a pin can
move inside that range between builds.

=====  ===============================================================  =======  ==========================
edge   ports                                                            layer    span (um)
=====  ===============================================================  =======  ==========================
west   ``core_clk``, ``core_rst_n``, the 17 ``trk_*`` ports             Metal3   y = 562.38 to 647.22
north  ``apb_clk``, ``apb_rst_n``, the ``apb_p*`` ports, ``irq``        Metal2   x = 3,012.00 to 3,313.44
south  ``scan_en``, ``scan_mode``, ``scan_in`` and ``scan_out`` [19:0]  Metal2   x = 1,003.68 to 1,083.36
south  ``scan_in`` and ``scan_out`` [28:20], ``bist_*``                 Metal2   x = 2,882.40 to 3,313.44
east   none
=====  ===============================================================  =======  ==========================

The block uses every metal layer of the kit:

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - layer
     - top
     - tile (983.52 x 491.40 um, lcr_tile-03)
   * - Metal1
     - signals, rails
     - signals, rails
   * - Metal2
     - signals, north and south pins
     - signals
   * - Metal3
     - signals, west pins
     - signals
   * - Metal4
     - signals, closed along the tile pin rows but for the pins
     - signals, pins along the north edge
   * - Metal5
     - signals, 4 um straps at 24 um over the SRAMs
     - signals, 1.6 um straps at 75.6 um
   * - TopMetal1
     - 2.2 um straps at 50.4 um for each net, outside the tiles
     - 4 um straps at 50.4 um, the tile's supply pins
   * - TopMetal2
     - 10 um horizontal straps at 100 um for each net, the top's supply pins
     - not used

Nothing of the chip may be routed over the block on any layer. The top's signals use Metal1 to
Metal5 across the whole core, its grid takes TopMetal1, and TopMetal2 carries the supply straps.
No top signal crosses a tile or an SRAM, and each tile blocks Metal1 to Metal5, and TopMetal1
everywhere but at its supply straps.

The tile's abstract leaves one gap: it blocks Metal4 only up to 0.8 um from its north edge, where
its pins are, and the tile's Via4 pad under a pin reaches 0.1 um into that strip. A wire run down
the strip and turned onto a pin leaves a notch against the pad, which is how the build of commit
e32fe8d failed M4.b (Metal4 space or notch, 0.21 um) beside one pin of each tile. The top now
closes Metal4 in the strip, 504 pieces, but for each pin and 0.21 um around it, and its DRC passes
(crenel_lcr-06, signoff-01). A chip that places the tile from its abstract anywhere else must close
the strip in the same way.

Supplies
--------

The block has one supply pair, ``VDD`` and ``VSS``. The SRAMs' ``VDD!``, ``VDDARRAY!`` and ``VSS!``
are joined to it inside. The supply pins are the TopMetal2 straps, 10 um wide, which run from
x = 9.6 um to x = 3,324.48 um. The 16 ``VDD`` straps are centred at y = 82.56 um to 1,582.56 um
and the 17 ``VSS`` straps at y = 32.56 um to 1,632.56 um, both every 100 um, so a strap of one net
is 40 um clear of the next strap of the other. The chip's grid joins them on TopMetal2 at the strap
ends on the west and east edges, or by straps of its own laid exactly over them. A chip TopMetal2
wire wider than 5 um must keep 5 um from a strap wherever it runs beside it for more than 50 um.

The static drop limit is 2% of the supply on each rail, counted from the block's TopMetal2 pins.
It is split into 1% for the top's grid and 1% for the tile's grid, because a tile's drop adds to
the top's along the same rail. The chip's own drop up to the pins is not part of it.

==========  ===========================  ===========================  ==================================
level       static drop, worst rail      other rail                   power on the workload, typical
==========  ===========================  ===========================  ==================================
top         0.048% (0.57 mV), VSS        0.041% (0.49 mV), VDD        47.6 mW
tile        0.017% (0.21 mV), VDD        0.016% (0.19 mV), VSS        6.26 mW
==========  ===========================  ===========================  ==================================

All figures are from signoff-01, whose split check passed both levels under 1% each. The top's
figure is an estimate, since each tile draws the 6.26 mW of its own run as one figure. Only the
static drop was analysed.

Clocks
------

=============  =========================  ================  ===============  ====================
clock          period                     setup uncert.     hold uncert.     mode
=============  =========================  ================  ===============  ====================
``core_clk``   8.695 ns (115 MHz)         0.261 ns          0.050 ns         functional
``apb_clk``    25.0 ns (40 MHz)           0.750 ns          0.050 ns         functional
both           40.0 ns                    1.2 ns            0.050 ns         shift
=============  =========================  ================  ===============  ====================

The two clocks are asynchronous to each other. Every path between them passes a two-flop
synchronizer or is held by the toggle handshake, and the constraints bound each such path to
8.695 ns without a hold check. The block was timed with 5% early and late derates on cells and
nets, and the chip's clock jitter must fit within the uncertainties above.

We assume the chip never gates or stops ``core_clk`` or ``apb_clk``. Both must run while either
reset is asserted, because the reset handshake between the domains takes clock cycles. Every APB
register lives in the core domain, so an APB access made while ``core_clk`` is stopped would not
end. The block gates its own registers (64 gates in each tile), and ``scan_en`` opens every gate.

Insertion delays:

* ``core_clk`` reaches the top's registers at a mean of 1.816 ns at the slow corner, 1.160 ns at
  the typical and 0.782 ns at the fast corner (signoff-01). The tree builder gives a skew of 265 ps
  plus 99 ps kept for routing, and the timer finds the top's registers at most 473 ps apart
  (crenel_lcr-06).
* The tiles' clock pins are clocked about 1 ns ahead of the top's registers, by the tile's own
  insertion delay (0.98 ns at the slow corner in its Liberty view, crenel_lcr-06). Inside the tile
  ``core_clk`` reaches the registers at a mean of 1.056 ns at the slow corner (signoff-01).
* The 17 tracking port registers have an early branch of their own (one ``sg13g2_buf_8`` at the
  pin and three ``sg13g2_buf_4``). Their latest arrival is 0.414 ns at the slow corner, against a
  bound of 0.6 ns, and none is more than 0.004 ns from their mean, against 0.3 ns (crenel_lcr-06,
  measured by the flow's final stage).
* ``apb_clk`` has a tree of its own, 34 buffers for 94 sinks (crenel_lcr-06). It reaches its
  registers at a mean of 1.134 ns at the slow corner, 0.754 ns at the typical and 0.536 ns at the
  fast corner (signoff-01).

Resets
------

``core_rst_n`` and ``apb_rst_n`` are active low. They may be asserted at any time, asynchronously,
and each is released inside the block through a two-flop synchronizer in its own domain, so the
release needs no timing from the chip. A reset of one domain clears that domain only, and an APB
access that meets either reset is carried out whole or not at all ("Crenel-LCR interface",
section "Clocks and resets").

* Each reset must stay asserted for at least 200 ns, which is 8 cycles of ``apb_clk`` and
  23 cycles of ``core_clk``.
* Both clocks must run while a reset is asserted.
* The first access is served once the release has passed the synchronizers, at most 4 cycles of
  each clock after it.
* The reset pins and ``bist_start`` are constrained to reach their synchronizers within 4.0 ns of
  the pin, without clock latency and without a hold check.
* In shift mode ``scan_mode`` bypasses the synchronizers, so both reset pins reach every flop
  directly. The tester must hold them high and static while it shifts.
* A core reset that lands in the cycle after the core has finished a table write can, by our
  reasoning, end that access with ``apb_pslverr`` although the write is kept. The interface allows
  either outcome for an access that meets a core reset ("Crenel-LCR interface", section "Clocks
  and resets"), and the testbench accepts both, but software must not read that error as proof
  that the word was not written. This was not simulated.

The tiles take the top's synchronized core reset, and the chip never drives it.

Port budgets
------------

Each budget is the delay outside the block, counted from the mean clock arrival of the block's
registers of that clock. The SDC takes as reference the register whose arrival is nearest that
mean. All inputs are timed as driven by ``sg13g2_buf_4`` and all outputs with a 10 fF load, so a
weaker chip driver or a heavier chip load is outside what was timed. The minimum delay is 0 ns on
every port that has a budget.

.. list-table:: Functional mode (``scan_en`` = 0, ``scan_mode`` = 0)
   :header-rows: 1
   :widths: 44 14 14 28

   * - ports
     - clock
     - outside
     - inside after uncertainty
   * - ``trk_sample[3:0]``, ``trk_sample_valid``, ``trk_chip_strobe``, ``trk_epoch_strobe``, ``trk_phase[7:0]``, ``trk_phase_valid``, ``trk_lock``
     - ``core_clk``
     - 5.65 ns
     - see below
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``, ``apb_pwdata``, ``apb_pstrb``, ``apb_pprot``, ``apb_prdata``, ``apb_pready``, ``apb_pslverr``, ``irq``
     - ``apb_clk``
     - 11.0 ns
     - 13.25 ns
   * - ``bist_done``, ``bist_fail``, ``scan_in[27:0]``, ``scan_out[27:0]``
     - ``core_clk``
     - 4.35 ns
     - 4.08 ns
   * - ``scan_in[28]``, ``scan_out[28]``
     - ``apb_clk``
     - 12.5 ns
     - 11.75 ns
   * - ``core_rst_n``, ``apb_rst_n``, ``bist_start``
     - none
     - 4.0 ns to the synchronizer
     -
   * - ``scan_en``, ``scan_mode``
     - none
     - held at 0
     -

In shift mode (``scan_en`` = 1, ``scan_mode`` = 1) both clocks run at 40 ns, and every port gets
20 ns outside on the clock of its registers (``apb_clk`` for chain 28 and the APB ports,
``core_clk`` for the rest). The resets and ``bist_start`` get 20 ns to their flops, and the paths
between the clocks are bounded to 20 ns.

The tracking registers are clocked from the early branch on purpose: its latest arrival, 0.414 ns
at the slow corner (crenel_lcr-06), is about 1.4 ns ahead of the top's mean of 1.816 ns
(signoff-01). The sign-off configuration lists them aside from its check that port registers lie
within 0.5 ns of the mean, and the other 18 ``core_clk`` port registers lie within 0.103 ns of it,
the 90 ``apb_clk`` port registers within 0.039 ns of theirs (signoff-01, slow corner). The chip can
count this early arrival into the tracking side's budget or balance it in its own tree. Note that
the SDC counts the tracking budget from the mean of all the top's ``core_clk`` registers and not
from the early branch's own mean, as the "Crenel-LCR plan", section "Tracking port budget", has it.
As constrained, the tracking inputs keep about 1.4 ns inside instead of 2.78 ns, and the tracking
outputs gain the same 1.4 ns. Sign-off met both, with +0.711 ns on the worst tracking input
(``trk_sample[3]``) and +0.935 ns on the worst tracking output (``trk_phase[5]``) at the slow corner
(signoff-01). Timed from the ``core_clk`` pin instead (``make check-pin-timing`` on the same build),
the tracking outputs leave 3.60 ns after the pin edge and miss the 2.78 ns budget by 0.818 ns at the
slow corner, and the inputs' hold misses by 0.017 ns at the fast corner. Hold repair against the
later mean put four delay cells behind each output register. A chip that budgets the tracking
interface from the pin must wait for the fix, which counts these budgets from the early branch.

Scan
----

Every flop is a scan flop, and no chain holds more than 400. No chain mixes the two clocks, so
the chains need no lockup latches and the tester drives each clock separately.

=============  ============  ======================================  ==========================================
chains         clock         contents                                flops per chain
=============  ============  ======================================  ==========================================
0 to 19        ``core_clk``  ``5t`` to ``5t+4`` in tile ``t``        347 to 350, 1,747 a tile (signoff-01)
20 to 27       ``core_clk``  the top's core domain                   387 (signoff-01)
28             ``apb_clk``   the APB slave                           96 (signoff-01)
=============  ============  ======================================  ==========================================

* For shift, ``scan_en`` and ``scan_mode`` are 1 and the clocks run at up to 25 MHz (40 ns). In
  functional use both are 0.
* ``scan_en`` also opens every clock gate. In each tile it reaches the 1,747 scan flops through a
  buffer chain of 8.7 ns at the slow corner (lcr_tile-03), so it must settle well before the first
  shift edge and is not meant to switch at speed.
* Only the functional and the shift modes are constrained. Capture with ``scan_mode`` = 1 and
  ``scan_en`` = 0 has no timing of its own, so at-speed capture is not covered.
* The chains are stitched after placement, the top's in the order of a space-filling curve over
  the placement and the tiles' in horizontal bands. Order and length are therefore not kept from
  one build to the next. The test program must take the chains from the final netlist of the
  build it tests. The flow writes no separate chain description.

BIST
----

A rising edge of ``bist_start`` runs March C- on all nine SRAMs at once. The pin is asynchronous
and passes a two-flop synchronizer on ``core_clk``, so a high or a low level must last at least
two ``core_clk`` periods (17.4 ns) to be seen with certainty. The edge is taken only while the
resolver is idle and is ignored during a run. While BIST runs, STATUS shows BIST, a START is
refused and APB accesses to the table and the energy store end in an error.

The run takes about 5,120 ``core_clk`` cycles (45 us) by the plan's count of operations. No
measured time is recorded. When it ends, ``bist_done`` rises and ``bist_fail`` shows whether any
SRAM failed. Both are static levels until the next BIST start or core reset, and STATUS holds the
same bits. BIST overwrites the table and clears ``TABLE.VALID``, so software must load the table
and set VALID again before the next START.

How the block was checked
-------------------------

Both levels were judged by the sign-off command in run signoff-01, the tile first and then the top,
on the layouts of lcr_tile-03 and of the final crenel_lcr-06 build. The top's sign-off reads the
tile through its GDS, LEF and Liberty views. Its LVS checks each tile as a black box at its edge,
and its levels check passed on the tile's passing report of the same run, which checked the
tile's GDS inside.

============================================  ==========================================  ==========================================
figure                                        top, crenel_lcr-06 (signoff-01)             tile, lcr_tile-03 (signoff-01)
============================================  ==========================================  ==========================================
verdict                                       SIGNOFF OPEN, 29 checks passed, open on     SIGNOFF PASS, 27 checks passed
                                              mutants
setup slack, functional, slow/typ/fast        +0.100 / +1.472 / +1.904 ns                 +0.290 / +1.921 / +2.653 ns
hold slack, functional, slow/typ/fast         +0.259 / +0.159 / +0.104 ns                 +0.358 / +0.200 / +0.111 ns
setup slack, shift, slow/typ/fast             +10.589 / +14.204 / +16.251 ns              +15.340 / +16.637 / +17.369 ns
hold slack, shift, slow/typ/fast              +0.259 / +0.159 / +0.104 ns                 +0.358 / +0.200 / +0.111 ns
``core_clk`` mean arrival, slow/typ/fast      1.816 / 1.160 / 0.782 ns                    1.056 / 0.660 / 0.437 ns
``apb_clk`` mean arrival, slow/typ/fast       1.134 / 0.754 / 0.536 ns                    no ``apb_clk``
clock slew at typical                         60 ps                                       57 ps
static drop, worst rail; power, workload      0.048%; 47.6 mW                             0.017%; 6.26 mW
router violations, drc                        0, pass (density not checked)               0, pass (density not checked)
lvs                                           pass, tiles and SRAMs as black boxes        pass
antenna                                       pass                                        pass
die; core (um)                                3,334.08 x 1,666.98; 3,314.88 x 1,651.86    983.52 x 491.40; 952.80 x 476.28
cells placed, cell area                       23,270, 383,125 um2                         17,798, 261,250 um2
bench and gate simulation                     12 of 12 runs pass                          12 of 12 runs pass, through the top
lines / branches covered                      99.4% / 99.0%                               100% / 100%
mutants caught, all / control                 25 of 30 / 18 of 20                         27 of 30 / 16 of 20
workload                                      3,080 kchips/s, queue peak 28               3,080 kchips/s, queue peak 28
============================================  ==========================================  ==========================================

The tile's own sign-off had passed once before, in lcr_tile-04 (commit 7525f80), with the same
figures.

Besides sign-off, these checks were run:

* The tile's placed netlist, scan chains included, is proven equal to the RTL by the equivalence
  checker, and the same proof must reject that netlist with one NAND2 turned into an OR2
  (``make tile-equiv`` and ``make tile-equiv-mutant``, both in CI).
* The floorplan check holds the placed tile to the plan in CI and was seen to fail on a tile with a
  pin moved to the south edge. On the placed top it passed 10 of 10 checks (crenel_lcr-03).
* The outline check passed 12 of 12: the tile is 2.001:1 at 51.6% placed, the top 2.000:1 with
  its widest channel 39.84 um (signoff-01).
* The TopMetal2 spacing check passed on the top's GDS: no pair closer than 5 um beside a line over
  5 um wide (signoff-01).
* The scan check traced 5 chains in the tile and shifted a pattern through them over 708 cycles,
  and 29 chains in the top with its tiles, shifted over 782 cycles (signoff-01).
* The four-state check found no control output unknown from reset on (signoff-01).
* Flat timing across the tile boundary, from both levels' netlists and extracted parasitics, met
  setup by +0.065 ns at the slow corner and hold by +0.090 ns at the fast corner in the functional
  mode, and +11.589 ns and +0.090 ns in the shift mode (signoff-01). Its worst setup path is a
  tile's register-file loop, 0.225 ns worse than in the tile's own sign-off, because the top's tree
  reaches the tile pins differently from the ideal port clock of the tile's view.
* The top's final stage measures the early branch and stops above either bound (crenel_lcr-06).
* The kit's strict antenna deck, with diodes not counted as protection, found no marker on the
  merged GDS of the build of commit 03021ca. It was run by hand and not again on the final build
  (crenel_lcr-06).
* The reference model's own tests pass, 24 of them ("Crenel-LCR plan", section "Results").

The top-level testbench drives the block at its ports and checks it against the reference model.
Its twelve runs are listed in "Crenel-LCR plan", section "Verification plan". In signoff-01 all
twelve pass on the RTL, and on the synthesized and the final netlists from three seeded initial
states and from all ones, at both levels. The tile is tested through the top, as its four
instances. The workload run gives 3,080 kchips/s with a queue peak of 28 (signoff-01).

The sign-off's mutants at the top catch 25 of 30 over all modules, one short of the 26 (85%)
required, and 18 of 20 in control logic against 14 (signoff-01). Two rounds of targeted tests
caught none of the five survivors: the dump credit of tile 3, BIST read steps done as writes, the
repeated bank clear, the core reset synchronizer bypassed, and one term of the energy store's busy
flag. Each changes nothing that the interface lets a test see at the ports, for the reasons given
in "Testbench", section "Surviving mutants". The tile's draw catches 27 of 30 and 16 of 20, within
its bars (lcr_tile-04, signoff-01).

What is still open
------------------

* The top is not signed off. Its sign-off ends ``SIGNOFF OPEN`` on the mutant score alone, 25 of
  30 caught against 26, and the sign-off's pending list carries that score with its reason. All
  its other checks pass, and so do the own checks, flat timing among them (signoff-01). The tile
  is signed off (lcr_tile-04, signoff-01).
* Metal density and fill were not checked. The DRC ran at both levels without its density rules,
  and no metal fill is drawn. The chip must fill over the block and check density there.
* The tracking outputs are timed from the mean ``core_clk`` arrival of the top's main tree, while
  their registers sit on the early branch, about 1.4 ns earlier (see "Port budgets"). From the
  ``core_clk`` pin they miss by 0.818 ns at slow, and the inputs' hold by 0.017 ns at fast
  (``make check-pin-timing``, build of signoff-01).
* The tile's abstract leaves Metal4 open in a 0.8 um strip along its pin edge. The top closes it
  (see "Outline and pins"); a chip that uses the tile's abstract elsewhere must do the same.
* Hold in the shift mode was not repaired again on extracted wires. Sign-off reads the same hold
  in both modes and passes it (+0.104 ns at the fast corner, signoff-01).
* A core reset that lands right after a finished table write can end that write with
  ``apb_pslverr`` although the word is kept (see "Resets"). This is reasoning only; the interface
  allows either outcome.
* The flow makes no LEF and no Liberty of the top, so the chip times the block flat.
* The top's static drop is an estimate, since each tile draws its own run's power as one figure.
  The dynamic drop was not analysed at either level.
* The strict antenna deck was not run on the final build.
* At-speed capture has no constraints, and no chain description is written.
* Run signoff-01 rebuilt nothing, since every stage was up to date. No build from a clean checkout
  of the frozen RTL is recorded.
