crenel_lcr-08: the first layouts of the gated top
=================================================

The 2.0 top has 46 clock gates over 2,953 of its 3,193 flops, and its tiles are the gated tiles of
lcr_tile-06. Three layouts of both levels from the RTL, each followed by sign-off at both levels,
found what is listed below. All three met timing in the flow.

First layout (tile trial 3, commit 7057699)
-------------------------------------------

* The tile's netlist is 9% smaller than 1.1's, so at 52% its die shrank from 983.5 x 491.4 um to
  937.9 x 468.7 um and the top's from 3,334.1 x 1,667.0 to 3,273.6 x 1,636.7 um. At 1.1's die the
  tile would sit at 47%, and the outline check holds it to 48 to 56%. The top's floorplan follows
  the tile's size, so its blocks kept their arrangement.
* ``routing`` failed with 8 shorts, VDD to the tiles' obstructions on TopMetal2::

      fail shorts: 8 shorts: VDD to the obstruction of u_tile0 on TopMetal2 at 93.480 82.560 um, ...

  The tile's TopMetal2 fill and its hand-off abstract leave bands for the top's straps that were
  worked out for the 1.1 rows (4.88 to 21.56 um every 50 um in the tile's frame). The 2.0 rows
  stand at 37.80 um and, mirrored, at 650.16 um, which puts the straps at 31.32 to 49.76 um. The
  bands moved (commit cbe5811), and the fill now cuts rows of at most 10 um below the first band
  too, where the new rows leave 28 um (commit 0b54206).
* ``gatesim`` failed 12 of 24 items at the top, on the tile's RTL, with the far select gate's
  assertion from all three random starts. The tile's new gates now open during reset (design review
  row 23, commit f315f85).
* ``mutants`` caught 25 of 30 at the top, one under the bar. Four of the five survivors sit on the
  tiles' far write terms and a far select bit, which only a verification candidate on that lane and
  entry reaches. ``tb/pending`` lists the miss, and the bench notes give the reasons.
* The reset tree built nothing at the top. Global placement had already split the reset net into
  nets of at most eight pins, so the stage found no net to build, and the chain of 27 buffers from
  the synchronizer to ``u_tile0/core_rst_n`` (4.8 ns) stayed (design review row 24). The top now
  builds its trees on the seed placement and fails when it finds none (commit 3ee6dae).
* Power over the span: 18.68 mW, with each tile at its run's 3.537 mW.

Second layout (tile trial 4, commit 0b54206)
--------------------------------------------

Every check passed at the tile but the record of 1.1's figures, and at the top all but ``slack``,
``levels`` and ``record`` (and the listed mutants). DRC and LVS passed at both levels, and the top's
Activ density came to 35.24% after fill. ``slack`` failed on the tile model's period::

    fail min_period/func/slow_1p08V_125C: -0.00442 ns (at least 0), u_tile0/core_clk; 4 of 4 endpoints miss

The tile's model gave a minimum period of 8.699 ns, though sign-off timed the tile's worst path
at +0.319 ns. The views were written with the kit's cell Liberty, which the layout repairs against
and which is about 2% slower than the platform's that sign-off times with. With the platform's
Liberty the same session gives a minimum period of 8.45 ns. The views now take the platform's
Liberty (commit 8e84fab). ``levels`` failed only because the tile's own run failed its record.

The top's worst setup path in this layout was +0.170 ns at the slow corner, and power over the span
18.80 mW.

Third layout (commit 801d999)
-----------------------------

The top's detail placement stage stopped on a missing congestion report: the router writes it only
where an edge is over capacity, and this placement left none. The stage now removes the old report
before it routes and takes a missing one as none (commit 801d999).

With that, both levels passed every sign-off check of this build that ran (the top's DRC was cut
short to keep one sign-off at a time), and the tile's layout and the top's came out byte for byte
the same in a clean checkout (first attempt of signoff-05). The own checks then failed twice, both
from one strap::

    build/crenel_lcr/final.gds: 2136 TopMetal2 shapes, 33 wider than 5 um
      space 4.560 um over 1961.50 um at (9.600, 23.000) to (1971.100, 27.560)
    TM2 SPACING FAIL: 1 places closer than 5 um beside a line wider than 5 um over more than 50 um

    FAIL GDS metal where the LEF leaves the layers open: 198 shapes, first TopMetal2 at (2621.10, 12.00)

The lower tiles now stand 30.24 um above the core's edge, because the south feeder pair must fit under
the spine beside tile 1. The TopMetal1 straps in that strip end at the tiles, and the first VSS
strap crosses it but no VDD strap does, so the grid builder added a VDD strap of its own
(``PDN-0263``, 13.0 to 23.0 um, from x = 9.6 to 1,971.1 um), 4.56 um from the VSS strap. The top's
abstract opens a band beside every strap across the whole width, where the fill east of that strap's
end had put TopMetal2. The grid stage now runs one VDD strap of its own across the strip, 12.06 to
22.06 um over the whole width, 5.5 um clear of the VSS strap, whenever the strip is 25 um or more
(commit 206800b). The grid builder then adds none.

The top's power over the span in this layout was 18.53 mW with each tile at 3.625 mW.
