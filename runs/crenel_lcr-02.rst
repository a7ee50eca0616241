crenel_lcr-02: routing room of the top floorplan
================================================

The first placement of the top RTL met setup, but global routing after detailed placement
found far more wire than the floorplan had room for. We compared four floorplans on one netlist:
the top synthesized from the RTL of 13:50, the tile's own abstract and slow Liberty view, and the
later stages of commit 0037a2b. Only ``floorplan.tcl`` and ``grid.tcl`` came from the commit
named in each row. Each ran with ``build/crenel_lcr/exp2.sh`` (a scratch driver of the same stage
scripts, four threads). Congestion is the global router's after detailed placement, with
adjustments of 0.30 on Metal2, 0.20 on Metal3 and 0.10 above, clock nets left out, counted from
its congestion report (gcell edges over capacity and their excess in tracks).

====  ========  ==============================================  ================  =========  =============  ==========
run   commit    floorplan                                       die (um)          WNS (ns)   edges over     tracks over
====  ========  ==============================================  ================  =========  =============  ==========
A     7de7a7a   as planned: 60 um pair channels, 100 um spine,  3107.5 x 1595.2   +0.121     14,283         33,580
                all gaps beside tiles 40 um, Metal5 alone
                closed over the SRAMs
B     64c5630   90 um pair channels, 140 um spine, pair 0 over  3107.5 x 1667.0   +0.333     656            897
                tile 2's west end, no rows between tiles 2
                and 3, 120 um from the tiles to the east strip
C     4fed2ab   every gap beside a tile 40 um and without       3258.7 x 1629.2   +0.197     591            916
                rows, pair 2 above tile 3, energy store at the
                spine's east end, 75 um channels, 120 um spine
D     0037a2b   C with 90 um pair channels and a 140 um spine   3334.1 x 1667.0   +0.234     19             33
====  ========  ==============================================  ================  =========  =============  ==========

What filled up, in the order we found it:

* Over the SRAMs. In run A, 11,296 of the crowded edges lay on gcells with no capacity at all,
  most of them over the SRAMs of the east strip. The SRAMs' own obstructions leave gaps on Metal2
  and Metal4 between their supply columns, and the router counted them as room. The grid stage
  now closes Metal2 to Metal5 over every SRAM but for a 3 um strip along its pin edge.
* The pair channels and the spine. Each pair channel carries the read registers and the SRAM
  input buses that all eight SRAMs share (write data twice over, byte mask, address, BIST), along
  the channel, and the spine carries 256 code bits, the dumps and the candidates. At 60 and 100 um
  both overflowed horizontally. 90 and 140 um cleared them. At 75 and 120 um (run C) the 916 tracks
  over lay in pair 1's channel and at the spine's east end.
* The channel between tiles 2 and 3. The code bits of pairs 0 and 1 (128 wires) all took it, against
  about 120 tracks: in a trial between runs A and B, a cut across its middle met 137 nets, 45 of
  them ``u_bcast.spine_code`` and most of the rest buffered copies of it. Pair 0 now stands over
  tile 2's west end, so its bits come down the west margin, and the channels beside the tiles
  have no rows, so no grid via stacks and no cells take their tracks.
* The gap between tile 3 and pair 2. With pair 2 beside tile 3, the SRAM buses, dumps and
  candidates between the north-east and the spine crowd a 40 um gap. Run B widened it to 120 um,
  but a gap beside a tile may be 40 um at most, and ``scripts/check_outline.py`` failed it. Run D
  puts pair 2 above tile 3's top and 120 um further east, so this traffic crosses open floor.
  The energy store then ends the spine in the east strip, because in the rows of tiles it faces a
  tile across open floor, which the same check fails as a channel.

The die follows the stack of blocks at 2:1, so run D costs 0.4 mm2 over run A. The plan's 60 um
channels, 100 um spine and north-east energy store are replaced by D's figures and positions.

Not checked: detailed routing, and congestion after the clock tree. The router's adjustments are
estimates, and the channels beside the tiles are the first place to look when detailed routing
runs.
