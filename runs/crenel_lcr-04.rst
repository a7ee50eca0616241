crenel_lcr-04: regions for the SRAM read registers, not kept
============================================================

The worst setup path of crenel_lcr-03 is an SRAM read: 6.77 ns of access, then 1.1 ns of buffers
and a multiplexer before the read register, which its loads pull away from the SRAM pins. We tried
holding every register that an SRAM's ``A_DOUT`` reaches in a region over its pins: the channel of
each feeder pair (128 registers each) and a 40 um strip over the energy store's pins (32). The run
was commit e6a5191 with those regions added to ``floorplan.tcl``, through ``build/crenel_lcr/exp.sh``
with eight threads.

======================================  =======  ================
figure                                  e6a5191  with the regions
======================================  =======  ================
feeder SRAM read, worst slack (ns)      +0.178   -3.197
APB to core crossing, worst slack (ns)  +1.381   -1.476
global route, tracks over capacity      27       48,946
======================================  =======  ================

The read registers sat in their channels, but the multiplexer ahead of each register and the
logic it feeds did not follow, so the wires around the channels grew instead of shrinking. We did
not check whether the placer also kept other cells out of the regions. We dropped the regions. The region for the 17 tracking registers
stays, since their logic is a single buffer at the pin.
