crenel_lcr-01: top grid on a black-box netlist
==============================================

Before the top RTL existed we brought up the floorplan, pins and grid on a scratch netlist with the
top's ports from doc/interface.rst, four black-box tiles (a stand-in LEF made by
``flow/crenel_lcr/tile_stand_in.py``), the nine SRAMs and about 2,300 flops between them. The stage
scripts were those of commit 7de7a7a, run one by one with eight threads.

The first grid stopped at ``pdngen``::

    [WARNING PDN-0232] The grid "sram - u_feeder.g_bank\[0\].u_sram.u_ram" (Instance) does not contain any shapes or vias.
    ...
    [ERROR PDN-0233] Failed to generate full power grid.

Every SRAM grid was empty. The floorplan had already put a Metal5 routing obstruction over each
SRAM, so that no top signal crosses one, and the grid generator leaves out any strap under an
obstruction, even one made with ``-except_pg``. With the obstructions removed the same grid was
built and both nets were joined.

Fix: the obstructions are made in the grid stage, after ``pdngen``.

================================================  =================  =================
item                                              obstruction first  grid first
================================================  =================  =================
SRAM grids                                        empty, PDN-0233    built
Metal5 straps over the SRAMs (4 um, 24 um pitch)  0                  138
Metal4 to Metal5 vias on the SRAM supply columns  0                  8,808
TopMetal1 to TopMetal2 vias on the tile pins      not reached        270
``check_power_grid`` VDD and VSS                  not reached        all shapes joined
================================================  =================  =================

The TopMetal2 straps are 10 um wide at a 100 um pitch, so straps of the two nets stand 40 um apart
and the 5 um rule for lines wider than 5 um holds with room. The static drop on that scratch
design, with the tool's default activity and no tile power, was 0.20% on VDD and 0.25% on VSS.
That figure only showed that the analysis runs. The figures of the real top are in crenel_lcr-03.
