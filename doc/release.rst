Crenel-LCR release notes
========================

Crenel-LCR, the long-code handover resolver, is hardened on IHP SG13G2 for a 115 MHz ``core_clk`` as
one hard block, ``crenel_lcr``, with four correlator tiles ``lcr_tile`` inside. Release 3.3 is what
we hand over now: release 3.2's design, with release 3.1's spares and 125 MHz speed grade and five
defects at the ports mended, and a bench that also checks the results after a core reset that
follows a finished run. Releases 3.2, 3.1, 3.0, 2.1, 2.0, 1.1 and 1.0 stay described below, and each
builds from its own commit:

=========  =========  =====================================================
release    commit     how to build it
=========  =========  =====================================================
3.3        d9b77b1    ``git checkout d9b77b1``, then ``make signoff``
3.2        8925563    ``git checkout 8925563``, then ``make signoff``
3.1        d894aaa    ``git checkout d894aaa``, then ``make signoff``
3.0        4449b67    ``git checkout 4449b67``, then ``make signoff``
2.1        64853f2    ``git checkout 64853f2``, then ``make signoff``
2.0        dae5e77    ``git checkout dae5e77``, then ``make signoff``
1.1        839cd0d    ``git checkout 839cd0d``, then ``make signoff``, which builds 1.0 and the ECO on it
1.0        a5aed11    ``git checkout a5aed11``, then ``make signoff``
=========  =========  =====================================================

A release is named by its commit. The repository carries no release tags. A team that wants them
makes them in its own clone, for example ``git tag release-3.3 d9b77b1``.

Release 3.3
-----------

Release 3.3 is release 3.2's design with one more check in the bench. Its RTL, constraints and flow
are those of commit 8925563, so both levels come out byte for byte as in release 3.2 (the final DEF
and GDS of both levels have signoff-13's digests). Its sources are those of commit d9b77b1, and the
commits after it add only documents and run records. Both levels are signed off at 115 MHz and at
125 MHz: ``make signoff SIGNOFF_FLAGS=--record`` in a clean checkout of that commit ended SIGNOFF
PASS in all four configurations (run signoff-14).

What changed
~~~~~~~~~~~~

* "Crenel-LCR interface", section "Register map", resets RESULT, CAND and VENERGY to 0 with a core
  reset. The bench read them after a reset only where nothing could have written them: after the
  power-on reset, and after the reset in mid-search of the reset_core run, which follows the run's
  START. A register that lost its reset clear therefore passed every run. The reset_core run now
  reads the nine registers after its confirmed run, checks that RESULT, a CAND and a VENERGY are
  above 0, and expects all nine at 0 after the core reset that cuts the following CODE write.
* Three such faults, each built into a scratch copy of the RTL, passed sign-off's bench group with
  release 3.2's bench and fail it with this one: the verification energies' reset clear
  (``rtl/energy.v`` line 183), the candidates' (``rtl/search.v`` line 151) and the winner's (line
  382). ``tb/README.rst``, section "Results after a core reset", gives the first error of each.
* The reset_core run makes 1,715 checks in 383.1 us of simulated time (1,686 in 379.5 us).

Figures
~~~~~~~

Every sign-off figure of the layouts, timing, power, size, coverage and the top's mutants is
signoff-13's again in signoff-14 (README, section "Targets and results"). The bench's twelve runs
took 40.0 s (tile), 28.3 s (tile, 125 MHz), 42.9 s (top) and 47.9 s (top, 125 MHz) together by
sign-off's ``rtl_simulation_s`` (signoff-13: 66.7, 54.6, 57.0 and 60.8 s). The tile's mutant draw
caught 28 of 30 at 115 MHz, where the proof of mutant 1 ended equivalent, and 27 of 30 at 125 MHz,
where it was stopped at sign-off's CPU limit.

Open
~~~~

* SAMPLES, QUEUE and PERIOD are checked after the core reset in mid-search only, with no check that
  each held a value above 0 before it (``tb/README.rst``, section "Results after a core reset").
* Release 3.2's open items stand, as listed in the README.

Release 3.2
-----------

Release 3.2 mends five rules of "Crenel-LCR interface" that release 3.1 broke at its ports, in the
top's RTL, and lays the top out anew. The tile's RTL and layout are those of 3.1, and so are the
memories, the spares, both grades and the ports. Its sources are those of commit 8925563.
Both levels are signed off at 115 MHz and at 125 MHz: ``make signoff SIGNOFF_FLAGS=--record`` in a
clean checkout of that commit ended SIGNOFF PASS in all four configurations (run signoff-13), and
``signoff run --release`` passed on that build in all four (29, 29, 31 and 31 checks), each top reading
the release run of the tile at its own frequency.

What changed
~~~~~~~~~~~~

* An APB reset alone no longer carries an access out in part. The core side of the crossing took
  the APB reset asynchronously, so the request could fall between two ``core_clk`` edges and be
  taken by some registers and not by others. That side now takes the reset on a ``core_clk`` edge,
  and the request passes three flops, so each access crosses one ``core_clk`` cycle later.
* A core reset after the core side has answered an access ends it with that answer, and a table
  write that ends with ``apb_pslverr`` is not in the table. ``apb_pslverr`` no longer samples the
  core reset in ``apb_clk``, a table write is answered once its word is in the SRAM, and the error
  flag is taken with the done strobe.
* A RATIO write that meets the decision gives the decision of the old or of the new value: the
  decision takes RATIO once, as it starts.
* The decision's end takes one cycle. It took two, which repeated DONE, the RESULT write, the
  handover's confirm and a restart, and lost an epoch sampled on the edge that raises
  ``trk_phase_valid``. That epoch is now the handover epoch.
* An error found in the decision's last cycle wins: its IRQ_STATUS bit alone, DECIDED = 0, no DONE
  and no handover.
* The bench has a test for each, in the runs reset_apb, reset_core and decision, each failing on
  3.1's RTL, and ``make check-apb-crossing`` (in ``make checks`` and CI) runs the reset_apb run with
  the crossing's request taken through two path delays (``tb/crossing_tb.sv``).
* The top's floorplan holds tile 0's 64 spine registers under the west half of SRAM 0 and in the
  west margin, and every read bank along its SRAM's pin edge, and each code SRAM's clock pins hang
  on a buffer in front of its read bank's clock gate (record crenel_lcr-10).
* The interface states fourteen points that the RTL already behaved by, one of which replaces a false
  sentence on the first search dump.
* The limits files carry the requirements' sizes, 16,000 cells for the tile and 9,000 for the top.
* The power window at 8.695 ns follows the workload's span, which the slower table load moved to
  937.0 to 1,261.6 us.
* The ECO flows and the flow-test patch stay in the tree but leave the build and CI. They run at
  commit acb3a07, on the routed 3.1 top.

Figures
~~~~~~~

From run signoff-13; the 3.1 figures are run signoff-11's. Slack is sign-off's worst at the slow
corner (setup) and the fast corner (hold).

==================================  ==============  ==============  ==============  ==============
figure                              tile, 3.1       tile, 3.2       top, 3.1        top, 3.2
==================================  ==============  ==============  ==============  ==============
setup at 115 MHz                    +0.622 ns       +0.622 ns       +0.760 ns       +1.027 ns
setup at 125 MHz                    +0.170 ns       +0.170 ns       +0.065 ns       +0.332 ns
hold                                +0.105 ns       +0.105 ns       +0.122 ns       +0.108 ns
power over the span, 115 MHz        3.862 mW        3.865 mW        20.446 mW       20.258 mW
power over the span, 125 MHz        3.989 mW        3.989 mW        21.304 mW       21.090 mW
synthesized cells                   12,973          12,973          13,455          13,498
cell area, sign-off's figure        242,796 um2     242,796 um2     425,660 um2     417,038 um2
global route, tracks over capacity  10              10              6               41
==================================  ==============  ==============  ==============  ==============

Open
~~~~

* The top's synthesis has 2 cells of room under the size check's bound of 13,500.
* The bench's runs took longer than the 40 s that sign-off asks (README, section "Status").
* The ECO flows were not run on the 3.2 top.
* The rest of release 3.1's open items stand, as listed in the README.

Release 3.1
-----------

Release 3.1 keeps the function of release 3.0 at every port and register, with its RTL, memories,
interface, five lanes, both grades and the locked bench, and builds both levels anew with spare
cells in their base layers, so that a late fix can be made in the metal layers alone. The top's
floorplan changes in one place, to take the routing congestion beside tile 1 away at its cause.
Its sources are those of commit d894aaa. Both levels are signed off at 115 MHz and at 125 MHz:
``make signoff SIGNOFF_FLAGS=--record`` in a clean checkout of that commit ended SIGNOFF PASS in
all four configurations (run signoff-11).

What changed
~~~~~~~~~~~~

* Spare cells ("Crenel-LCR plan", section "Spare cells and metal-only ECOs"). The top holds 632 in
  22 clusters by unit, the tile 174 in six. A standard cluster holds two scan flops with reset,
  four ``nand2``, four ``nor2``, three ``inv``, two ``a21oi``, two ``o21ai``, two ``mux2``, an
  ``xor2``, a ``buf_4``, two antenna diodes (four on the spine) and six tie cells. The tracking
  cluster holds three flops on the early branch and eight delay cells, and ``apbclk`` two flops on
  ``apb_clk``. Every spare flop is on a scan chain, on a free-running leaf of its clock and on its
  domain's reset; every other input hangs on a tie cell of its cluster. The spares are placed and
  held from insertion to the final database, and every stage checks them.
* A spare map of each level (``lcr_tile_spares.csv``, ``crenel_lcr_spares.csv``) joins the hand-off
  views, and the view check reads it against the final DEF and the scan description.
* The early branch carries 20 registers, the 17 tracking port registers and three spares.
* The top's floorplan: SRAM 7 is mirrored so that its pins face the spine, the energy store stands
  east of pair 3's column, and SRAM 6's read bank is held in four rows along its pin edge. The
  3.0 top had 1,018 tracks over capacity at its last global route, 932 of them in the 40 um channel
  beside tile 1, where pair 3's code bits, buses and split read bank all passed. 3.1 has 6.
* Every load of the top's ``RESET_B`` tie cell has a tie cell of its own (2,901), in place of a tree
  of about 500 buffers over the die.
* Global routing stops the flow at both levels when it leaves more than 100 tracks over capacity
  (``scripts/check_route_overflow.py``). It stopped a trial layout at 647 tracks and fails the 3.0
  top's report.
* The top's detailed-route stage holds the early branch's trunk without splitting its forks again.
* A metal-only ECO flow (``flow/crenel_lcr_eco_metal.mk``) makes a change from the spares, beside
  the cone-copying flow. It was shown with the flow-test patch on the routed 3.1 top (run
  crenel_lcr_eco-04), which no release takes: 28 spares, 68 nets rerouted, no cell added, moved or
  resized, and SIGNOFF PASS at both periods with the base layers frozen.

Figures
~~~~~~~

From run signoff-11; the 3.0 figures are run signoff-10's. Slack is sign-off's worst at the slow
corner (setup) and the fast corner (hold).

==================================  ==============  ==============  ==============  ==============
figure                              tile, 3.0       tile, 3.1       top, 3.0        top, 3.1
==================================  ==============  ==============  ==============  ==============
setup at 115 MHz                    +0.545 ns       +0.622 ns       +0.627 ns       +0.760 ns
setup at 125 MHz                    +0.225 ns       +0.170 ns       +0.061 ns       +0.065 ns
hold                                +0.094 ns       +0.105 ns       +0.100 ns       +0.122 ns
power over the span, 115 MHz        3.618 mW        3.862 mW        18.515 mW       20.446 mW
power over the span, 125 MHz        3.728 mW        3.989 mW        19.225 mW       21.304 mW
spare cells                         ``-``           174             ``-``           632
cell area, sign-off's figure        239,737 um2     242,796 um2     386,188 um2     425,660 um2
global route, tracks over capacity  6               10              1,018           6
die                                 439,622 um2     439,622 um2     5,358,032 um2   5,358,032 um2
==================================  ==============  ==============  ==============  ==============

The spares cost more power than the plan estimated, mostly in the clock trees, which grew to reach
the clusters (record signoff-11). ``signoff run --release`` passed in all four
configurations on that build (29, 29, 31 and 31 checks), each top reading the release run of the tile
at its own frequency, and CI passed (record signoff-11).

Open
~~~~

* The metal-only ECO changes nine masks where the plan counts seven, when a net of the start that
  gains a pin already runs on Metal5 (design review row 53).
* No metal-only flow is shown for the tile's spares.
* The rest of release 3.0's open items stand, as listed in the README.

After the release
~~~~~~~~~~~~~~~~~

These came after commit d894aaa and change no layout, netlist or view of release 3.1:

* Run signoff-12 rebuilt release 3.1 from a clean checkout (commit c05e45a) on a replacement build
  machine: SIGNOFF PASS in all four configurations, with every recorded figure as in signoff-11.
  The routed pictures are now written without a PNG time chunk, so a rebuild gives the same bytes.
* The metal-only ECO flow stops before the GDS when a change touches a layer outside
  ``ECO_MASKS`` (by default its routing layers and the cuts between them); the flow-test patch
  stops there and passes with ``ECO_MASKS=Metal1-Metal5``. The ECO database gets the top's hand-off
  views, with the spare map of the spares left free and a list of those taken, and the top's own
  checks, which passed on the flow-test ECO (run crenel_lcr_eco-05).

Release 3.0
-----------

Release 3.0 keeps the function of release 2.1 at every port and register, with its RTL, memories,
interface, five lanes and locked bench, and builds both levels anew from the RTL with synthesis and
every layout stage timed at 8.000 ns. One layout at each level is signed off twice: at 115 MHz
against the requirements, and at 125 MHz as a speed grade, by configurations of its own
(``signoff/lcr_tile_125.toml`` and ``signoff/crenel_lcr_125.toml``). Its sources are those of
commit 4449b67, and the commits after it add only documents, run records and a comment in the
endpoint analysis script. Both levels are signed off at 115 MHz and at 125 MHz:
``make signoff SIGNOFF_FLAGS=--record`` in a clean checkout of that commit ended SIGNOFF PASS in all
four configurations (run signoff-10).

What changed
~~~~~~~~~~~~

* The constraints take the period from ``CORE_PERIOD`` (8.695 ns when unset) and derive from it
  every budget that stands for a share of the period: the tile's ports (50%), the tile's reset
  (69%, 6.0 ns at 115 MHz), the scan and BIST ports in functional mode (50%), the asynchronous
  inputs to their synchronizers (half a period, 4.35 ns at 115 MHz where 2.1 had 4.0 ns) and the
  APB crossings (one period). The setup uncertainty stays at 0.261 ns, the specification's limit.
  The shared sign-off settings give port budgets as shares of the period.
* Synthesis and layout run at 8.000 ns. The repair stages size the drivers that 2.1 left weak
  (the tile's read mux and select fan-out, the top's table read and feeder read paths), and the
  tile's repair aims 0.1 ns beyond the period, because its timing view gives the top a minimum
  period about 0.07 ns above its own worst path.
* Delay cells serve the hold repair alone. Before each hold repair the top holds the nets of its
  early-to-early paths and gives each fork toward the main tree a buffer of its own, so the hold
  padding for the tracking registers' paths into the main tree lands after the fork.
* The top's core reset synchronizer stands at the middle of the spine, and its reset tree takes
  ``buf_8`` above the leaves.
* Each grade has its own power window, and the grade's workload runs the bench with ``core_clk``
  at 8.000 ns. Each top configuration names the tile run of its own frequency.
* Hand-off views add the grade's functional SDC at both levels (``lcr_tile_func_125.sdc`` and
  ``crenel_lcr_func_125.sdc``). The Liberty, LEF, netlists and SPEF serve both grades.
* CI runs the grade's configurations with ``--only lock,design`` and ``--early``.
* The plan's section "Speed grade" gives the analysis of the 2.1 layout at 8.000 ns (record
  grade-01), the budgets and the measures, and design review rows 28 to 41 its review.

Figures
~~~~~~~

From run signoff-10; the 2.1 figures are run signoff-09's. Slack is sign-off's worst at the slow
corner (setup) and the fast corner (hold).

==================================  ==============  ==============  ==============  ==============
figure                              tile, 2.1       tile, 3.0       top, 2.1        top, 3.0
==================================  ==============  ==============  ==============  ==============
setup at 115 MHz                    +0.319 ns       +0.545 ns       +0.182 ns       +0.627 ns
setup at 125 MHz                    -0.376 ns       +0.225 ns       -0.513 ns       +0.061 ns
hold                                +0.082 ns       +0.094 ns       +0.099 ns       +0.100 ns
power over the span, 115 MHz        3.625 mW        3.618 mW        18.630 mW       18.515 mW
power over the span, 125 MHz        ``-``           3.728 mW        ``-``           19.225 mW
synthesized cells                   12,993          12,973          13,791          13,455
cell area, sign-off's figure        237,269 um2     239,737 um2     383,163 um2     386,188 um2
die                                 439,622 um2     439,622 um2     5,358,032 um2   5,358,032 um2
==================================  ==============  ==============  ==============  ==============

The 2.1 figures at 125 MHz are the signoff-09 layouts timed by the grade's configurations (record
grade-01). Run record grade-02 has every mode and corner and the clock trees.

How the release was checked
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit 4449b67 with an empty build
  folder built both levels from the RTL to filled GDS and views, ran the sign-off command on the
  tile and the top at 115 MHz and at 125 MHz, and ran the own checks, all of which passed. It ended
  with exit status 0 in 92 min 21 s (record signoff-10). All four configurations end SIGNOFF PASS.
  The clone has no locked files beside it, so its runs report the lock check as not applicable.
  Its databases are byte for byte those of the first grade layout (record grade-02).
* ``signoff run --release`` then ran on all four configurations on that same build from the
  project's checkout, which has the locked files beside it, at commit c78c452 (4449b67 with the
  recorded figures and the pictures), each with an output folder of its own, and each top with the
  release run of its own tile (``-D tile_run=FOLDER``)::

      SIGNOFF PASS lcr_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
      SIGNOFF PASS lcr_tile_125: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
      SIGNOFF PASS crenel_lcr: 31 passed; not applicable: frozen, rebuilt, faults
      SIGNOFF PASS crenel_lcr_125: 31 passed; not applicable: frozen, rebuilt, faults

  Lock, goals and record passed in each. The top runs read their own tile runs: the 115 MHz top
  counted each tile at 3.618 mW and the 125 MHz top at 3.728 mW. Sign-off noted at the 125 MHz
  tile's run that the twelve runs took 42 s of CPU time, over its 40 s, with CI sharing the
  machine; the other three took 36.5, 37.8 and 34.2 s.
* CI (``.ci/run``) passed at commit aa70953 in a fresh clone with an empty home folder and the
  locked files beside it: 20 steps passed and none failed, in 11 min 42 s, with a release run
  sharing the machine. An earlier CI run at 4449b67 passed 20 of 20 in 17 min 27 s beside the clean
  run.
* The kit's antenna deck with diodes not counted ran by hand on the top's GDS of signoff-10, tiles
  included: no marker.
* The ECO flow ran on the 3.0 top with its flow-test patch (record crenel_lcr_eco-03).

Known limitations
~~~~~~~~~~~~~~~~~

* The grade's margin at the top is +0.061 ns, on the feeder's SRAM reads of pair 3, and +0.064 ns
  on the early-to-early path through the handover logic.
* Detailed routing of the top started with 1,295 tracks over capacity east of tile 1, which the
  router cleared (record grade-02).
* The bench's CPU time is near sign-off's 40 s and went over it once (42 s in the 125 MHz tile's
  release run, with CI sharing the machine).
* The 125 MHz grade is exercised by static timing and power alone. Its bench, coverage and mutants
  are the 115 MHz ones, and only its workload for power runs at 8.000 ns.
* The limitations of release 2.1 that the layout does not touch still hold: the bench's weak
  points, the fixed CPU limit on sign-off's proof of tile mutant 1, the strict antenna deck run by
  hand, and those of release 1.1, with the top's Activ density now at 35.30%.

Release 2.1
-----------

Release 2.1 is release 2.0's design with a bench that reaches every verification place. Its RTL,
constraints and flow are those of commit dae5e77, so both levels come out byte for byte as in
release 2.0. Its sources are those of commit 64853f2, and the commits after it add only documents
and run records. Both levels are signed off: ``make signoff SIGNOFF_FLAGS=--record`` in a clean
checkout of that commit ended SIGNOFF PASS at the tile and at the top (run signoff-09).

What changed
~~~~~~~~~~~~

* The same_tile run ends with a sweep of 32 short runs, each with one search period and eight
  verification periods, in which every lane of 0 to 3 verifies each of the 256 phases once. It
  loads, updates and writes back all 1,024 tile, lane and entry places of verification, which the
  bench of 2.0 reached at 211, and checks CAND, VENERGY, RESULT and the tracking outputs of every
  step against the reference model (``make verify-places``: 1,024 of 1,024).
* "Crenel-LCR interface", section "South edge", now gives the March C- element order with the edge
  of every write and what a core reset during a BIST leaves in the SRAMs. The bist run cuts two
  BISTs short with a core reset and reads the ENERGY and CODE words that each leaves.
* Eight other runs pace their samples near the nominal 3.08 Mchips/s in place of 24 to 30 cycles
  a sample, and load only the table chips and groups that they read. Every check stays, and the
  bench notes list each run's stimulus before and after.
* ``tb/pending`` has no rows. The tile's ``tool:`` row on the proof of mutant 1 left it, because
  the tile meets its bar without that proof.
* Design review rows 26 and 27 record the two gaps that the 2.0 survivors showed.

Figures
~~~~~~~

From run signoff-09. Every figure that the bench does not make equals release 2.0's (table above).

==================================  =========================  =============================
figure                              ``lcr_tile``, 2.1 (2.0)    ``crenel_lcr``, 2.1 (2.0)
==================================  =========================  =============================
sign-off verdict                    SIGNOFF PASS (OPEN)        SIGNOFF PASS (OPEN)
lines / branches covered            100% / 100% (100% / 100%)  99.8% / 99.5% (99.6% / 99.3%)
mutants caught, all                 27 of 30 (25 of 30)        30 of 30 (25 of 30)
mutants caught, control             15 of 20 (15 of 20)        18 of 20 (18 of 20)
bench, CPU time of the twelve runs  27.7 s (26.9 s)            24.7 s (34.3 s)
bench, simulated time               7,310.4 us (8,250.4 us)    7,310.4 us (8,250.4 us)
verification places reached         1,024 of 1,024 (211)       1,024 of 1,024 (211)
==================================  =========================  =============================

How the release was checked
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit 64853f2 with an empty build
  folder built both levels from the RTL to filled GDS and views, ran the sign-off command on the
  tile and then on the top, and ran the own checks, all of which passed. It ended with exit status
  0 in 40 min 39 s (record signoff-09). Both levels end SIGNOFF PASS. The clone has no locked limits
  beside it, so its runs report the lock check as not applicable. Its final databases, GDS files
  and views are byte for byte those of signoff-07, release 2.0's run.
* ``signoff run signoff/lcr_tile.toml --release`` and ``signoff run signoff/crenel_lcr.toml
  --release`` then ran on that same build from the project's checkout, which has the locked limits
  beside it, at commit a34db04 for the tile and ba8dfb7 for the top (64853f2 with documents and run
  records), each with an output folder of its own::

      SIGNOFF PASS lcr_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
      SIGNOFF PASS crenel_lcr: 31 passed; not applicable: frozen, rebuilt, faults

  Lock and record passed at both levels. Sign-off noted at the tile's release run that the twelve
  runs took 41 s of CPU time (41.1 s), where the same bench took 27.7 s in signoff-09 half an hour
  before; the top's took 33.8 s.

* CI (``.ci/run``) passed at commit ba8dfb7 in a fresh clone with an empty home folder and the locked limits
  beside it: 16 steps passed and none failed, in 11 min 11 s, with the top's release run sharing the
  machine.
* Run signoff-08, the same run on commit db1c27b, whose sweep had 64 steps of four verification
  periods and whose decision_wide loaded its whole table, also ended SIGNOFF PASS at both levels,
  but its tile's twelve runs took 40.8 s of CPU time, over sign-off's 40 s.

Known limitations
~~~~~~~~~~~~~~~~~

* The bench's time is near sign-off's 40 s on this machine, whose speed moved by half between
  runs of the same bench on the same day: 27.7 s at the tile and 24.7 s at the top in
  signoff-09, 41.1 s and 33.8 s in the release runs half an hour later, and 40.8 s at the tile in
  signoff-08 with a dearer bench. Sign-off noted the tile's figure as over 40 s in signoff-08 and in
  the tile's release run.
* The bench reaches every verification place once, with small sums. In half of the sweep's steps
  lanes 0 and 3 take the same code. No case has two different verification energies above 65,535.
  The bench notes list these and the other weak points that the new tests showed.
* Sign-off's proof that tile mutant 1 (the dump gate held open) changes no output runs under a
  fixed CPU limit of 11 s, which ``patience`` does not raise, and needs about 10 s. It was stopped
  at the limit in signoff-09 too. The tile meets its bar without it.
* The limitations of release 2.0 below that the bench does not touch still hold: the tile's
  register-file loop, the strict antenna deck run by hand (the layout is signoff-05's), and those
  of release 1.1, with the top's Activ density at 35.24%.

Release 2.0
-----------

Release 2.0 is the low-power spin of release 1.1. Its function is 1.1's at every port and register,
to the cycle, with the HANDOVER interrupt folded into the RTL and the bench, and it is a new build of
both levels from the RTL. Its sources and flow are those of commit
dae5e77, and the commits after it add only documents and run records. Two earlier builds gave the
same netlists and layouts byte for byte: commit 206800b (run signoff-05), before the broadcast's
spacing assertion was narrowed (design review row 25), and commit f20993a (run signoff-06), before
the ECO flow's changes of record crenel_lcr_eco-02 and the content stamps of record flow-01.

What changed
~~~~~~~~~~~~

* Clock gating at both levels through the ``clock_gate`` wrapper, with ``scan_en`` on every gate's
  test enable: 46 gates at the top over 2,953 of its 3,193 flops, and 11 new gates in each tile
  beside the register file's 64. The tracking port registers, the synchronizers, state that advances
  every cycle and the register-file loop's launch registers stay on the free clock ("Crenel-LCR
  plan", section "Power").
* In the tile, each lane's sum reaches the entries outside its search span through a copy held at
  zero outside that lane's verification writes, and the select bits of those entries sit behind a
  gate of their own. Lane 4, which verification never loads, has no such bits.
* Reset trees at both levels, and the tile's reset budget of 6.0 ns outside ("Crenel-LCR plan",
  section "Tile boundary").
* Smaller dies: the tile's 2.0 netlist is 9% smaller, so at the specification's 52% the tile is
  937.92 x 468.72 um and the top 3,273.60 x 1,636.74 um. The tile's TopMetal2 strap bands follow its
  new rows.
* The hand-off timing models are written with the platform's cell Liberty, which sign-off times with.
* The ECO flow now starts from the routed top of the current release, and ECO 1's patches and
  configuration have left the tree.
* The broadcast's issue-spacing assertion checks a pair of credit-bound issues only where the older
  command reached the tiles before the one ahead of it ended. The 1.1 form fired on bursty traffic
  that no port shows wrong. ``make check-bcast-spacing`` runs such traffic, in CI and in
  ``make checks``.

Figures
~~~~~~~

All of release 2.0 from run signoff-07, a ``make signoff SIGNOFF_FLAGS=--record`` from a clean
checkout of commit dae5e77, whose figures equal those of signoff-05 and signoff-06 but for the
bench's time, and of release 1.1 from signoff-04.

=====================================  ===========================  ===========================
figure                                 ``lcr_tile``, 2.0 (1.1)      ``crenel_lcr``, 2.0 (1.1)
=====================================  ===========================  ===========================
sign-off verdict                       SIGNOFF OPEN (PASS)          SIGNOFF OPEN (PASS)
open items                             mutant bar, ``tool:`` row    mutant bar; levels (the tile)
power over the span, typical           3.625 mW (8.831 mW)          18.630 mW (55.893 mW)
power goal over the span               at most 5.0 mW               at most 30.0 mW
power over the whole run, typical      1.970 mW (6.176 mW)              12.074 mW (45.987 mW)
setup slack, 115 MHz, slow corner      +0.319 ns (+0.413 ns)        +0.182 ns (+0.068 ns)
hold slack, fast corner                +0.082 ns (+0.110 ns)        +0.099 ns (+0.096 ns)
static drop, worst rail                0.020% (0.021%)              0.035% (0.060%)
die                                    937.92 x 468.72 um           3,273.60 x 1,636.74 um
cells synthesized                      12,993 (14,985)              13,791 (15,301)
cells placed                           15,257 (17,886)              23,036, four tiles apart (23,985)
flops behind clock gates               1,592 of 1,699 (1,024)       2,953 of 3,193 (none)
throughput, workload run               3,080 kchips/s               3,080 kchips/s
mutants caught, all / control          25 of 30 / 15 of 20          25 of 30 / 18 of 20
=====================================  ===========================  ===========================

The whole design holds 62,455 cells by the sign-off's count over both levels (1.1: 71,547).

How the release was checked
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit dae5e77 with an empty build
  folder built both levels from the RTL to filled GDS and views, ran the sign-off command on the
  tile and then on the top, and ran the own checks, all of which passed; it ended with exit status
  0 in 39 minutes (record signoff-07). Both levels end SIGNOFF OPEN on the mutant bars listed in
  ``tb/pending`` and pass every other check. That clone has no locked limits beside it, so its runs
  report the lock check as not applicable. Its final databases are byte for byte those of
  signoff-05 and signoff-06, the same run on commits 206800b and f20993a.
* ``signoff run signoff/lcr_tile.toml --release`` and ``signoff run signoff/crenel_lcr.toml
  --release`` then ran on that same build from a checkout of commit 703c00b (dae5e77 with
  documents) that has the locked limits and bench beside it, each with an output folder of its
  own. Both failed on the open items alone, which a release does not allow::

      SIGNOFF FAIL lcr_tile (not signed off): 28 passed; failed: mutants; not applicable: frozen, macros, rebuilt, levels, faults
      SIGNOFF FAIL crenel_lcr (not signed off): 29 passed; failed: mutants, levels; not applicable: frozen, rebuilt, faults

  The lock and record checks passed at both levels.
* CI (``.ci/run``) passed in a fresh clone of commit 703c00b with an empty home folder and the
  locked limits and bench beside it: 16 steps passed and none failed, in 8 min 42 s, the span
  window's and the issue spacing's checks among them.

Known limitations
~~~~~~~~~~~~~~~~~

* The top is not signed off: its bench catches 25 of the 30 mutants of the 2.0 draw, one under the
  bar. Four of the five survivors sit on the tiles' verification paths outside a lane's search span,
  which the locked bench reaches only where its candidates fall, and the fifth is bit 22 of the
  ENERGY read data, which only a read after a BIST cut short by a core reset shows. ``tb/pending``
  lists the miss, and the bench notes give each survivor its reason.
* Sign-off's proof that one tile mutant (the dump gate held open) changes no output runs under a
  fixed CPU limit of 11 s and needs about 10 s. It finished in one run on this RTL and bench, where
  the tile's bar was met, and was stopped at the limit in the others, where the tile misses it by
  one. ``tb/pending`` lists it under a ``tool:`` row.
* The tile's register-file loop keeps +0.319 ns at the slow corner, against +0.413 ns in 1.1.
* The strict antenna deck (diodes not counted) runs by hand, outside make. On the top GDS of
  signoff-05, whose layout signoff-06 and signoff-07 repeat, tiles included, it found no marker in
  14 minutes.
* The limitations of release 1.1 below still hold, with the top's Activ density now 35.24%.

Release 1.1
-----------

Release 1.1 adds the HANDOVER interrupt (IRQ_STATUS and IRQ_ENABLE bit 5, "Crenel-LCR interface",
section "Register map") and changes nothing else at the ports or in the address map. The files named in this section are those of its commit: release 2.0 folds the
ECO into the RTL and bench, and its patches and configuration have left the current tree. Its sources, flow and ECO are those of commit 839cd0d, and the commits after it
add only the recorded figures, documents, pictures and run records. It is the routed top of
release 1.0 with an ECO and the tiles of release 1.0:

* The RTL and bench changes are ``eco/rtl.patch`` and ``eco/tb.patch``, applied by make to a copy
  under ``build/``. The RTL, bench and flow of 1.0 are unchanged, and ``make`` still rebuilds the
  1.0 databases with the figures of ``runs/signoff.csv``.
* The ECO is four scripted stages on the routed 1.0 top (``flow/crenel_lcr_eco.mk``, "Crenel-LCR
  plan", section "ECO 1: HANDOVER interrupt"). The tiles' databases, abstracts and Liberty are
  those of 1.0.
* Its sign-off configuration is ``signoff/crenel_lcr_eco.toml``, with the top's limits, a
  ``[frozen]`` table against the routed 1.0 top, and the ECO's own targets as goals.

Views
~~~~~

``make eco-views`` writes the ECO top's views under ``build/crenel_lcr_eco/``, the same files and
names as release 1.0's top ("Crenel-LCR integration notes", section "What we hand over"). The tile's
views are those of release 1.0.

Figures
~~~~~~~

All from run signoff-04, a ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit
839cd0d, which also rebuilt release 1.0 with its recorded figures.

=====================================  ===========================  ===========================
figure                                 ``crenel_lcr``, 1.1 (ECO)    ``crenel_lcr``, 1.0
=====================================  ===========================  ===========================
sign-off verdict                       SIGNOFF PASS                 SIGNOFF PASS
release verdict                        SIGNOFF PASS                 SIGNOFF PASS (signoff-03)
setup slack, 115 MHz, slow corner      +0.068 ns                    +0.113 ns
hold slack, fast corner                +0.096 ns                    +0.088 ns
flat timing with the tiles, func       +0.115 / +0.096 ns           +0.148 / +0.088 ns
static drop, worst rail                0.060%                       0.060%
power on the workload, typical         45.99 mW                     45.96 mW
cells placed (tiles apart)             23,985                       23,755
cells added, removed, moved            257, 27, 0                   ``-``
nets rerouted                          545                          ``-``
mutants caught                         29 of 30, 18 of 20 control   29 of 30, 18 of 20 control
=====================================  ===========================  ===========================

The tile is release 1.0's: +0.413 ns setup, +0.110 ns hold, 0.021% drop, 6.18 mW. Its bench gained
two checks, which now catch 28 of 30 and 17 of 20 of its mutants.

How the release was checked
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit 839cd0d with an empty build
  folder built the tile and the 1.0 top from the RTL and the ECO on the routed 1.0 top, ran the
  sign-off command on all three and the own checks of both tops, all of which passed; it ended
  with exit status 0 in 85 minutes (record signoff-04). That clone has no locked limits beside it,
  so its runs report the lock check as not applicable.
* ``signoff run signoff/crenel_lcr_eco.toml --release`` then ran on that same build from a checkout
  of commit d948492 (839cd0d with the recorded figures) that has the locked limits beside it, with
  an output folder of its own, in 22 minutes. It passed, lock, frozen, goals and record included::

      SIGNOFF PASS crenel_lcr_eco: 32 passed; not applicable: rebuilt, faults

  The tile's and the 1.0 top's release runs are those of release 1.0; signoff-04 reproduced their
  recorded figures.
* CI (``.ci/run``) passed in a fresh clone of commit d948492 (the sources of 839cd0d with the
  recorded figures) with an empty home folder and the locked limits beside it: 16 steps passed and
  none failed, in 8 min 34 s, the ECO configuration's lock, design and bench groups among them.

Known limitations
~~~~~~~~~~~~~~~~~

Those of release 1.0 below still hold, and the surviving mutants are now listed with reasons in
``tb/README.rst``. The ECO adds these:

* The HANDOVER check of a clear in the same cycle as the event rests on a read and a write started
  at the same phase being taken on the same core edge, which the RTL meets and the interface does
  not state. An error in the same cycle as a confirmed decision and HANDOVER across an APB reset
  alone are not tested.
* The ECO's setup slack at the slow corner is 45 ps below release 1.0's, on a 1.0 reset path whose
  launch clock leaf took one of the new flops (record crenel_lcr_eco-01).
* The ECO's bench runs took 28.4 s of simulation in signoff-04 (1.0's 25.6 s), against the 40 s
  that sign-off asks all runs to stay under.


Release 1.0
-----------

Release 1.0 is commit a5aed11, which was built and signed off. Its RTL is that of commit feb9f49,
and the commits after a5aed11 that describe 1.0 change only documents, pictures and run records.

Contents
~~~~~~~~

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
~~~~~~~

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
~~~~~~~~~~~~~~~~~~~~~~~~~~~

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
~~~~~~~~~~~~~~~~~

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
