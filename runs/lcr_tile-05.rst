lcr_tile-05: placement density and the register-file loop
=========================================================

The routed tile's picture (lcr_tile-03) showed the cells gathered in the middle of the core, with
sparse rows along the left, right and lower edges. The floorplan does not cause this. Both the
seed placement and the timing-driven global placement ran with a target density of 0.60, while the
placed scan netlist fills 51.6% of the core, so the placer packed the cells to 60% and left the
remainder of the core nearly empty.

The worst setup path of the tile is the register-file loop, from a lane's ``select`` register
through a fanout tree and the adder to ``u_regfile.g_entry[7].value[13]``. Its fanout buffers
spread across the packed middle, and repair had little room next to them. We ran the tile once with
a target of 0.53, just above the placed utilization, in a scratch clone at eight threads, and
compared it with the build of lcr_tile-03 at the same thread count. No other setting changed.

==============================================  ==============  ==============
figure                                          density 0.60    density 0.53
==============================================  ==============  ==============
setup WNS after global route (flow)             +0.614 ns       +0.786 ns
setup WNS after routing, extracted (flow)       +0.403 ns       +0.582 ns
hold WNS after routing, extracted (flow)        +0.103 ns       +0.094 ns
sign-off setup, func, slow (``--only slack``)   +0.290 ns       +0.413 ns
sign-off hold (``--only slack``)                +0.111 ns       +0.110 ns
cell area after routing                         261,250 um2     262,224 um2
cells in the final netlist                      17,798          17,886
==============================================  ==============  ==============

Spreading helped the loop by 0.18 ns in the flow and 0.12 ns at sign-off, for 0.4% more cell area,
so both placement stages now use 0.53 (commit 7198f06). The sign-off figures of the new build come
from ``signoff run signoff/lcr_tile.toml --only slack,clocks,electrical,sdc`` on a clean clone of
that commit, where all four checks passed. The whole sign-off of this layout is part of the
clean-checkout run (signoff-02).

The flow's figures read lower than sign-off's, because the flow times with the kit's standard-cell
Liberty (revision 0.1.4) and sign-off with the flow platform's copy (revision 0.1.3), which is about
2% faster on this path. The same difference made the flat timing check read this loop 0.225 ns
worse than the tile's own sign-off in signoff-01. Timed alone with the kit's Liberty, the tile gives
the same +0.065 ns on that path as the flat check did, so the top's tree played no part in it. The
flat check now reads the same Liberty files as sign-off (commit 33f34ed).
