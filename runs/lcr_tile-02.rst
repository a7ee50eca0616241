lcr_tile-02: tile setup timing after placement
==============================================

Run at commit a162cdc with ``make tile-place`` (eight threads), five lanes, at the slow corner
(1.08 V, 125 C) with ideal clocks and placement parasitics. The constraints are the functional
ones: 5% derates early and late, 0.261 ns setup uncertainty, ports at 4.35 ns. Every flop is its
scan twin (1,747 flops in five chains of at most 350) and the 64 register-file clock gates are in.

Synthesis gave 14,985 cells (1,747 registers, 64 clock gates), 208,510 um2, and by its own
estimate of the layout met the clock with 0.04 ns to spare. The floorplan counts each flop at its
scan twin's area, 234,072 um2 in all, and sizes the core to 952.80 x 476.28 um (51.6%).

Before
------

The first flow ran repair_design alone between global and detailed placement. We ran the same
commit with the ``repair_timing`` line taken out of ``flow/lcr_tile/repair.tcl``. The tile missed by
3.64 ns. The worst 899 endpoints were all register-file bits, on the lane's update loop: select
register of a lane, the register file's AND-OR read tree, the 16-bit add and the write select of
the entry::

    g_lane[4].u_lane.select[5]/Q   0.141 pF  0.80 ns
    _19203_ (sg13g2_nand4_1)       0.067 pF  slew 1.22 ns  1.12 ns
    _19232_ (sg13g2_nor4_1)        0.062 pF  slew 1.68 ns  1.73 ns
    ... add carry chain to 8.04 ns
    _20297_ (sg13g2_inv_1)         0.104 pF  0.97 ns       (write select fan-out)
    u_regfile.g_entry[26].value[10]/D arrival 11.67, required 8.03, slack -3.64

Two stages of the read tree drive long wires with minimum-size NAND4 and NOR4 cells, at slews
under the Liberty limit of 2.5 ns, so repair_design leaves them. The select register itself drives
0.141 pF. The logic between registers is as planned; the time is lost in wires and sizes.

Fix
---

The repair stage now also runs ``repair_timing -setup -skip_pin_swap`` after repair_design. It
sizes the read-tree gates up, splits the select and write-select fan-outs and removes 2,851 of the
buffers that repair_design had put in.

After
-----

The worst path is the same loop: ``g_lane[2].u_lane.select[35]`` to
``u_regfile.g_entry[5].value[14]``, 7.27 ns arrival against 8.07 ns required. No endpoint misses.

============================  ==============  ==============
figure                        before          after
============================  ==============  ==============
setup WNS (ns)                -3.642          +0.968
setup TNS (ns)                -1391.5         0.000
cells after placement         17,914          17,238
cell area (um2)               260,800         254,912
utilization of the core       57%             56%
============================  ==============  ==============

The aim after placement was a WNS no worse than -0.43 ns, so it is met with ideal clocks. Not yet
seen: the clock tree (64 gated branches), hold, routing and extracted parasitics, all of which
come later and will take part of the 0.97 ns.

The picture of the placed tile is ``build/lcr_tile/8_detail_place.png`` (``make tile-picture``).
