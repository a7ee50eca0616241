lcr_tile-01: tile power grid without Metal5 straps
==================================================

We first built the tile grid with Metal1 rails, horizontal Metal5 straps and vertical TopMetal1
straps, the TopMetal1 straps being the supply pins. The grid generator stopped at the power stage
(``make tile-place`` at stage ``3_power``)::

    [WARNING PDN-0178] Remaining channel (7.6800, 18.6800) - (878.8800, 34.2400) on Metal1 for nets: VDD
    [WARNING PDN-0178] Remaining channel (7.6800, 56.4800) - (878.8800, 72.0400) on Metal1 for nets: VDD
    [ERROR PDN-0179] Unable to repair all channels.

Each channel lay around one Metal5 strap, so the rails there had no connection that the generator
accepted. The same failure came with the straps between two rails (1.6 um wide, ten rows apart),
centred on rails of their own net (nine rows apart), 0.8 um wide, listed after the TopMetal1 straps,
extended to the core edge, and with an extra Metal1 to Metal5 connect rule. The generator repairs
channels only with straps that cross the rails, and Metal5 runs parallel to them.

Fix: the tile grid is Metal1 rails and TopMetal1 straps (4.0 um wide, 50.4 um pitch), joined by
via stacks, with the supply pins on TopMetal1. Metal5 is left to signals.

====================================  ===================  =================
item                                  with Metal5 straps   without
====================================  ===================  =================
grid generator                        PDN-0179, stopped    done
``check_power_grid`` VDD and VSS      not reached          all shapes joined
====================================  ===================  =================

Not checked: the static IR drop of this grid, which needs the routed tile and its power, and the
request for Metal5 straps in the tile, which this run leaves unmet.
