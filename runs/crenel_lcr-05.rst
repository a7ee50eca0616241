crenel_lcr-05: top from a clean build, and denser TopMetal1 straps
==================================================================

We ran the top in an empty build folder with the stand-in tile, as a checkout without the tile's
flow would (``make BUILD=/tmp/lp/cleanbuild TILE_VIEW=stand-in top-place``, commit 75211a3, eight
threads). The stand-in then comes from the port table of doc/interface.rst at the planned four-lane
size, 880.32 x 438.48 um.

The floorplan stopped::

    [ERROR MPL-0034] Cannot place u_feeder.g_sram\[6\].u_sram.u_macro at (1880.64, -18.9) (2665.12, 172.44), outside of the core

A pair with 90 um between its SRAMs is 472.68 um high and no longer fits under the spine beside a
tile of 438.48 um. The lower row of tiles now rises as far as the south pair needs, which leaves the
five-lane floorplan as it was (its tiles are 491.40 um high).

With that, the clean build placed, but its static drop on VSS was 0.97%, against the 1% target. The
worst cells sat at the start of a Metal1 rail beside the south-east corner of tile 3, 70 um from the
first TopMetal1 strap of their net: the strap beside them stops where the tile begins. The core grid
now has TopMetal1 straps of 2.2 um every 25.2 um (50.4 um pitch per net) in place of 4.0 um every
37.8 um, so a rail end is at most about 50 um from a strap and its via stacks take no more of Metal2
to Metal5.

==============================================  ==================  ==================
figure                                          4.0 um at 75.6 um   2.2 um at 50.4 um
==============================================  ==================  ==================
clean build (stand-in), drop VDD / VSS          0.45% / 0.97%       0.24% / 0.39%
tile views (``make top-place``), VDD / VSS      0.39% / 0.47%       0.16% / 0.33%
tile views, setup WNS after placement (ns)      +0.178              +0.014
tile views, global route tracks over capacity   27                  217
==============================================  ==================  ==================

The grid enters global placement through the router's view of its via stacks, so the placement
moved too. The worst setup path is still an SRAM read into ``u_feeder.read_data``, whose register
the placer puts up to 1 mm from its SRAM (bit 44 of SRAM 0 sits in pair 1's channel), so its margin
follows the placement from run to run. It stays above the aim of -0.43 ns after placement. The drop
is the grid's own analysis with default activity and without the tiles' current, as in
crenel_lcr-03.
