lcr_tile-01: tile power grid with Metal5 straps
===============================================

The tile grid has Metal1 rails, horizontal Metal5 straps and vertical TopMetal1 straps, the
TopMetal1 straps being the supply pins. Our first grids stopped at the power stage
(``make tile-place``, stage ``3_power``)::

    [WARNING PDN-0178] Remaining channel (7.6800, 18.6800) - (878.8800, 34.2400) on Metal1 for nets: VDD
    [WARNING PDN-0178] Remaining channel (7.6800, 56.4800) - (878.8800, 72.0400) on Metal1 for nets: VDD
    [ERROR PDN-0179] Unable to repair all channels.

Each channel lay around one Metal5 strap. We had taken a strap's offset for its lower edge, but
it places the strap's centre line. Every strap we tried (2.0 um at 18.9 um, 1.6 um at 19.99 um and
at 18.1 um) therefore lay on a rail or within 0.1 um of one, over the Metal5 pads of that rail's via
stacks to TopMetal1. Where the rail was of the other net, its stacks could not be placed, and the
generator found no crossing strap to repair the gap with.

Fix: the offset is 20.79 um, which puts the first strap's centre in the middle of the sixth row
(5.5 rows of 3.78 um), and the straps repeat every ten rows (75.6 um pitch, 36.2 um gap at 1.6 um
width), so every strap lies 1.09 um clear of both rails beside it.

====================================  ==========================  =================
item                                  offset as the lower edge    as the centre
====================================  ==========================  =================
grid generator                        PDN-0179, stopped           done
``check_power_grid`` VDD and VSS      not reached                 all shapes joined
Metal5 straps                         none                        13
setup WNS after placement (ns)        not reached                 +0.968
====================================  ==========================  =================

Not checked here: the static IR drop of this grid, which needs the routed tile and its power.
