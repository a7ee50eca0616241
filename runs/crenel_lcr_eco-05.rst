crenel_lcr_eco-05: the flow-test ECO in metal alone on the rebuilt 3.1 top, with its mask stop, views and own checks
====================================================================================================================

The metal-only ECO flow ran with the flow-test patch (``tests/eco/flow_test.patch``, STATUS bit 9
CLAMPED, which no release takes) on the routed top of run signoff-12, the 3.1 top rebuilt from a
clean checkout on the replacement machine. It is not released. It was run to see that
crenel_lcr_eco-04 reproduces there, and to run what eco-04 left out: the ECO database's hand-off
views and the top's own checks on it. It also shows the flow's new stop on the masks that a change
may touch (design review row 53).

How it was run
--------------

All ECO layout stages ran on four threads, as in eco-04.

#. In signoff-12's checkout (commit c05e45a) and build, after that build's layouts: ``make
   eco-metal-final eco-metal-gds eco-metal-signoff-config ECO_PATCH=tests/eco/flow_test.patch``,
   with the base layout's files held as they were (``make -o``), in 7 min 19 s.
#. Sign-off of both configurations that the flow wrote, one after the other, after signoff-12 had
   ended, each reading signoff-12's tile run of its own frequency.
#. In a checkout of commit c8ede0f, on a copy of signoff-12's base layouts with signoff-12's sign-off
   runs: ``make eco-metal-final`` with the default masks, which stopped (below), then ``make
   eco-metal-final eco-metal-gds eco-metal-signoff-config eco-metal-views ECO_MASKS=Metal1-Metal5``
   and ``make -k eco-metal-checks ECO_MASKS=Metal1-Metal5``. The first of these ran on an earlier
   state of the views' rules (commit 59adb08), whose recursive make rebuilt the copied base layouts
   under another thread count; it was stopped, the copy was made again, and the rules were changed
   so that no recursive make runs (commit c8ede0f). Nothing of that attempt is in the figures.

Same as crenel_lcr_eco-04
-------------------------

The changed logic (1 changed endpoint, 1 new register, 12 gates between 28 cuts), the mapping (27
cells: 11 ``nand2``, 5 ``nor2``, 3 ``inv``, 6 ``a21oi``, 2 ``o21ai``, and the flop), the choice
(28 spares, farthest pin at most 552.8 um, median 364.3 um), the route (40 nets routed anew, 27
extended, 5 freed beside 3 violations, then none), the two spare diodes, no cell changed, 68 nets
rerouted, and the GDS comparison (156,518 placements equal; 62, 70, 198, 196, 132, 82, 41, 2 and 1
drawn shapes changed on Metal1 to Metal5 and Via1 to Via4) are eco-04's figure for figure. The
ECO's final DEF, netlist, database, parasitics and GDS from step 3 have the same SHA-256 as those
from step 1, with the new rules and the old.

The mask stop
-------------

With ``ECO_MASKS`` at its default, the routing layers Metal1 to Metal4 and the cuts between them::

    layers changed Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5
    ECO FAIL: the ECO changes Via4 Metal5, outside the masks Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4
    make: *** [flow/crenel_lcr_eco_metal.mk:125: build/crenel_lcr_eco_metal/layers.txt] Error 1

No ``layers.txt``, GDS or sign-off configuration was written. The two nets that took the change
onto Metal5 are ``_07302_`` and ``u_apb_if.held_strb[1]``, nets of the start that gain a spare's
input and already run on Metal5, where the router joined the branch. Given ``ECO_MASKS=Metal1-Metal5``
(nine masks) the flow went on to the same GDS as step 1.

Two tries at keeping the branch off Metal5
------------------------------------------

Both ran the ECO's layout stages on another copy of signoff-12's base, with the default masks, and
changed the edit stage's script in that copy only; neither change is in the flow.

* The detailed router limited to the ECO's top routing layer (``-top_routing_layer Metal4`` in
  place of Metal5). The router then routed ``_07302_``, ``u_apb_if.held_strb[0]`` and
  ``u_apb_if.held_strb[1]`` anew on Metal1 to Metal4 and took their Metal5 wires and Via4 cuts
  away, so Metal5 and Via4 still changed, and the stop failed as above.
* Those three nets' wires fixed for the router, with the router on Metal1 to Metal5. The router then
  left each new pin unconnected: three ``Open`` violations that no pass cleared, and the flow
  stopped (``the router leaves 3 violations``).

A net whose wire already runs on Metal5 thus either keeps its wire and may take its branch there, or
is routed anew and loses it; the layout tool gives no way to add a branch below a layer while
keeping the wire above it. The spare choice already prefers, among the nets that carry a cut's
value, one without wire above the ECO's layers; these three had no such twin. A change that meets
such a net orders Metal5 and Via4.

Sign-off
--------

Step 2, from signoff-12's checkout (no locked files beside it, so ``lock`` did not apply, and the
rows of eco-04 in ``runs/signoff.csv`` were compared by ``record``)::

    SIGNOFF PASS crenel_lcr_eco_metal: 31 passed; not applicable: lock, rebuilt, faults
    figures: ... power_mw=20.45 period_ns=8.695 setup_slack_ns=0.75041 hold_slack_ns=0.12247 timed_endpoints=19300 ...
    SIGNOFF PASS crenel_lcr_eco_metal_125: 31 passed; not applicable: lock, rebuilt, faults
    figures: ... power_mw=21.309 period_ns=8 setup_slack_ns=0.055413 hold_slack_ns=0.12247 timed_endpoints=19300 ...

The figures are eco-04's: setup +0.750 ns at 8.695 ns and +0.055 ns at 8.000 ns, hold +0.122 ns,
power over the span 20.450 mW at 115 MHz and 21.309 mW at 125 MHz. The two runs took 17 min 42 s
and 15 min 38 s.

Views and own checks
--------------------

``make eco-metal-views`` wrote the top's views from the ECO database in 8 s: the LEF, Liberty at
three corners, SPEF, SDC of both modes, the netlists, the scan description, and the spare map in
two files::

    crenel_lcr: 602 spare cells in 22 clusters, and 30 taken by a change

The map of free spares keeps the release's columns; ``crenel_lcr_spares_used.csv`` lists the 28
spares and two diodes that the change took, with the net on each pin (for example
``spare_regs_sdfrbpq_0`` with ``D=flow_test_n25``, ``Q=scan_chain25_15`` and its chain place).
Both files name the ECO's final DEF and its SHA-256.

``make -k eco-metal-checks`` ran every own check of the top on the ECO, in 25 s, and all passed:

* four-state after reset on the patched RTL (``BENCH PASS``);
* scan shift through all 29 chains (10,082 flops, 794 cycles), the new flop on chain 25 like the
  spare it replaced;
* TopMetal2 spacing on the ECO's GDS (no place closer than 5 um);
* the IR split, on the ECO's sign-off run and signoff-12's tile run;
* the outline, 12 of 12;
* the views, 27 checks, and the scan description;
* the spare map against the final DEF and the scan description: ``SPARE CHECK PASS: 602 spares and
  30 used``;
* flat timing across the tile boundary on the ECO's sign-off parasitics, at both periods, in both
  modes and at three corners.

=======================================  ===================  ===================
flat timing (slow setup, fast hold)      3.1 top, signoff-12  ECO
=======================================  ===================  ===================
setup at 8.695 ns                        +0.750 ns            +0.741 ns
setup at 8.000 ns                        +0.055 ns            +0.046 ns
across the boundary, 8.695 / 8.000 ns    +2.907 / +2.212 ns   +2.907 / +2.212 ns
hold                                     +0.122 ns            +0.122 ns
=======================================  ===================  ===================

The ECO loses 9 ps of flat setup, as it lost 10 ps at sign-off, on the feeder read of SRAM 4 beside
the new wires (record crenel_lcr_eco-04).

Strict antenna deck
-------------------

The kit's antenna deck with diodes not counted as protection (the stricter copy that "signoff help
closing" gives), run by hand with KLayout on one thread on the ECO's final GDS, tiles included,
after the steps above, took 7 min 9 s and wrote a report with all 31 rule categories and no marker.

Not run or not checked
----------------------

* The ECO still changes nine masks; the stop makes a change name them, it does not take the branch
  off Metal5.
* The ECO layout ran on four threads, the base on eight; a run at another thread count is another
  layout.
