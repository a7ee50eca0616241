# Crenel-LCR

Crenel-LCR is the long-code handover resolver of a data-relay user transponder. Once tracking holds the short code, it correlates the range rail against all 256 epoch-aligned phases of the long code, keeps the four strongest, dwells again on those four and confirms a winner when it beats the runner-up by a programmable ratio. The winner's phase index goes back to tracking, which loads it at the next epoch.

The block is hardened on IHP SG13G2 at 115 MHz in two levels: four copies of the correlator tile `lcr_tile` (64 hypotheses each, five lanes) under the top `crenel_lcr`, which holds the long-code feeder (eight 512 x 64 SRAMs), the sample broadcast, the energy store (one 256 x 32 SRAM), search and verification, the handover, the APB4 slave and the SRAM BIST. One layout at each level also meets `core_clk` at 125 MHz and is signed off twice: at 115 MHz against the requirements, and at 125 MHz as a speed grade. Both levels carry spare cells in their base layers. Release 3.2 mended five defects that release 3.1 had at its ports and laid the top out anew; release 3.3 is that design with one more check in the bench.

![Routed top of run signoff-14 (the same picture as signoff-13's, byte for byte): the four tiles in two rows around the spine, the feeder SRAM pairs above them and in the east strip, SRAM 7 facing the spine and the energy store east of it](doc/pictures/crenel_lcr.png)

## Status

Release 3.3 is what we hand over. Its sources are those of commit d9b77b1. It is release 3.2's design, whose RTL, constraints and flow are those of commit 8925563, with one more check in the bench: the reset_core run reads RESULT, CAND and VENERGY after a confirmed run and expects them at 0 after the core reset that follows, as "Crenel-LCR interface" (section "Register map") asks. With release 3.2's bench a register of these three that lost its reset clear passed every test; three such faults, built into scratch copies of the RTL, pass sign-off's bench group with that bench and fail it with this one (`tb/README.rst`, section "Results after a core reset"). Both levels come out byte for byte as in release 3.2.

Release 3.2 mended five rules of "Crenel-LCR interface" that 3.1 broke at its ports, in the top's RTL, each with a bench test that fails on 3.1's RTL and passes on 3.2's ("Crenel-LCR plan", section "Mends at the ports"):

- an APB reset alone can no longer carry an access out in part (the crossing's core side takes the APB reset on a `core_clk` edge);
- a core reset after the core side has answered an access ends it with that answer, and a table write that ends with `apb_pslverr` is not in the table;
- a RATIO write that meets the decision gives the decision of the old or of the new value;
- an epoch sampled on the edge that raises `trk_phase_valid` is the handover epoch, and the decision's end takes one cycle;
- an error found in the decision's last cycle wins, with no DONE and no handover.

The tile's RTL and layout are release 3.1's (its final DEF has the same SHA-256). Release 3.2 laid the top out anew, and two of its layout margins were mended at their cause (record `runs/crenel_lcr-10.rst`): tile 0's spine registers are held in the west, so that its code bits leave the channel between tiles 2 and 3 (global routing stopped at 530 tracks over capacity without it), and every read bank is held at its SRAM's pins, with each SRAM's clock pins on a buffer in front of its bank's clock gate (the SRAM read missed 8.000 ns by 0.178 ns without them). The size limits are the requirements' 16,000 and 9,000 cells.

`make signoff SIGNOFF_FLAGS=--record` in a clean checkout of commit d9b77b1 built both levels from the RTL to filled GDS and views, ran the sign-off command on the tile and the top at 115 MHz and at 125 MHz, and then the own checks (run signoff-14, record `runs/signoff-14.rst`, exit 0 in 1 h 21 min 44 s). **Both levels are signed off at 115 MHz and at 125 MHz**: all four configurations ended SIGNOFF PASS, and every own check passed. The final DEF, netlist and GDS of both levels have signoff-13's digests, and every figure that sign-off records equals signoff-13's.

| level | configuration | period | sign-off verdict (signoff-14) | release run on that build |
|---|---|---|---|---|
| `lcr_tile` | `signoff/lcr_tile.toml` | 8.695 ns | SIGNOFF PASS, 28 checks passed | `--release`: SIGNOFF PASS, 29 checks passed |
| `lcr_tile` | `signoff/lcr_tile_125.toml` | 8.000 ns | SIGNOFF PASS, 28 checks passed | `--release`: SIGNOFF PASS, 29 checks passed |
| `crenel_lcr` | `signoff/crenel_lcr.toml` | 8.695 ns | SIGNOFF PASS, 30 checks passed | `--release`: SIGNOFF PASS, 31 checks passed |
| `crenel_lcr` | `signoff/crenel_lcr_125.toml` | 8.000 ns | SIGNOFF PASS, 30 checks passed | `--release`: SIGNOFF PASS, 31 checks passed |

The release runs were made on that build, in its checkout of d9b77b1 with the locked files beside it, one after another, each with its own output folder, and each top run given the release run of the tile at its own frequency (`-D tile_run=...`). CI (`.ci/run`) passed at commit c6a1600 (d9b77b1 with documents only) in a fresh clone with an empty home folder and the locked files beside it: 21 steps passed, none failed, in 13 min 11 s, and again at commit 7582433 (the same sources, documents and run records of signoff-14) in 10 min 29 s.

Timing at the slow corner (sign-off's worst slack; 3.1 from signoff-11, 3.2 from signoff-13 and equal in signoff-14):

| level | 3.1 at 115 MHz | 3.2 at 115 MHz | 3.1 at 125 MHz | 3.2 at 125 MHz | hold at fast, 3.2 |
|---|---|---|---|---|---|
| `lcr_tile` | +0.622 ns | +0.622 ns | +0.170 ns | +0.170 ns (a lane's select into the register file) | +0.105 ns |
| `crenel_lcr` | +0.760 ns | +1.027 ns | +0.065 ns | +0.332 ns (a tracking input register through the handover logic) | +0.108 ns |

Power in operation over the workload's 1,000-chip span, at the typical corner (3.2 from signoff-13 and equal in signoff-14):

| level | goal | 3.1 at 115 MHz | 3.2 at 115 MHz | 3.2 at 125 MHz |
|---|---|---|---|---|
| `lcr_tile` | at most 5.0 mW | 3.862 mW | 3.865 mW | 3.989 mW |
| `crenel_lcr`, each tile at its own span figure | at most 30.0 mW | 20.446 mW | 20.258 mW | 21.090 mW |

Open or unchecked:

- The top's synthesis has 13,498 cells by the size check, 2 under its bound of 13,500 (1.5 times the requirements' 9,000). Any logic added to the top would take it over.
- The bench's twelve runs took 40.0 s (tile), 28.3 s (tile, 125 MHz), 42.9 s (top) and 47.9 s (top, 125 MHz) together in signoff-14, by sign-off's `rtl_simulation_s`; three of the four are at or over the 40 s that sign-off asks them to stay under (signoff-13: 54.6 to 66.7 s; signoff-12, with release 3.1's shorter bench: 19.1 to 21.8 s). Release 3.2's five tests added about 10% of simulated time, and the figures move with this machine's speed. Sign-off notes it and passes, with gate-level simulation and mutants slower.
- At 8.000 ns the tile's margins stay thin: +0.170 ns of setup (a lane's select into the register file) and +0.144 ns on the minimum period that the top's sign-off reads from the tile's view at `u_tile0`'s clock pin. The top's own worst setup at 8.000 ns is +0.332 ns, a tracking input register through the handover logic, which the error's earlier exit from the run lengthened.
- The crossing probe (`tb/crossing_tb.sv`, `make check-apb-crossing`) sees the APB reset split a request only through the two path delays that it gives `core_req`; its idle check cannot see flop skew in a zero-delay simulation. LONG_PERIOD cannot be placed in the decision's last cycle (it needs 2,048 samples with nothing leaving the queue, which overflows first), so only PROTOCOL and OVERFLOW are tested there. Only RATIO is swept during the decision, for one pair of values, and only CODE writes are swept under a core reset. The crossing probe runs on the RTL only; the bench's new tests also run in sign-off's gate-level simulation.
- The access crosses into the core domain one `core_clk` cycle later than in 3.1 (the request passes three flops), and at 8.695 ns the bench's table load took 103 us longer; the power window moved with the span (`make check-span-window`).
- The metal-only and cone-copying ECO flows, their scripts and the flow-test patch stay in the tree (`flow/crenel_lcr_eco*`, `tests/eco/`) but are outside the build and CI: they run at commit acb3a07, on the routed 3.1 top (runs crenel_lcr_eco-04 and -05 for the metal-only flow, crenel_lcr_eco-03 for the cone-copying flow on 3.0). Neither was run on the 3.2 top, whose spare clusters are those of 3.1. On 3.1 the metal-only flow changed nine masks for the flow-test patch where the plan counts seven (design review row 53), and no metal-only flow is shown for the tile's spares.
- The spares cost more power than planned (3.1: 0.244 mW a tile and 1.931 mW at the top over the span, mostly in clock-tree growth; gated spare leaves were not tried).
- Sign-off's proof of tile mutant 1 (the dump gate held open) runs under a fixed CPU limit of 11 s, which `patience` does not raise. In signoff-14 it proved the mutant equivalent in 9.6 s at 115 MHz (28 of 30 caught, 3 proved equivalent) and was stopped at the limit at 125 MHz (27 of 30, 2 proved equivalent), as in both tile runs of signoff-13. The tile meets its bar either way.
- Weak points of the bench, each listed in `tb/README.rst`: every verification place is reached once, with sums of at most 39 in magnitude; in 16 of the sweep's 32 steps lanes 0 and 3 take the same code; no case has two different verification energies above 65,535; the errors run's "abort in CLEAR" reaches the core in WAIT; the cut BISTs fall in elements 1 and 3 only; SAMPLES, QUEUE and PERIOD are checked after a core reset in mid-search only, with no check that each held a value above 0 before it, and the new check follows one case and one core reset.
- Carried: the top's Activ density is 35.39% against the kit's 35% minimum (3.1: 35.42%), so the chip must meet the whole-die minimum with its own fill; the HANDOVER checks' open cases ("Crenel-LCR release notes", section "Release 1.1"); the top's static drop counts each tile as one figure, no dynamic drop was analysed, and at-speed capture has no constraints (the fall of `scan_en` before capture is untimed); the tracking outputs' 2 ns minimum outside delay in shift mode. The strict antenna deck (diodes not counted) runs by hand, outside make: no marker on the signoff-13 top GDS, tiles included (19 min 16 s), which signoff-14 rebuilt byte for byte; it was not run again.

## Targets and results

The 3.2 columns come from run signoff-13 (`make signoff SIGNOFF_FLAGS=--record` in a clean checkout of commit 8925563) unless the last column names another run. Run signoff-14 (release 3.3, a clean checkout of commit d9b77b1) rebuilt the same layouts and gave the same figures in every row but the bench time, where both are given. The 3.1 columns are run signoff-11 (commit d894aaa). The tile's layout is the same in both releases. The grade's column holds the 3.2 layouts at 125 MHz.

| target | specification | tile 3.1 | tile 3.2 | top 3.1 | top 3.2 | 3.2 at 125 MHz (tile / top) | source |
|---|---|---|---|---|---|---|---|
| `core_clk` at slow, 1.08 V, 125 C | setup slack >= 0, 0.261 ns uncertainty, 5% OCV | +0.622 ns | +0.622 ns | +0.760 ns | +1.027 ns | +0.170 / +0.332 ns | sign-off |
| hold, 50 ps uncertainty, also at fast | hold slack >= 0 | +0.105 ns | +0.105 ns | +0.122 ns | +0.108 ns | +0.105 / +0.108 ns | sign-off |
| flat timing across the tile boundary | setup and hold slack >= 0 | alone as above | alone as above | setup +0.750 ns, hold +0.122 ns | setup +0.864 ns (across the boundary +2.795 ns), hold +0.108 ns | setup +0.169 ns (across the boundary +2.100 ns), hold +0.108 ns | `make check-flat-timing` |
| `apb_clk` 40 MHz, asynchronous | crossings bounded to one `core_clk` period and listed | | | 8 of 8 | 9 of 9 (the APB reset's synchronizer into `core_clk` added) | 9 of 9 | sign-off crossings |
| APB reset against the crossing | an access is carried out whole or not at all ("Clocks and resets") | | | split at 0.6 to 3.0 ns before an edge | 40 of 40 offsets met, no split | | `make check-apb-crossing` |
| outline goal | die at most 483,400 / 5,558,000 um2 | 439,622 um2 | 439,622 um2 | 5,358,032 um2 | 5,358,032 um2 | | sign-off goals |
| power in operation (span) | goal: at most 5.0 / 30.0 mW | 3.862 mW | 3.865 mW | 20.446 mW | 20.258 mW | 3.989 mW / 21.090 mW | sign-off power and goals |
| static IR drop | 2% per rail, 1% a level | 0.019% | 0.019% | 0.043% | 0.062% | 0.020% / 0.067% | sign-off, IR split check |
| metal density, DRC and LVS | the kit's rules with fill, no waiver | pass | pass | pass (Activ 35.42%) | pass (Activ 35.39%) | | sign-off |
| global routing | at most 100 tracks over capacity (plan) | 10 | 10 | 6 | 41 | | the global-route stages |
| spare cells | the plan's clusters, in the final databases | 174 in 6 clusters | 174 in 6 clusters | 632 in 22 clusters | 632 in 22 clusters | | spare maps, `make check-views` |
| throughput | 3.08 Mchips/s at two samples a chip | 3,080 kchips/s | 3,080 kchips/s | 3,080 kchips/s | 3,080 kchips/s | | sign-off bench, workload run |
| size | at most 1.5 times the requirements' 16,000 (tile) and 9,000 (top) synthesized cells | 12,973 | 12,973 | 13,455 | 13,498 (bound 13,500) | | sign-off size check |
| cell area (sign-off's figure) | | 242,796 um2 | 242,796 um2 | 425,660 um2 | 417,038 um2 | | sign-off |
| coverage | 90% of lines and branches | 100% / 100% | 100% / 100% | 99.8% / 99.5% | 99.8% / 99.5% | | sign-off |
| mutants | 85% of 30, 70% of 20 in control | 90% / 75% | 90% / 75% | 100% / 90% | 100% / 90% | | sign-off |
| bench time | all runs under 40 s together (sign-off's guidance) | 36.3 s | 66.7 s (3.3: 40.0 s) | 38.7 s | 57.0 s (3.3: 42.9 s) | 54.6 / 60.8 s (3.3: 28.3 / 47.9 s) | sign-off bench (3.3: signoff-14) |
| sign-off | SIGNOFF PASS at every level | SIGNOFF PASS, 27 checks passed | SIGNOFF PASS, 28 checks passed | SIGNOFF PASS, 29 checks passed | SIGNOFF PASS, 30 checks passed | SIGNOFF PASS, 28 checks passed / SIGNOFF PASS, 30 checks passed | sign-off |

The sign-off figures of both releases count one more check in 3.2 (the lock, which compares the limits files with their locked copies). The integration notes give the rest of the figures of signoff-13: clock trees, insertion delays, port budgets, scan chains, densities and the whole run's power.

## Releases

| release | commit | what it is |
|---|---|---|
| 3.3 | d9b77b1 | release 3.2's design with the bench's check of RESULT, CAND and VENERGY after a core reset that follows a run; the same layouts (run signoff-14) |
| 3.2 | 8925563 | release 3.1 with five defects at its ports mended in the top's RTL and the top laid out anew; the tile as in 3.1 (run signoff-13) |
| 3.1 | d894aaa | release 3.0's function and grades, with spare cells in both levels' base layers and the top's floorplan changed beside tile 1 (run signoff-11) |
| 3.0 | 4449b67 | release 2.1's function, both levels built anew for a 125 MHz grade; signed off at 115 MHz and 125 MHz on the same layouts (run signoff-10) |
| 2.1 | 64853f2 | release 2.0's design with a bench that reaches every verification place; both levels signed off (run signoff-09) |
| 2.0 | dae5e77 | the low-power spin, both levels from the RTL (also built at 206800b and f20993a, with the same layouts) |
| 1.1 | 839cd0d | ECO 1 (HANDOVER interrupt) on the routed 1.0 top |
| 1.0 | a5aed11 | the first release |

A release is named by its commit, and the repository carries no release tags (`git tag release-3.3 d9b77b1` makes one in a clone). Releases 3.2, 3.1, 3.0, 2.1, 2.0, 1.1 and 1.0 stay buildable from their commits: `git checkout 8925563` (or `d894aaa`, `4449b67`, `64853f2`, `dae5e77`, `839cd0d`, `a5aed11`) and `make signoff` in that checkout rebuild them, with their own documents, ECO patches and configurations. Release 2.0 folds ECO 1, so its patches and its configuration are not in the current tree.

## Documents

- `doc/plan.rst`: the specification, with the floorplan, clocking, budgets, sizes, power, the 125 MHz speed grade, the ECO flows, the spare cells and the mends of release 3.2.
- `doc/interface.rst`: ports, registers and behaviour at the ports, complete enough to verify from.
- `doc/integration.rst`: notes for the chip team that takes the block: views, the spare map and metal-only changes, pins, supplies, fill, clocks and gating, resets, budgets, scan and BIST.
- `doc/release.rst`: the release notes of releases 3.3, 3.2, 3.1, 3.0, 2.1, 2.0, 1.1 and 1.0.
- `doc/design_review.rst`: findings of the plan's reviews, the clocking changes' among them, and the tests or runs that cover them.
- `tb/README.rst`: the testbench runs, the crossing probe, the SRAM models with their fault option, and the mutants with the reasons of every survivor.
- `runs/`: the run table (`runs/runs.csv`), the sign-off record (`runs/signoff.csv`) and a record of each run that decided something.
- `tools/README.rst`: which tool runs each step, with versions. Every tool name and command line lives in `tools/`.

## Tools

The build needs the sign-off command `signoff`, and the synthesis tool, router, simulator and equivalence checker named in `tools/`. It also needs OpenROAD (pictures), KLayout with its Python module (the GDS merge and the fill), Verilator, ImageMagick, Python 3 with pytest, `jq`, GNU make and `patch` (the broadcast check's fault patches), and the IHP SG13G2 kit under `$PDK_ROOT` with the flow platform under `$FLOW_HOME`. The ECO flows at commit acb3a07 also need the SMT solver Z3.

## Building and testing

`build/` is a plain folder or a link to a cache folder. Nothing in it is committed, and every stage, view, GDS and picture is redone when the content of its inputs changes, never for a newer file date alone, so a fresh clone beside a kept build remakes nothing. The GDS files carry no time stamps, so an unchanged layout writes the same bytes. Keep one thread count (`THREADS`, 8 by default) for a build, since it is part of each stage's inputs.

| command | what it does |
|---|---|
| `bash .ci/run` | what CI runs: sign-off's lock, design, bench, coverage and mutant groups at both levels, the lock and design groups of the 125 MHz grade, the tile through global placement with its equivalence proof and a proof that rejects a changed gate, early sign-off at both levels and both grades, the floorplan check and its failing case, the model's tests, the own checks' failing cases, the four-state check, the APB reset against the crossing with path delays, the span window's check at both periods and the broadcast's issue-spacing check |
| `make tile-final tile-gds` | the tile from RTL to its filled GDS |
| `make top-final top-gds` | the top from RTL to its filled GDS, against the tile's views (run it in its own make call once the tile's views exist) |
| `make views` | every hand-off view of both levels (`make tile-views`, `make top-views` for one) |
| `make signoff` | both levels to GDS and views, `signoff run` on the tile and then the top at 115 MHz and at 125 MHz, and the own checks (`make checks`) |
| `make checks` | the own checks: four-state, the APB reset against the crossing, span window, broadcast issue spacing, scan shift, TopMetal2 spacing, IR split, outline, flat timing, views and spare maps |
| `make power-groups`, `make power-whole-run`, `make clock-tree-report`, `make verify-places` | after `make signoff`: power by unit and group, power over the whole workload run, each clock tree's gates, buffers, insertion delay and skew, and the verification places that the bench reaches |
| `python3 -m pytest -q model tests/checks scripts` | the reference model and the own checks, each seen to fail on a bad input |
| `python3 -m pytest -q tests/eco` | the metal-only ECO flow's scripts on small inputs (outside CI; the flow itself runs at commit acb3a07) |
