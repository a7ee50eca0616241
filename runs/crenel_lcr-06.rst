crenel_lcr-06: top from the clock tree to GDS, and its sign-off
===============================================================

We took the placed top through the new stages with ``make top-final top-gds top-picture-final``
(eight threads): clock tree, timing repair at both corners, global route, diodes at the tile pins,
detailed route, repair on extracted wires, fill and the GDS merge. The tiles are their own abstract,
timing views and GDS from ``build/lcr_tile``. Four builds decided something:

* a first pass at commit c31da63, with the routing stages before their commit, judged by sign-off
  with ``--only timing``,
* the fixed flow at commit 03021ca, judged by a whole sign-off run,
* the same flow rebuilt from synthesis on the RTL of commit e32fe8d, with the slew fix of commit
  8367bdb, judged by a whole run with ``--record``,
* the final build at commit c1aee32, from the RTL of commit feb9f49, with the Metal4 strips along
  the tile pin rows. The figures below are from this build unless a table says otherwise.

Clock tree
----------

The tree builder balances the tiles' clock pins by the insertion delay in their Liberty view
(0.98 ns at the slow corner, 0.83 ns early), so the pins are clocked about 1 ns before the top's
flops and SRAMs. The 17 tracking port registers are taken off ``core_clk`` before the tree is built
and get their own branch: one ``sg13g2_buf_8`` at the pin and three ``sg13g2_buf_4`` among the
registers. ``apb_clk`` gets a tree of its own (94 sinks, 34 buffers).

==============================================  ===============================
figure                                          value
==============================================  ===============================
core_clk clock buffers                          509, at most 8 sinks each
core_clk tree skew (builder, routing reserve)   265 ps + 99 ps
top registers apart, by the timer               473 ps
hold buffers at the tree                        244
early branch, latest arrival, slow              0.414 ns (flow), bound 0.6 ns
early branch, farthest from its mean            0.004 ns, bound 0.3 ns
==============================================  ===============================

The final stage measures the early branch on its own extraction and fails above either bound.
With the bound set to 0.3 ns it stopped with ``FLOW FAIL: the early branch misses its bounds``.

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
  they are clocked about 1.5 ns ahead of the mean on purpose.

The rebuild on the new RTL then failed ``electrical`` on three pins of one net::

    fail slew/func/slow_1p08V_125C: 3 pins over; worst _24202_/A2 4.535 ns (at most 2.507)

The net comes from ``scan_mode`` and selects the reset bypass. Case analysis holds it constant in
both modes, so no repair had looked at it. The global route stage now runs ``repair_design`` once
with the scan controls free (208 buffers in 190 nets), and the check passed.

==============================================  ================  ================
figure                                          first pass        final build
==============================================  ================  ================
sign-off setup slack, func, slow (ns)           -1.863            +0.100
endpoints that miss setup                       22                0
sign-off hold slack, func, fast (ns)            +0.018            +0.104
port registers away from the mean               17 over           listed, pass
ports without a buffer                          2                 0
pins over the slew limit                        0                 0 (3 before the fix)
flow's own final report, setup / hold (ns)      -0.412 / -0.563   +0.225 / +0.101
==============================================  ================  ================

The feeder SRAM read into ``u_feeder.read_data`` stays among the closest paths. Sign-off reads
+0.178 ns on ``read_data[144]`` at the slow corner, so the tree did not push it negative. The worst
path, +0.100 ns, ends at the core reset synchronizer ``u_core_reset.stage2``.

Routing
-------

Global routing with the tile's layer adjustments (0.65 on Metal2, 0.5 on Metal3, 0.15 above) left
1,333 tracks over capacity in the first pass, all at the mouths of the feeder SRAM pins. With 0.4,
0.3 and 0.1 it left 3. The rebuild on the RTL of e32fe8d placed differently and left 731 tracks over
the adjusted capacity, all with free tracks below it, most of them in the rowless channel between
tile 1 and pair 3 (the tightest gcell at 132% of what the router expects detailed routing to fill).
A region adjustment that gave those channels their whole Metal2 and Metal3 did not lower the
figure, and was not kept. Detailed routing ran on that overflow and ended with no violation. The
final build leaves 2 tracks over, and routes with no violation too. The flow placed 496 diodes
beside the tile pins, and the router added 7 diodes and 272 metal bridges for antennas.

The whole run of the build at e32fe8d then failed ``drc`` on four markers, one beside the same pin
of each tile::

    fail rule/M4.b: 4 of '5.17. M4.b: Min. Metal4 space or notch: 0.21 μm.' at (475.04, 513.47)
         in crenel_lcr, (475.04, 658.33) in crenel_lcr, (1498.40, 513.47) in crenel_lcr and 1 more

The tile's abstract closes Metal4 only up to 0.8 um from its pin edge, and the tile's Via4 pad under
that pin reaches 0.1 um into the open strip. The top's wire ran down the strip beside the pin and
turned onto it, leaving a notch of 0.175 um against the pad. The global route stage now closes
Metal4 in the strip (504 pieces) but for each pin and 0.21 um around it.

Sign-off
--------

The first whole run, on the build of 03021ca, ended ``SIGNOFF FAIL``. Its layout checks passed,
and it failed ``structure`` (six unread APB inputs) and ``crossings`` (20,601 crossings of the APB
handshake, the resets and ``bist_start`` with no entry). Both were the configuration's: the
interface leaves those inputs unread, and the crossings follow the plan's handshake. The entries
were added, and ``--only crossings,structure`` passed both. Its other failures waited on the top's
testbench and on the tile's own sign-off.

The second whole run, on the build of e32fe8d, failed only ``drc`` (the M4.b markers above) and
``levels`` (the tile's run predated the RTL). A third, on the final build, was stopped a few seconds
after its start because the tile's whole run was going. A fourth ended without a verdict when
``make signoff`` started its own run of the top in the same output folder, after the tile's. That
run, on the same final build, ended ``SIGNOFF OPEN``, with every check passed but ``mutants``:

==============================================  ===================================
figure                                          value
==============================================  ===================================
setup slack, func, slow / typ / fast (ns)       +0.100 / +1.472 / +1.904
hold slack, func, slow / typ / fast (ns)        +0.259 / +0.159 / +0.104
setup slack, shift, slow (ns)                   +10.589
hold slack, shift, fast (ns)                    +0.104
mean core_clk arrival, slow / fast (ns)         1.816 / 0.782
port registers from the mean (listed aside)     0.103 ns
router violations, drc markers                  0, 0
antenna (router's check), lvs, levels           pass
static IR drop                                  0.048% (0.57 mV), at 47.6 mW
die, core (um)                                  3,334.08 x 1,666.98, 3,314.88 x 1,651.86
cells placed, cell area                         23,270, 383,125 um2 (65.1% with macros)
all levels                                      71,575 cells
workload                                        3,080 kchips/s, queue peak 28
==============================================  ===================================

The IR drop is an estimate, since each tile draws the 6.26 mW of its own run as one figure. The
mutant score, 25 of 30 (83.3%, at least 85%), is the testbench's and stands in the pending list.

The strict antenna deck of the kit (diodes not counted as protection), run by hand on the merged GDS
of the first whole run in 21 minutes, found no marker. It was not run again on the final build.

Not done here: hold repair of the shift mode on extracted wires (sign-off reads the same hold in
both modes).
