Crenel-LCR release 1.0
======================

Crenel-LCR, the long-code handover resolver, is hardened on IHP SG13G2 for a 115 MHz
``core_clk`` as one hard block, ``crenel_lcr``, with four correlator tiles ``lcr_tile`` inside.
Release 1.0 is tagged ``release-1.0`` in this repository. Its RTL is that of commit feb9f49, and
its sources and flow are those of commit a5aed11, which was built and signed off. The commits after
it change only documents, pictures and run records.

Contents
--------

* RTL (``rtl/``), testbench (``tb/``), reference model (``model/``) and the specification
  documents (``doc/plan.rst``, ``doc/interface.rst``).
* Constraints for the functional and the shift mode at both levels (``constraints/``) and the flow
  that builds both levels from the RTL (``Makefile``, ``flow/``, ``tools/``).
* The sign-off configuration of both levels (``signoff/``), with the specification's limits.
* The integration notes (``doc/integration.rst``).

The views are built, not kept. ``make views`` writes them under ``build/``: for each level the GDS
with fill, the LEF abstract, Liberty for the slow, typical and fast corners, the netlist with and
without supply pins, SPEF for each corner, the SDC of each mode and the scan chains in STIL.
"Crenel-LCR integration notes", section "What we hand over", lists the files.

Figures
-------

All from run signoff-03, a ``make signoff`` from a clean checkout of commit a5aed11. Its recorded
figures equal those of the earlier candidate run signoff-02.

=====================================  ===========================  ===========================
figure                                 ``lcr_tile``                 ``crenel_lcr``
=====================================  ===========================  ===========================
sign-off verdict                       SIGNOFF PASS                 SIGNOFF PASS
release verdict                        SIGNOFF PASS                 SIGNOFF PASS
setup slack, 115 MHz, slow corner      +0.413 ns                    +0.113 ns
hold slack, fast corner                +0.110 ns                    +0.088 ns
static drop, worst rail                0.021%                       0.060%
power on the workload, typical         6.18 mW                      45.96 mW
die                                    983.52 x 491.40 um           3,334.08 x 1,666.98 um
cells placed                           17,886                       23,755 (four tiles apart)
throughput, workload run               3,080 kchips/s               3,080 kchips/s
mutants caught                         27 of 30, 16 of 20 control   29 of 30, 18 of 20 control
=====================================  ===========================  ===========================

The whole design holds 71,653 cells by the sign-off's count over both levels.

How the release was checked
---------------------------

* ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone with an empty build folder built both
  levels from the RTL to filled GDS and views, ran the sign-off command on the tile and then on the
  top, and ran the own checks, all of which passed; it ended with exit status 0 in 36 minutes
  (record signoff-03). That clone has no locked limits beside it, so its runs report the lock check
  as not applicable.
* ``signoff run signoff/lcr_tile.toml --release`` and ``signoff run signoff/crenel_lcr.toml
  --release`` then ran on that same build from a second checkout of commit a5aed11 that has the
  locked limits beside it, each with an output folder of its own. Both passed::

      SIGNOFF PASS lcr_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
      SIGNOFF PASS crenel_lcr: 31 passed; not applicable: frozen, rebuilt, faults

  At a release the kit's extra DRC rules are left out at both levels, which hold over 10,000 cells.
  The plain runs of signoff-03 ran them and passed.
* CI (``.ci/run``) passed in a fresh clone with an empty home folder and the locked limits beside
  it: 14 steps passed and none failed, in 6 min 32 s, at commit a5aed11.

Known limitations
-----------------

* The top's Activ density is 35.6% against the kit's 35% minimum, so the chip must meet the
  whole-die Activ minimum with its own fill.
* A core reset right after a finished table write can end that write with ``apb_pslverr``
  although the word is kept. This is reasoning only, and the interface allows either outcome.
* The top's static drop counts each tile's power as one figure, and no dynamic drop was analysed.
* At-speed capture in scan mode has no constraints, and the Liberty views carry neither the port
  budgets nor the crossing bounds.
* One mutant of the top's draw survives (a term of the energy store's busy flag), within the bar.
* In shift mode the tracking outputs have a minimum outside delay of 2 ns from the mean clock
  arrival, the functional bound moved to the slow corner's mean; at the fast corner that is about
  1.1 ns looser than the functional bound.
