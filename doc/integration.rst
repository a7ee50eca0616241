Crenel-LCR integration notes
============================

Crenel-LCR is delivered as one hard block, ``crenel_lcr``, built on IHP SG13G2 for a 115 MHz
``core_clk``. It contains four instances of the correlator tile ``lcr_tile`` (``u_tile0`` to
``u_tile3``), eight 512x64 SRAMs that hold the long-code table and one 256x32 SRAM for the energy
store, all on a single VDD and VSS pair. Its ports, registers and protocols are given in
"Crenel-LCR interface". These notes add what the chip needs in order to place, supply, clock,
constrain and test the block.

Release 3.3 is release 3.2's design with one more check in the bench, so its layouts and views are
release 3.2's byte for byte. Release 3.2 keeps the function of release 3.1 but for five mends at its
ports, where release 3.1 broke rules of "Crenel-LCR interface" ("Crenel-LCR plan", section "Mends at
the ports"). It keeps
release 3.1's spare cells, both speed grades and tile layout, and the top is laid out anew. The same
layouts are signed off at 115 MHz against the requirements and at 125 MHz as the grade, so a chip
can run the block at either frequency with the constraints given below for it. The ports, pins,
outline and supply straps are those of release 3.0.

Every figure names the run it comes from. The layouts and views are those of run signoff-13, a
``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit 8925563, which judged both
levels at both frequencies with the sign-off command. Run signoff-14 did the same from a clean
checkout of commit d9b77b1, release 3.3's sources, and rebuilt the same final DEF, netlist and GDS at
both levels, with every figure that sign-off records equal to signoff-13's. Figures that name
signoff-11 come from release 3.1's build and were not measured again on this one, and figures that
name signoff-10 come from release 3.0's layout. Releases 3.1, 3.0, 2.1, 2.0, 1.1 and 1.0 are
described in "Crenel-LCR release notes".

What we hand over
-----------------

``make views`` writes every view of both levels under ``build/``, and ``make top-views`` and
``make tile-views`` write one level's. The tile comes with the top because the top's netlist, SPEF
and GDS use it as a block.

Release 3.3 hands over both levels as built from its RTL, the top from ``build/crenel_lcr/`` and
the tile from ``build/lcr_tile/``, under the cell and file names of the table below. Releases 3.2, 3.1,
3.0, 2.1, 2.0, 1.1 and 1.0 build from their own commits (8925563, d894aaa, 4449b67, 64853f2, dae5e77,
839cd0d and a5aed11), as "Crenel-LCR release notes" describes.

.. list-table::
   :header-rows: 1
   :widths: 22 42 36

   * - view
     - top, in ``build/crenel_lcr/``
     - tile, in ``build/lcr_tile/``
   * - GDS, with fill
     - ``final.gds``
     - ``final.gds``
   * - LEF abstract
     - ``views/crenel_lcr.lef``
     - ``views/lcr_tile.lef``
   * - Liberty, slow, typical, fast
     - ``views/crenel_lcr_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - ``views/lcr_tile_slow.lib``, ``_typ.lib``, ``_fast.lib``
   * - netlist for simulation
     - ``views/crenel_lcr.v``
     - ``views/lcr_tile.v``
   * - netlist with supply pins, for LVS
     - ``views/crenel_lcr_pg.v``
     - ``views/lcr_tile_pg.v``
   * - SPEF, slow, typical, fast
     - ``views/crenel_lcr_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - ``views/lcr_tile_slow.spef``, ``_typ.spef``, ``_fast.spef``
   * - SDC, functional and shift mode
     - ``views/crenel_lcr_func.sdc``, ``_shift.sdc``
     - ``views/lcr_tile_func.sdc``, ``_shift.sdc``
   * - SDC, functional mode of the 125 MHz grade
     - ``views/crenel_lcr_func_125.sdc``
     - ``views/lcr_tile_func_125.sdc``
   * - scan chains, STIL
     - ``views/crenel_lcr_scan.stil``
     - ``views/lcr_tile_scan.stil``
   * - spare cells, CSV
     - ``views/crenel_lcr_spares.csv``
     - ``views/lcr_tile_spares.csv``

* The top's GDS contains the kit's standard cells and SRAMs and the tile's own GDS, merged under the
  routed DEF, with the top's fill in its top cell. The tile's GDS carries the tile's fill.
* The top's netlist is hierarchical. ``u_tile0`` to ``u_tile3`` are instances of ``lcr_tile``,
  whose netlist is the tile's, and the SRAMs are the kit's ``RM_IHPSG13_1P_512x64_c2_bm_bist`` and
  ``RM_IHPSG13_1P_256x32_c2_bm_bist``. A chip that times the block from its netlists reads the
  tile's SPEF once for each tile instance.
* The Liberty corners are slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C).
  Each model is written in a session of its own from the routed layout and that corner's SPEF,
  with the constraints' driving cells and case analysis taken out, so the models keep the shift
  arcs. The models are written with the platform's cell Liberty, with which sign-off times the top.
  The kit's own revision, which release 1.1's views used, is about 2% slower. The model's area is
  the outline's.
* The SPEF files are the flow's extraction with the platform's rules, whose capacitance is scaled
  by 1.12 for the slow corner and 0.88 for the fast one, as sign-off does. Sign-off extracts its own
  corners, and its timing figures rest on those.
* The SDC files per mode are the block's constraints with every reference register resolved, so
  they read without the sign-off command's helper. They keep the block's driving cell and 10 fF
  load. The functional files are written at 8.695 ns, and the ``_125`` files from the same
  constraints with ``CORE_PERIOD`` at 8.000 ns, so every budget that is a share of the period
  follows it. The Liberty views, the LEF, the netlists and the SPEF serve both frequencies.
* ``make check-views`` holds both levels' LEF, Liberty and GDS to their databases (pin names,
  directions, bus widths, outline and area) and each STIL file to the chains traced in the final
  netlist, and each spare map to its final DEF and scan description. It passed on the build of
  signoff-13.

Spare map
---------

From release 3.1 on, both levels carry spare cells for changes in the metal layers alone ("Crenel-LCR
plan", section "Spare cells and metal-only ECOs"). ``make views`` then also writes a spare map of
each level, ``views/lcr_tile_spares.csv`` and ``views/crenel_lcr_spares.csv``, generated by
``scripts/spare_map.py`` from the level's final DEF. The first line names the generator, the DEF and
its SHA-256. Each row below the column names is one spare cell, tie cells included:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - column
     - content
   * - ``instance``
     - the instance name, ``spare_<cluster>_<kind>_<n>``
   * - ``cell``
     - the kit's cell
   * - ``cluster``, ``kind``
     - from the name. The kinds are ``sdfrbpq``, ``nand2``, ``nor2``, ``inv``, ``a21oi``,
       ``o21ai``, ``mux2``, ``xor2``, ``buf``, ``dlygate``, ``diode`` and ``tie``.
   * - ``x_um``, ``y_um``
     - the placement point as the DEF gives it, in um
   * - ``orientation``
     - as in the DEF
   * - ``status``
     - ``FIXED``, the DEF's keyword for the database's ``FIRM``
   * - ``inputs``
     - each tied input with the tie cell that drives it (``A=spare_west_tie_0``), and for a flop
       the nets on ``CLK``, ``RESET_B`` and ``SCE``
   * - ``chain``
     - a flop's scan chain, named by its ``scan_in`` port
   * - ``chain_position``
     - the flop's place on that chain, 1 for the flop next to the ``scan_in`` port

The top's map lists the top's own spares. The spares inside a tile are those of the tile's map, in
the tile's coordinates.

The generator writes no map when a spare's name does not parse, a spare is not held in place, a
spare's input is open or driven by anything but a tie of its own cluster, a tie drives more than
eight inputs, a gate's output or a diode is connected, a flop's output drives anything beside its
chain, a flop is on no chain, the DEF holds no spare, or a DEF line that it needs cannot be read.
A map therefore describes unused spares only. For a database in which a change has taken spares,
the generator is given ``--used FILE``: the map then lists the spares left free, in the same
columns, and ``FILE`` lists the spares taken, one a row with the columns ``instance``, ``cell``,
``cluster``, ``kind``, ``x_um``, ``y_um``, ``orientation``, ``status``, ``pins`` (the net on each
pin, or the tie cell that still drives it) and the flop's ``chain`` and ``chain_position``. A tie
that drives anything outside its cluster's spares still fails. The metal-only ECO's views carry both
files (``views/crenel_lcr_spares.csv`` and ``views/crenel_lcr_spares_used.csv`` in its folder, from
``make eco-metal-views``).

``make check-views`` reads each final DEF again, apart from the generator, and fails when a spare's
cell, place, orientation, status or inputs differ from its row, when a spare has no row or a row no
spare, or when the map was written from another DEF. It holds each flop's chain and position to the
scan description, and prints the number of spares of each kind. Given the list of taken spares
(``--used``), it compares every pin of each taken spare with the DEF and fails when a spare is in
both files or in neither.

Metal-only changes
------------------

A late change to the top is made in the metal layers alone, from the spares, on the routed top of
the release (``flow/crenel_lcr_eco_metal.mk``, "Crenel-LCR plan", section "Spare cells and
metal-only ECOs"). The flow, its scripts and the flow-test patch (``tests/eco/``) stay in the tree
but are outside the build and CI from release 3.2 on: they run at commit acb3a07, whose Makefile
includes them, on the routed 3.1 top. Release 3.2's top has the same spare clusters, and the flow was
not run on it. A change is ordered as a patch of the RTL and made in this order:

#. The patch is applied to a copy of the RTL and synthesized with the top's script and settings.
#. The changed logic is found against the routed netlist: endpoints are compared on random words and
   proved by an SMT solver, and the new cones are cut at nets of the routed top that the solver
   proves equal. A new register behind a clock gate becomes a spare flop on the free clock with a
   hold mux on the gate's enable.
#. The changed logic is mapped onto the spare kinds (``nand2``, ``nor2``, ``inv``, ``a21oi``,
   ``o21ai``, ``mux2``, ``xor2``, ``buf``, flops), and each cell takes the nearest free spare of its
   kind, a flop only one of its own clock, branch and reset. The flow stops when a kind runs short.
#. The chosen spares leave their ties and are wired in. No cell is added, removed, moved or resized.
   Only the edited nets are routed, every other wire stays fixed, and clock nets are never touched.
#. Antennas are mended by a spare diode within 50 um of the gate or by metal bridges, otherwise the
   flow stops. Timing is checked at 8.695 and 8.000 ns at both corners, with spare ``buf_4`` as the
   only repair.
#. The GDS keeps every base layer and the base fill on every unchanged layer, and is refilled on the
   changed metal layers only. A comparison with the start fails on any change of Activ, GatPoly or
   Cont.
#. The flow writes a sign-off configuration at each period, with ``[frozen]`` keeping
   ``base_layers``, ``placement``, ``clock_tree``, ``ports``, ``pins`` and ``outline`` against the
   routed top and ``layers`` listing every layer that the change leaves as it was.

The change routes on Metal1 to Metal4, with Via1 to Via3. A net of the start that already runs on
Metal5 and only gains a pin keeps its wire and may get its branch there, so a change can also touch
Metal5 and Via4. TopVia1, TopMetal1, TopVia2 and TopMetal2, which carry the supply grid, never
change. The masks that a change may touch are named by ``ECO_MASKS``, by default the routing layers
``ECO_LAYERS`` (Metal1-Metal4) with the cuts between them, seven masks; the flow stops before the GDS
when the ECO's database changes any other layer, and a change that needs more orders them by name
(for example ``ECO_MASKS=Metal1-Metal5``, nine masks). The flow-test patch (STATUS bit 9, which no
release takes) changed Metal1 to Metal5 and Via1 to Via4, nine masks, with 28 spares and 68 nets
rerouted, and passed sign-off at both periods with the base layers frozen (run crenel_lcr_eco-04); with
the default masks the flow stops on it (run crenel_lcr_eco-05). ``make eco-metal-views`` writes the
ECO database's hand-off views and ``make eco-metal-checks`` runs the top's own checks on it, after its
sign-off run at 8.695 ns (``ECO_METAL_SIGNOFF`` names that run's folder). A change
that needs a clock or reset buffer, a flop on another branch or domain, hold padding outside the
tracking cluster or more logic than the clusters near it hold needs the base layers, through the
cone-copying ECO flow (``flow/crenel_lcr_eco.mk``, last run on the 3.0 top and kept beside the
metal-only flow) or a new build. The tile's spares are for a change inside the tile, for which no
release shows a flow.

Outline and pins
----------------

The die is 3,273.60 x 1,636.74 um and the core 3,254.40 x 1,621.62 um, 2.000:1 wide (signoff-13, as in 2.0).
Release 1.1's die was 3,334.08 x 1,666.98 um (signoff-04), and the smaller tile made the
difference. The tiles stand in two rows of two in the south-west, on either side of a 143.64 um
spine that runs east from the tracking pins, with the upper row mirrored. The feeder SRAMs stand in pairs north of the
upper row and in the east, and the energy SRAM ends the spine in the east, beyond pair 3's column.

.. image:: pictures/crenel_lcr.png
   :width: 100%
   :alt: routed top of signoff-13

The pins are 0.72 x 0.2 um and lie on the outline. The router places every pin within its range,
so a pin can move inside that range between builds. Places are from the DEF of signoff-13.

=====  =================================================================  =======  ==========================
edge   ports                                                              layer    span (um)
=====  =================================================================  =======  ==========================
west   ``core_clk``, ``core_rst_n``, the 17 ``trk_*`` ports               Metal3   y = 540.54 to 639.66
north  ``apb_clk``, ``apb_rst_n``, the ``apb_p*`` ports, ``irq``          Metal2   x = 2,920.80 to 3,252.96
south  ``scan_*``, ``bist_*``                                             Metal2   x = 958.56 to 3,252.96
east   none
=====  =================================================================  =======  ==========================

The top's abstract closes every layer from Metal1 to TopMetal2 over the whole outline but for
each signal pin and 0.21 um around it, and for the TopMetal2 supply straps with 2 um on each
side. Nothing of the chip may be routed over the block.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - layer
     - top
     - tile (937.92 x 468.72 um)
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
     - 10 um straps at 100 um for each net, across the tiles too, and one more ``VDD`` strap under the lower tiles, the top's supply pins
     - fill only, outside the bands of the top's straps

The tile's abstract closes Metal4 along its pin edge too, but for each pin and 0.21 um around it,
since a Via4 pad of another net reaches into the strip there. It closes TopMetal2 but for the bands
where the top's straps cross the tile (31.32 to 49.76 um every 50 um in the tile's frame), since the
tile has TopMetal2 fill between them. The bands follow the tile rows, which stand at y = 37.80 um
and, mirrored, at y = 650.16 um in the top, so they move whenever the tile's height moves the rows
(release 1.1's were 4.88 to 21.56 um). The top's own layout reads a copy of that abstract with
TopMetal2 left open, because the grid builder drops its straps over any instance that obstructs
their layer, gaps or not. The top routes no signal on TopMetal2, and its DRC checks the straps
against the tile's fill. The copy, ``views/lcr_tile_layout.lef``, comes from the same script run
and differs only in that layer.

Fill and density
----------------

Each level's GDS carries floating metal and Activ fill in its own top cell, drawn by the flow after
routing and held by the flow to the kit's fill widths and spaces before it is written. With the
kit's density rules on, the DRC deck passes at both levels (signoff-13). The global densities, as
the fill step measures them over each level's die in run signoff-13, are:

=========  ================  ==============  ==============
layer      kit's bounds (%)  tile (%)        top (%)
=========  ================  ==============  ==============
Activ      35 to 55          39.34           35.39
Metal1     35 to 60          47.09           49.83
Metal2     35 to 60          37.03           44.10
Metal3     35 to 60          37.80           44.44
Metal4     35 to 60          44.66           50.19
Metal5     35 to 60          47.28           57.51
TopMetal1  25 to 70          42.58           39.99
TopMetal2  25 to 70          28.69           52.01
=========  ================  ==============  ==============

* The tile owns Metal1 to Metal5 and TopMetal1. It fills TopMetal2 as well, only to meet the kit's
  global TopMetal2 minimum on its own, and keeps that fill out of the bands where the top's straps
  cross it (31.32 to 49.76 um every 50 um in the tile's frame, both tile rows together).
* The top keeps its fill 4 um from the tiles on every layer, and from the SRAMs on the layers that
  they draw, so it fills over the SRAMs on Metal5 and both top metals.
* Fill stops 1 um inside each level's edge on Metal1 to Metal5 and Activ, 5 um on the top metals,
  and stays out of the tile's Metal4 pin strip.
* The chip must put no fill inside the block's outline, and its own fill must keep the kit's fill
  spaces from the outline. The top's Activ is only 0.39 points over the kit's minimum, so the chip
  must meet the whole-die Activ minimum with its own fill.

Supplies
--------

The block has one supply pair, ``VDD`` and ``VSS``. The SRAMs' ``VDD!``, ``VDDARRAY!`` and ``VSS!``
are joined to it inside. The supply pins are the TopMetal2 straps, 10 um wide, which run from
x = 9.6 um to x = 3,264.00 um. The 16 ``VSS`` straps are centred at y = 32.56 um to 1,532.56 um
and 16 of the 17 ``VDD`` straps at y = 82.56 um to 1,582.56 um, both every 100 um, so a strap of
one net is 40 um clear of the next strap of the other. The 17th ``VDD`` strap is centred at
y = 17.06 um and feeds the 30.24 um strip under the lower tiles. It is 5.5 um clear of the lowest
``VSS`` strap. The chip's grid joins the straps on TopMetal2 at their ends on the west and east
edges, or by straps of its own laid exactly over them. A chip TopMetal2
wire wider than 5 um must keep 5 um from a strap wherever it runs beside it for more than 50 um.

The static drop limit is 2% of the supply on each rail, counted from the block's TopMetal2 pins.
It is split into 1% for the top's grid and 1% for the tile's grid, because a tile's drop adds to
the top's along the same rail. The chip's own drop up to the pins is not part of it. Both levels
together use 0.081% (0.019% in the tile and 0.062% in the top) of the 2% on the worst rail at
115 MHz, and 0.088% at 125 MHz, so the block leaves nearly all of its share unused, but the chip
must still keep its own drop to the pins within its own budget.

==================  ========================  ========================  ==============  ================
level               static drop, worst rail   other rail                power, span     power, whole run
==================  ========================  ========================  ==============  ================
top, 115 MHz        0.062% (0.74 mV), VSS     0.049% (0.59 mV), VDD     20.258 mW       13.048 mW
top, 125 MHz        0.067% (0.81 mV), VSS     0.053% (0.64 mV), VDD     21.090 mW
tile, 115 MHz       0.019% (0.23 mV), VSS     0.015% (0.18 mV), VDD     3.865 mW        2.074 mW
tile, 125 MHz       0.020% (0.24 mV), VSS     0.016% (0.19 mV), VDD     3.989 mW
==================  ========================  ========================  ==============  ================

All figures are from signoff-13, the power at the typical corner on the workload run (at 8.000 ns
for the 125 MHz rows), and the whole run's from ``make power-whole-run`` on that build, at
115 MHz. The span
is the run's 1,000-chip span, counted from 936,500 to 1,262,100 ns (833,000 to 1,159,000 ns at
8.000 ns), and release 2.0's goals of
5.0 mW for the tile and 30.0 mW for the top hold over it. Over the same span release 1.1 drew
8.83 mW in the tile and 55.89 mW in the top (signoff-04). The whole run adds the table load over
APB, about two thirds of the run with the core idle. The top counts each tile at the tile's own
figure over the same stretch, at the same frequency, and its static drop counts each tile as
drawing the tile's span figure as one figure. Activity comes from a simulation without cell delays, so glitch power
is left out. The split check (``make check-ir-share``) passed both levels under 1% each. Only the
static drop was analysed.

Clocks
------

=============  =========================  ================  ===============  ====================
clock          period                     setup uncert.     hold uncert.     mode
=============  =========================  ================  ===============  ====================
``core_clk``   8.695 ns (115 MHz)         0.261 ns          0.050 ns         functional
``core_clk``   8.000 ns (125 MHz grade)   0.261 ns          0.050 ns         functional
``apb_clk``    25.0 ns (40 MHz)           0.750 ns          0.050 ns         functional
both           40.0 ns                    1.2 ns            0.050 ns         shift
=============  =========================  ================  ===============  ====================

The two clocks are asynchronous to each other. Every path between them passes a two-flop
synchronizer or is held by the toggle handshake, and the constraints bound each such path to
one ``core_clk`` period (8.695 ns, or 8.000 ns in the grade) without a hold check. The grade keeps
the setup uncertainty of 0.261 ns, the specification's lower limit, although 3% of 8.000 ns would
be 0.240 ns. The block was timed with 5% early and late derates on cells and
nets, and the chip's clock jitter must fit within the uncertainties above.

We assume the chip never gates or stops ``core_clk`` or ``apb_clk``. Both must run while either
reset is asserted, because the reset handshake between the domains takes clock cycles. Every APB
register lives in the core domain, so an APB access made while ``core_clk`` is stopped would not
end.

Release 2.0 gates most of the block's registers inside the block, and releases 3.0 to 3.2 keep the
same gates. The spare flops of releases 3.1 and 3.2 are on the free-running clocks. The clock-tree
report (``scripts/clock_tree.tcl``) counts them on the layouts of signoff-13:

==========  ============  =====  ==================  ===================================
level       clock         gates  flops behind gates  flops on the free clock
==========  ============  =====  ==================  ===================================
top         ``core_clk``  44     2,877               254, and 20 on the early branch
top         ``apb_clk``   2      84                  12
each tile   ``core_clk``  75     1,592               119
==========  ============  =====  ==================  ===================================

For the chip the clocking at the ports stays as in release 1.1. The block presents one clock pin
per clock, and no gated clock reaches a port. Every gate is the kit's latch gate inside the
block's own tree, 0.5 to 0.7 ns ahead of the flops behind it at the slow corner, and the tree
builder balances the gated branches against the free ones. At that corner the gates' clock pins
are reached at a mean of 1.74 ns at the top and 0.54 ns in the tile, and the flops behind them at
2.44 and 1.06 ns (signoff-13). The gates' enables come from the block's own registers and are
timed inside the block to each gate's clock pin, so the chip adds no constraint for them. In
shift mode ``scan_en`` opens every gate, and while a reset is asserted the gates in front of the
flops on that reset open too (see "Resets").

Insertion delays to the flops, from the clock pin, as the clock-tree report measures them on
sign-off's parasitics (signoff-13 build):

===========================  ==========================  ==========================
path                         slow                        fast
===========================  ==========================  ==========================
``core_clk``, early branch   0.499 to 0.501 ns           0.186 to 0.189 ns
``core_clk``, main tree      2.211 to 2.766 ns           0.935 to 1.171 ns
``apb_clk``                  0.757 to 0.788 ns           0.299 to 0.333 ns
tile, ``core_clk``           1.004 to 1.106 ns           0.416 to 0.464 ns
===========================  ==========================  ==========================

* ``core_clk`` reaches the top's registers on the main tree at a mean of 2.302, 1.460 and
  0.978 ns at the slow, typical and fast corners (sign-off, signoff-13).
* The tiles' clock pins are clocked ahead of the top's registers by the tile's own insertion
  delay. Inside the tile ``core_clk`` reaches the registers at a mean of 1.005, 0.631 and
  0.421 ns (signoff-13).
* The 17 tracking port registers and the tracking cluster's three spare flops have an early branch
  of their own (one ``sg13g2_buf_8`` at the pin and three ``sg13g2_buf_4``, with 7, 7 and 6
  sinks), with no gate on it. Its latest arrival is 0.487 ns at the slow corner against a bound of
  0.6 ns, and no register is more than 0.001 ns from the branch's mean, against 0.3 ns (signoff-13
  build, measured and bounded by the flow's final stage). Release 3.0's branch arrived at 0.455 ns.
* ``apb_clk`` reaches its registers at a mean of 0.745, 0.468 and 0.308 ns at the slow, typical
  and fast corners (signoff-13).

A chip that balances its own tree against the block must take the early branch and the main tree
separately. The tracking budgets assume that the modem's registers are clocked at the
``core_clk`` pin, and the APB budgets that the processor's are clocked at the pin plus the
``apb_clk`` mean arrival above.

Resets
------

``core_rst_n`` and ``apb_rst_n`` are active low. They may be asserted at any time, asynchronously,
and each is released inside the block through a two-flop synchronizer in its own domain, so the
release needs no timing from the chip. A reset of one domain clears that domain only, and an APB
access that meets either reset is carried out whole or not at all ("Crenel-LCR interface",
section "Clocks and resets").

* Each reset must stay asserted for at least 200 ns, which is 8 cycles of ``apb_clk`` and
  23 cycles of ``core_clk``. Both clocks must run while a reset is asserted.
* The core leaves reset on the second rising edge of ``core_clk`` after ``core_rst_n`` is
  released and acts from the third on. A ``bist_start`` held high across the release starts the
  BIST on edge 5, and ``bist_done`` rises on edge 5,133. The testbench checks both cycles.
* The reset pins and ``bist_start`` are constrained to reach their synchronizers within half a
  ``core_clk`` period of the pin (4.35 ns at 115 MHz, 4.0 ns at 125 MHz; release 2.1 had 4.0 ns at
  115 MHz), without clock latency and without a hold check.
* In shift mode ``scan_mode`` bypasses the synchronizers, so both reset pins reach every flop
  directly. The tester must hold them high and static while it shifts.
* An APB reset alone reaches the core side of the APB crossing on the second or third
  ``core_clk`` edge after the pin falls, and the core domain takes an access in flight whole or
  not at all.
* A core reset ends an access with ``apb_pslverr`` exactly when the core side had not answered it
  before the reset. A table write is answered on the edge on which its word enters the SRAM, so
  a write that ends with ``apb_pslverr`` left the table unchanged, and one that ends without it
  is in the table.

The tiles take the top's synchronized core reset, and the chip never drives it. Each level builds
its reset nets as trees of ``sg13g2_buf_4``, at most eight loads to a buffer, before the
electrical repair: the tile's core reset has a tree of 245 buffers in three levels, and the top's
core reset one of 127 buffers in three levels and its APB reset one of 6 buffers (flow logs of
signoff-13, the spare flops among the loads). The top's tree takes ``sg13g2_buf_8`` above its leaves, and the top's core reset
synchronizer stands at the middle of the spine, by the channel between tiles 0 and 1, where
release 2.1 had it 2.6 mm further east.

The tile's constraints give the synchronized core reset 69% of the period outside the tile
(6.0 ns at 115 MHz, 5.52 ns at 125 MHz), from the top's synchronizer to the tile's ``core_rst_n``
pin, and the tile's own tree the rest. In signoff-13 the top's reset reaches the tiles' pins with at
least +3.20 ns of setup slack at the slow corner at 115 MHz and +2.50 ns at 125 MHz (``u_tile1``;
3.0: +2.47 and +1.77 ns), and the tile's recovery checks meet with +0.62 ns and +0.41 ns. This
budget lies inside the block, and nothing changes for the chip at the block's ports.

A clock gate in front of flops with an asynchronous reset opens while that reset is asserted. In
silicon the reset acts on its level whatever the clock does, so the term changes nothing there. A
simulation of the block that starts from random values with the reset already asserted needs the
clocks running during the reset, since only a clock edge then clears the flops behind a gate.

Port budgets
------------

The tracking ports count their budget from the ``core_clk`` pin. Every other budget counts from
the mean clock arrival of the block's registers of that clock, and the SDC takes as reference the
register whose arrival is nearest that mean. All inputs are timed as driven by ``sg13g2_buf_4`` and
all outputs with a 10 fF load, so a weaker chip driver or a heavier chip load is outside what was
timed. The minimum delay is 0 ns on every port that has a budget, but for the tracking outputs
in shift mode (below).

.. list-table:: Functional mode (``scan_en`` = 0, ``scan_mode`` = 0)
   :header-rows: 1
   :widths: 40 12 14 12 22

   * - ports
     - clock
     - counted from
     - outside
     - inside after uncertainty
   * - ``trk_sample[3:0]``, ``trk_sample_valid``, ``trk_chip_strobe``, ``trk_epoch_strobe``, ``trk_phase[7:0]``, ``trk_phase_valid``, ``trk_lock``
     - ``core_clk``
     - pin
     - 5.65 ns
     - 2.78 ns
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``, ``apb_pwdata``, ``apb_pstrb``, ``apb_pprot``, ``apb_prdata``, ``apb_pready``, ``apb_pslverr``, ``irq``
     - ``apb_clk``
     - mean
     - 11.0 ns
     - 13.25 ns
   * - ``bist_done``, ``bist_fail``, ``scan_in[27:0]``, ``scan_out[27:0]``
     - ``core_clk``
     - mean
     - 4.35 ns
     - 4.08 ns
   * - ``scan_in[28]``, ``scan_out[28]``
     - ``apb_clk``
     - mean
     - 12.5 ns
     - 11.75 ns
   * - ``core_rst_n``, ``apb_rst_n``, ``bist_start``
     - none
     -
     - 4.35 ns to the synchronizer
     -
   * - ``scan_en``, ``scan_mode``
     - none
     -
     - held at 0
     -

At the 125 MHz grade (``views/*_func_125.sdc``) the budgets that are shares of the period follow
it, and the others stay:

.. list-table:: Functional mode at 8.000 ns
   :header-rows: 1
   :widths: 40 14 14 32

   * - ports
     - outside
     - inside after uncertainty
     - note
   * - tracking ports
     - 5.65 ns
     - 2.09 ns
     - from the pin, the early branch's insertion included
   * - APB ports and ``irq``
     - 11.0 ns
     - 13.25 ns
     - ``apb_clk`` unchanged
   * - ``bist_done``, ``bist_fail``, ``scan_in[27:0]``, ``scan_out[27:0]``
     - 4.0 ns
     - 3.74 ns
     - half the period
   * - ``scan_in[28]``, ``scan_out[28]``
     - 12.5 ns
     - 11.75 ns
     - ``apb_clk`` unchanged
   * - ``core_rst_n``, ``apb_rst_n``, ``bist_start``
     - 4.0 ns to the synchronizer
     -
     - half the period

At 8.000 ns the worst tracking output meets setup with +0.76 ns at the slow corner, against
+1.45 ns at 115 MHz (signoff-13, sign-off's endpoint tables). A chip that runs the block at
125 MHz must also bound the paths between ``core_clk`` and ``apb_clk`` in its own constraints to
8.000 ns and give ``core_clk`` at least 0.261 ns of setup uncertainty.

In shift mode (``scan_en`` = 1, ``scan_mode`` = 1) both clocks run at 40 ns, and every port gets
20 ns outside on the clock of its registers (``apb_clk`` for chain 28 and the APB ports,
``core_clk`` for the rest), counted from the mean arrival, the tracking ports too: the
specification counts their budget from the pin in functional use only. The tracking outputs have a
minimum outside delay of 2 ns in shift, where every other port has 0 ns. Their registers hang on
the early branch, about 1.8 ns ahead of the mean at the slow corner, and with 0 ns they would
miss hold by about 1.3 ns there. 2 ns is about the functional bound (0 ns from the pin) moved to the
slow corner's mean of 2.25 ns, and is about 1.0 ns looser than that bound at the fast corner,
whose mean is 0.95 ns (signoff-10; 2.30 and 0.98 ns in signoff-13). In shift the tracking side's registers take their scan input, so
nothing captures these outputs. The resets and ``bist_start`` get 20 ns to their flops, and the
paths between the clocks are bounded to 20 ns.

The tracking registers sit on the early branch so that the modem's 5.65 ns outside leaves 2.78 ns
inside from the pin at 115 MHz. Timed so, in the functional mode at 115 MHz, the worst tracking
output meets setup with +1.45 ns and the worst tracking input with +1.90 ns at the slow corner, and
hold with +0.34 ns (outputs) and +0.18 ns (inputs) at the fast corner. In shift mode the tracking
outputs meet hold with +0.79 ns at slow and +1.41 ns at fast. These are read from sign-off's
endpoint tables of signoff-13 (``timing/MODE/CORNER/sta.tsv`` under the top's sign-off folder).

The Liberty views carry each port's arcs from its clock pin, and not the budgets. The chip's own
constraints must give the budgets above.

Scan
----

Every flop is a scan flop, and no chain holds more than 400. No chain mixes the two clocks, so
the chains need no lockup latches and the tester drives each clock separately. The chains run
through gated flops as through any other, because ``scan_en`` opens every gate.

=============  ============  ======================================  ==========================================
chains         clock         contents                                flops per chain (signoff-13)
=============  ============  ======================================  ==========================================
0 to 19        ``core_clk``  ``5t`` to ``5t+4`` in tile ``t``        343, and 339 in the last of each tile
20 to 27       ``core_clk``  the top's core domain                   394, and 393 in chain 27
28             ``apb_clk``   the APB slave                           96
=============  ============  ======================================  ==========================================

* For shift, ``scan_en`` and ``scan_mode`` are 1 and the clocks run at up to 25 MHz (40 ns). In
  functional use both are 0.
* ``scan_en`` also opens every clock gate. In each tile it reaches the 1,711 scan flops (12 of them spares) and the
  75 gates through a buffer tree, so it must settle well before the first shift edge and is not
  meant to switch at speed.
* Only the functional and the shift modes are constrained. Capture with ``scan_mode`` = 1 and
  ``scan_en`` = 0 has no timing of its own, so at-speed capture is not covered.
* The chains are stitched after placement, so their order and length can change from one build to
  the next. ``build/crenel_lcr/views/crenel_lcr_scan.stil`` gives each chain's scan-in and scan-out
  port, clock, length, inversion and flop order for the build it comes from, with the tiles' flops
  named through their instances. None is inverted in signoff-13. The spare flops are on the chains like any other flop, with their data inputs tied low, and the spare maps give each one's chain and place. ``make check-views`` holds the
  description to the chains traced in the final netlist, and ``make check-scan`` shifts a pattern
  through every chain of that netlist.

BIST
----

A rising edge of ``bist_start`` runs March C- on all nine SRAMs at once. The pin is asynchronous
and passes a two-flop synchronizer on ``core_clk``, so a high or a low level must last at least
two ``core_clk`` periods (17.4 ns) to be seen with certainty. A rise first sampled on one edge is
taken on the second edge after it, and the BIST starts on that edge if the resolver is idle. An
edge during a run is ignored. While BIST runs, STATUS shows BIST, a START is refused and APB
accesses to the table and the energy store end in an error.

A BIST lasts exactly 5,128 ``core_clk`` cycles (44.6 us) from the edge that starts it to the edge on
which ``bist_done`` rises. ``bist_fail`` then shows whether any SRAM failed. Both are static levels
until the next BIST start or core reset, and STATUS holds the same bits. BIST overwrites the table
and clears ``TABLE.VALID``, so software must load the table and set VALID again before the next
START. The testbench runs the BIST on fault-free SRAM models and expects a pass, and once with a
read-data bit of the energy SRAM held at 0, and expects ``bist_fail``. The BIST controller's
registers sit behind a clock gate that is shut while the BIST is idle, which changes none of
this.

How the block was checked
-------------------------

Both levels were judged by the sign-off command in run signoff-13, on the layouts built in that
run, at 115 MHz and at 125 MHz, the tile first and then the top, each top run reading the tile run
of its own frequency. The top's sign-off reads the tile through its GDS, LEF and Liberty views. Its
LVS checks each tile as a black box at its edge and relies on the tile's own LVS of the same run,
which passed on the tile's GDS.

============================================  ========================================  ====================================
figure (signoff-13)                           top                                       tile
============================================  ========================================  ====================================
verdict, 115 MHz and 125 MHz                  SIGNOFF PASS, 30 checks passed, both      SIGNOFF PASS, 28 checks passed, both
setup slack, functional, slow, 115 / 125 MHz  +1.027 / +0.332 ns                        +0.622 / +0.170 ns
setup slack, functional, typ/fast, 115 MHz    +1.980 / +2.278 ns                        +1.306 / +1.689 ns
hold slack, functional, slow/typ/fast         +0.379 / +0.214 / +0.108 ns               +0.365 / +0.204 / +0.105 ns
setup slack, shift, slow/typ/fast             +12.758 / +15.771 / +17.348 ns            +16.987 / +17.671 / +18.055 ns
hold slack, shift, slow/typ/fast              +0.379 / +0.214 / +0.108 ns               +0.365 / +0.204 / +0.105 ns
``core_clk`` mean arrival, slow/typ/fast      2.302 / 1.460 / 0.978 ns                  1.005 / 0.631 / 0.421 ns
``apb_clk`` mean arrival, slow/typ/fast       0.745 / 0.468 / 0.308 ns                  no ``apb_clk``
clock slew at typical                         61 ps                                     61 ps
static drop, worst rail, 115 / 125 MHz        0.062% / 0.067%                           0.019% / 0.020%
power over the span, 115 / 125 MHz            20.258 / 21.090 mW                        3.865 / 3.989 mW
DRC with density, LVS, antenna                pass                                      pass
die; core (um)                                3,273.60 x 1,636.74; 3,254.40 x 1,621.62  937.92 x 468.72; 907.20 x 453.60
cell area                                     417,038 um2                               242,796 um2
spare cells                                   632 in 22 clusters                        174 in 6 clusters
bench and gate simulation                     12 of 12 runs pass                        12 of 12 runs pass, through the top
lines / branches covered                      99.8% / 99.5%                             100% / 100%
mutants caught, all / control                 30 of 30 / 18 of 20                       27 of 30 / 15 of 20
workload                                      3,080 kchips/s, queue peak 28             3,080 kchips/s, queue peak 28
============================================  ========================================  ====================================

Every check passed in all four configurations, the goals included (span power, die area and, at
the top, the workload's 3,080 kchips/s), and ``tb/pending`` lists nothing. The 125 MHz
configurations read the same design and bench, so their bench, coverage and mutants repeat the
115 MHz ones, and the grade is exercised by static timing and power alone. For its power the
workload runs with ``core_clk`` at 8.000 ns. The bench is release 2.1's with the tests of release
3.2's five mends.

Besides sign-off, these checks ran in signoff-13 (``make checks``):

* The four-state check found no control output unknown from reset on.
* The APB crossing check ran the reset_apb run with the crossing probe, which met all 40 of its
  offsets.
* The span window check found the workload's span at 937,033 to 1,261,577 ns at 8.695 ns and at
  833,756 to 1,158,260 ns at 8.000 ns, inside the power window of each configuration.
* The broadcast's issue spacing held in all 8,227 pairs of its probe.
* The scan check traced 5 chains in the tile and 29 chains in the top with its tiles, spares
  included, and shifted a pattern through them.
* The TopMetal2 spacing check passed on the top's GDS, and the IR split check passed both levels
  under 1% each.
* The outline check passed 12 of 12: the tile at 52.4% of its rows placed, spares included, the top
  2.000:1 with its widest channel 39.84 um.
* Flat timing across the tile boundary, from both levels' netlists and extracted parasitics, met
  setup by +0.864 ns at 8.695 ns and +0.169 ns at 8.000 ns at the slow corner, and hold by
  +0.108 ns at the fast corner, in the functional mode, and +12.758 and +0.108 ns in shift. The
  worst paths that cross the boundary meet setup by +2.795 and +2.100 ns and hold by +0.249 ns.
* The view check passed on both levels' views (27 of 27 each), both scan descriptions and both
  spare maps (174 and 632 spares).

The kit's antenna deck with diodes not counted as protection ran by hand on the top's GDS of
signoff-13, tiles included, and found no marker in its 31 categories.

In CI the tile's placed netlist, scan chains included, is proven equal to the RTL by the
equivalence checker, and the same proof must reject that netlist with one NAND2 turned into an OR2.

The top-level testbench drives the block at its ports and checks it against the reference model
in twelve runs ("Crenel-LCR plan", section "Verification plan"). It is release 1.1's bench with
the additions of release 2.1: a sweep that reaches every verification place, two BISTs cut short by
a core reset, and stimulus nearer the nominal sample rate in eight runs. Release 3.2 adds a test of
each of its five mends at the end of the reset_apb, reset_core and decision runs, and release 3.3 a
check that RESULT, CAND and VENERGY read 0 after a core reset that follows a finished run. The BIST is tested on SRAM models of the project's own, which wrap the kit's models and
can hold one read-data bit at 0, so that one run expects ``bist_fail``. The reset release, the
first search dump after a core reset and the end of CLEAR after an overflow are checked to the
cycle that "Crenel-LCR interface" gives. All twelve runs pass on the RTL, and on the synthesized
and the final netlists from three seeded initial states and from all ones. The RTL's assertions
on the properties that the gates rest on are checked in every run.

What is still open
------------------

* The grade's margins are thin: +0.170 ns at 8.000 ns in the tile, on a lane's select bit into the
  register file, and +0.332 ns at the top, from ``u_trk_if.valid_in`` to
  ``u_handover.trk_phase[7]`` (signoff-13). A chip that runs the block at 125 MHz takes the block's
  timing as signed off with 0.261 ns of setup uncertainty and nothing beyond.
* The spares' clock leaves cost more than the plan estimated: 0.17 mW in each tile over the span
  (signoff-13, against release 3.0's tile in signoff-10), and 0.71 mW at release 3.1's top (record
  signoff-11). Release 3.2's top was not built without spares, so their share of its clock tree,
  which draws 2.285 mW over the span (signoff-13, ``make power-groups``), is not known.
* The metal-only flow is shown for the top only, and a change that meets a net of the start on
  Metal5 changes Metal5 and Via4 too (run crenel_lcr_eco-04). The flow stops on such a change
  unless ``ECO_MASKS`` names those masks (run crenel_lcr_eco-05).
* The bench's twelve runs took 40.0 s at the tile and 42.9 s at the top at 115 MHz, and 28.3 and
  47.9 s at 125 MHz (signoff-14; signoff-13: 66.7, 57.0, 54.6 and 60.8 s), at or over the 40 s
  that sign-off asks for in three of the four. Sign-off notes that this slows its gate simulation
  and mutants, and passes. Release 3.1's runs took 19.1 to 21.8 s in signoff-12; release 3.2's
  tests add about 10% to the simulated time, and the rest follows the machine's speed.
* Sign-off's proof that tile mutant 1 changes no output runs under a fixed CPU limit of 11 s. It
  ended equivalent in signoff-12, was stopped at the limit in both tile runs of signoff-13, where
  the tile caught 27 of 30, and in signoff-14 ended equivalent at 115 MHz (28 of 30 caught) and was
  stopped at 125 MHz (27 of 30). The tile meets its bar of 26 either way.
* The cone-copying ECO flow (``flow/crenel_lcr_eco.mk``) ran last on the routed 3.0 top with a
  flow-test patch (run crenel_lcr_eco-03). It copies whole cones and adds no clock or reset buffer.
* The top's static drop counts each tile's power as one figure, and the dynamic drop was not
  analysed at either level.
* At-speed capture has no constraints, and the fall of ``scan_en`` before a capture is not timed.
* The tracking outputs' 2 ns minimum outside delay in shift mode is looser than the functional
  bound at the fast corner by about 1.0 ns (see "Port budgets").
* The Liberty views give each port's arcs from its clock pin and leave out the crossing bounds, and
  the model generator drops exceptions with ``-to``, so the chip's own constraints must carry the
  budgets and the crossings, at the frequency it runs.
