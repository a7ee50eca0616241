crenel_lcr-06: top from the clock tree to GDS, and its first sign-off
=====================================================================

We took the placed top of crenel_lcr-05 through the new stages with ``make top-final top-gds
top-picture-final`` (commit 03021ca, eight threads): clock tree, timing repair at both corners,
global route, diodes at the tile pins, detailed route, repair on extracted wires, fill and the GDS
merge. The tiles are their own abstract, timing views and GDS from ``build/lcr_tile``. Sign-off
then ran once with ``--only timing`` on a first pass of these stages, and once whole on the result.

Clock tree
----------

The tree builder balances the tiles' clock pins by the insertion delay in their Liberty view
(0.98 ns at the slow corner, 0.83 ns early), so the pins are clocked about 1 ns before the top's
flops and SRAMs. The 17 tracking port registers are taken off ``core_clk`` before the tree is built
and get their own branch: one ``sg13g2_buf_8`` at the pin and three ``sg13g2_buf_4`` among the
registers. ``apb_clk`` gets a tree of its own (94 sinks).

==============================================  ===============================
figure                                          value
==============================================  ===============================
core_clk clock buffers                          487, at most 8 sinks each
core_clk tree skew (builder, routing reserve)   204 ps + 92 ps
top registers apart, by the timer               434 ps
mean arrival at the top's registers             2.07 ns slow, 0.92 ns fast (sign-off)
early branch, latest arrival, slow              0.338 ns (flow), bound 0.6 ns
early branch, farthest from its mean            0.004 ns, bound 0.3 ns
==============================================  ===============================

The final stage measures the early branch and fails above either bound. With the bound set to
0.3 ns it stopped with ``FLOW FAIL: the early branch misses its bounds``.

First pass
----------

The first pass repaired setup and hold only on estimated wires, before routing. Its own report on
the routed top read -0.41 ns of setup and -0.56 ns of hold, but these came from pin loads alone,
since the timer takes extracted parasitics only from a SPEF file. Sign-off, on extracted wires,
failed three checks::

    fail setup/func/slow_1p08V_125C: -1.8632 ns (at least 0), u_trk_if.valid_in$_DFF_PP0_/Q to
         u_handover.trk_phase_valid$_DFFE_PP0P_/D; 22 of 8553 endpoints miss, by 4.5 ns in all
    fail port_skew/func/slow_1p08V_125C/core_clk: 1.7493 ns (at most 0.5),
         u_handover.trk_phase[3]$_DFFE_PP0P_/CLK at 0.324, mean 2.073; 17 of 35 port registers over
    fail port_buffers: 2 ports meet logic with no buffer or pad between: apb_psel, bist_start

The worst path runs between two registers of the early branch. ``valid_in`` also feeds the queue on
the main tree, 1.75 ns later, so hold repair had put three ``sg13g2_dlygate4sd3_1`` on the shared
stem, and one of them drove 145 fF of wire (1.36 ns). The estimate at global route had given this
path +0.09 ns. The other misses were the output registers ``trk_phase[7:5]`` and the queue bank
behind the input registers.

Fix
---

* After detailed routing the stage repairs setup and hold once more on extracted wires, and routes
  what changed (``repair_routed_timing``, margins 0.2 ns for setup and 0.1 ns for hold). It moved
  the delay cells off the shared stem.
* The final stage reads its own SPEF back before it reports.
* Every input port keeps a buffer under ``dont_touch``, because the repairs had taken out those of
  ``apb_psel`` and ``bist_start``.
* The sign-off configuration lists the 17 tracking registers under ``[[timing.offset]]``, since
  they are clocked 1.75 ns ahead of the mean on purpose.

==============================================  ================  ================
figure                                          first pass        after
==============================================  ================  ================
sign-off setup slack, func, slow (ns)           -1.863            +0.143
endpoints that miss setup                       22                0
sign-off hold slack, func, fast (ns)            +0.018            +0.087
port registers away from the mean               17 over           listed, pass
ports without a buffer                          2                 0
flow's own final report, setup / hold (ns)      -0.412 / -0.563   +0.223 / +0.113
==============================================  ================  ================

The feeder SRAM read into ``u_feeder.read_data`` stays the closest path inside the top. Sign-off
reads +0.152 ns on ``read_data[77]`` at the slow corner, so the tree did not push it negative.

Routing
-------

Global routing with the tile's layer adjustments (0.65 on Metal2, 0.5 on Metal3, 0.15 above) left
1,333 tracks over capacity, all at the mouths of the feeder SRAM pins. With 0.4, 0.3 and 0.1 it
left 3, and the tightest gcell was at 104% of what the router estimates detailed routing can fill.
Detailed routing then ended with no violation. The flow placed 495 diodes beside the tile pins,
and the router added 229 metal bridges and one diode for antennas.

Sign-off
--------

The whole run (``signoff run signoff/crenel_lcr.toml``, 58 minutes, 52 of them in drc) ended
``SIGNOFF FAIL`` with 22 checks passed. Timing, placement, routing, antenna, grid, power, IR drop,
drc and the top's own part of lvs passed:

==============================================  ===================================
figure                                          value
==============================================  ===================================
setup slack, func, slow / typ / fast (ns)       +0.143 / +1.444 / +1.860
hold slack, func, slow / typ / fast (ns)        +0.294 / +0.172 / +0.087
setup slack, shift, slow (ns)                   +9.759
hold slack, shift, fast (ns)                    +0.087
clock slew at typical                           59 ps
port registers from the mean (listed aside)     0.077 ns
router violations, drc markers                  0, 0
antenna (router's check)                        pass
static IR drop                                  0.081% (0.97 mV), at 23.1 mW
die, core (um)                                  3,334.08 x 1,666.98, 3,314.88 x 1,651.86
cells placed, cell area                         23,912, 392,789 um2 (65.3% with macros)
==============================================  ===================================

The IR drop is an estimate, since the tiles draw only what their Liberty states. The strict
antenna deck of the kit (diodes not counted as protection), run by hand on the merged GDS in
21 minutes, found no marker.

What failed:

* ``structure`` (six unread APB inputs) and ``crossings`` (20,601 crossings of the APB handshake,
  the resets and ``bist_start`` with no entry). Both were the configuration's. The interface
  leaves those inputs unread, and the crossings follow the plan's handshake. After the entries
  were added, ``--only crossings,structure`` passed both.
* ``bench`` (test=errors), ``coverage`` and ``mutants``, which wait for the top's testbench, and
  ``gatesim``, where test=errors fails as on the RTL and test=reset_both fails on the synthesized
  netlist as on the final one.
* ``lvs`` on the tile's inside and ``levels``, because no passing run of the tile's own sign-off
  has judged its GDS yet.
* ``record``, since this run was not made with ``--record``.

Not done here: hold repair of the shift mode on extracted wires (sign-off reads the same hold in
both modes), and a flat timing run across the tile boundary.
