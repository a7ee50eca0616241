# Crenel-LCR

Crenel-LCR is the long-code handover resolver of a data-relay user transponder. Once tracking holds the short code, it correlates the range rail against all 256 epoch-aligned phases of the long code, keeps the four strongest, dwells again on those four and confirms a winner when it beats the runner-up by a programmable ratio. The winner's phase index goes back to tracking, which loads it at the next epoch.

The block is hardened on IHP SG13G2 at 115 MHz in two levels: four copies of the correlator tile `lcr_tile` (64 hypotheses each, five lanes) under the top `crenel_lcr`, which holds the long-code feeder (eight 512 x 64 SRAMs), the sample broadcast, the energy store (one 256 x 32 SRAM), search and verification, the handover, the APB4 slave and the SRAM BIST. Release 3.0 builds one layout at each level that also meets `core_clk` at 125 MHz, and signs it off twice: at 115 MHz against the requirements, and at 125 MHz as a speed grade.

![Routed top of run signoff-10: the four tiles in two rows around the spine, the feeder SRAM pairs above them and in the east strip](doc/pictures/crenel_lcr.png)

## Status

Release 3.0 is what we hand over: the function of release 2.1 at every port and register, with both levels built anew from the RTL for `core_clk` at 8.000 ns ("Crenel-LCR plan", section "Speed grade"). Its sources are those of commit 4449b67. `make signoff SIGNOFF_FLAGS=--record` in a clean checkout of that commit built both levels from the RTL to filled GDS and views, ran the sign-off command on the tile and the top at 115 MHz and at 125 MHz, and then the own checks (run signoff-10, record `runs/signoff-10.rst`). **Both levels are signed off at 115 MHz and at 125 MHz**: all four configurations ended SIGNOFF PASS, and every own check passed. The release note is `doc/release.rst`, and the plan's review is `doc/design_review.rst` (rows 28 to 41).

| level | configuration | period | sign-off verdict (signoff-10) | release run on that build |
|---|---|---|---|---|
| `lcr_tile` | `signoff/lcr_tile.toml` | 8.695 ns | SIGNOFF PASS, 27 checks passed | `--release`: SIGNOFF PASS, 29 checks passed |
| `lcr_tile` | `signoff/lcr_tile_125.toml` | 8.000 ns | SIGNOFF PASS, 27 checks passed | `--release`: SIGNOFF PASS, 29 checks passed |
| `crenel_lcr` | `signoff/crenel_lcr.toml` | 8.695 ns | SIGNOFF PASS, 29 checks passed | `--release`: SIGNOFF PASS, 31 checks passed |
| `crenel_lcr` | `signoff/crenel_lcr_125.toml` | 8.000 ns | SIGNOFF PASS, 29 checks passed | `--release`: SIGNOFF PASS, 31 checks passed |

The release runs were made on that build from the project's checkout at commit c78c452 (4449b67 with the recorded figures and pictures), with the locked files beside it, each with its own output folder, and each top run given the tile run of its own frequency (`-D tile_run=...`). CI (`.ci/run`) passed at commit aa70953 in a fresh clone with an empty home folder and the locked files beside it: 20 steps passed, none failed, in 11 min 42 s, with a top release run sharing the machine. It passed again at commit ccc0c76, alone on the machine: 20 passed in 12 min 2 s.

The 125 MHz configurations read the same design, bench and layouts as the 115 MHz ones, and the bench runs its workload at 8.000 ns for their power. The grade is therefore exercised by static timing and power alone, which is also all that CI runs for it (lock, design and early sign-off). Each top configuration names the tile run of its own frequency, whose report it reads for its levels check and the tiles' power. The bench is release 2.1's, locked and unchanged, and `tb/pending` holds only the locked row that lets an item be listed; nothing is listed under it.

Timing at the slow corner in signoff-10 (sign-off's worst slack; `core_clk` registers alone by `scripts/endpoints.py` on the same extraction; 2.1 from signoff-09):

| level | 2.1 at 115 MHz | 3.0 at 115 MHz | 3.0 at 125 MHz | hold at fast, 3.0 |
|---|---|---|---|---|
| `lcr_tile` | +0.319 ns | +0.545 ns (registers +0.545 ns) | +0.225 ns | +0.094 ns |
| `crenel_lcr` | +0.182 ns | +0.627 ns (registers +0.756 ns; the worst path is a tile scan output to the south edge) | +0.061 ns | +0.100 ns |

Power in operation over the workload's 1,000-chip span, and over the whole workload run (`make power-whole-run`, at 115 MHz). The 125 MHz figures come from the grade's own sign-off, with the workload run at 8.000 ns:

| level | goal | 2.1 at 115 MHz | 3.0 at 115 MHz | 3.0 at 125 MHz | whole run, 2.1 | whole run, 3.0 |
|---|---|---|---|---|---|---|
| `lcr_tile` | at most 5.0 mW | 3.625 mW | 3.618 mW | 3.728 mW | 1.970 mW | 1.917 mW |
| `crenel_lcr`, each tile at its own span figure | at most 30.0 mW | 18.630 mW | 18.515 mW | 19.225 mW | 12.074 mW | 11.775 mW |

Open or unchecked:

- The top's grade margin is thin: +0.061 ns at 125 MHz on the feeder's SRAM reads of pair 3, where the access time leaves 0.58 ns, and +0.064 ns on the early-to-early path from `u_trk_if.chip_in` through the handover logic in the east to `u_handover.trk_phase`. No region for the feeder's read registers was tried in 3.0 (a region over the pair channels overflowed routing in run crenel_lcr-04).
- Detailed routing of the 3.0 top started with 210 gcell edges over capacity by 1,295 tracks (0.3% of the die, mostly in the 40 um channel east of tile 1; 2.1 had 6 tracks), because the layout ran through in one make call without a stop at global routing. The router cleared them, and sign-off's routing and DRC groups pass (record grade-02). The cause in that channel was not taken further.
- The bench's time was near sign-off's 40 s in 2.1 on this machine, whose speed moves by half between runs (27.7 to 41.1 s at the tile for one bench). In signoff-10 the twelve runs took 33.9 s at the tile and 38.0 s at the top, and in the release runs 36.5 and 42.2 s at the tile (sign-off noted the 125 MHz tile's 42 s as over 40 s) and 37.8 and 34.2 s at the top, each with other runs sharing the machine. **Not held in every run.**
- Weak points of the bench, each listed in `tb/README.rst`: every verification place is reached once, with sums of at most 39 in magnitude; in 16 of the sweep's 32 steps lanes 0 and 3 take the same code; no case has two different verification energies above 65,535; the errors run's "abort in CLEAR" reaches the core in WAIT; the cut BISTs fall in elements 1 and 3 only.
- Sign-off's proof of tile mutant 1 (the dump gate held open) runs under a fixed CPU limit of 11 s, which `patience` does not raise, and is stopped at it in most runs. The tile meets its bar without it.
- The ECO flow (`flow/crenel_lcr_eco.mk`) ran on the routed 3.0 top with its flow-test patch (run crenel_lcr_eco-03), where its held timing repair ran on a gated top for the first time. It still copies whole fan-in cones and adds no clock or reset buffer.
- The metal-only ECO flow (`flow/crenel_lcr_eco_metal.mk`) ran the flow-test patch on a trial build of the 3.1 top (run crenel_lcr_eco-04): 28 spares rewired, 68 nets rerouted, no cell added or moved, and sign-off's frozen, equivalence and timing groups passed at both periods (+0.750 and +0.055 ns). It changed nine masks, Metal5 and Via4 among them, where the plan counts seven, and DRC, LVS and the other groups were not run on it.
- The 125 MHz power figures rest on the same bench, run at 8.000 ns; the grade's IR drop is sign-off's at that power.
- Carried: the top's Activ density is 35.30% against the kit's 35% minimum (2.1: 35.24%), so the chip must meet the whole-die minimum with its own fill; the reasoning-only weakness of a core reset in the cycle after a finished table write; the HANDOVER checks' open cases ("Crenel-LCR release notes", section "Release 1.1"); the top's static drop counts each tile as one figure, no dynamic drop was analysed, and at-speed capture has no constraints (the fall of `scan_en` before capture is untimed); the tracking outputs' 2 ns minimum outside delay in shift mode. The strict antenna deck (diodes not counted) runs by hand, outside make: no marker on the signoff-10 top GDS, tiles included (17 min 32 s).

## Targets and results

Figures come from run signoff-10 (`make signoff SIGNOFF_FLAGS=--record` in a clean checkout of commit 4449b67) unless the last column names another run. The 2.1 columns are run signoff-09 (commit 64853f2). The grade's column holds the 3.0 layout at 125 MHz.

| target | specification | tile 2.1 | tile 3.0 | top 2.1 | top 3.0 | 3.0 at 125 MHz (tile / top) | source |
|---|---|---|---|---|---|---|---|
| `core_clk` at slow, 1.08 V, 125 C | setup slack >= 0, 0.261 ns uncertainty, 5% OCV | +0.319 ns | +0.545 ns | +0.182 ns | +0.627 ns | +0.225 / +0.061 ns | sign-off |
| flat timing across the tile boundary | setup and hold slack >= 0 | alone as above | alone as above | +0.182 / +0.100 ns | setup +0.745 ns (across the boundary +2.459 ns), hold +0.100 ns | setup +0.050 ns (across the boundary +1.764 ns), hold +0.100 ns | `make check-flat-timing` |
| hold, 50 ps uncertainty, also at fast | hold slack >= 0 | +0.082 ns | +0.094 ns | +0.099 ns | +0.100 ns | +0.094 / +0.100 ns | sign-off |
| recovery of the core reset | recovery slack >= 0 | met | met | met | met (+1.79 ns) | met (+0.41 / +1.09 ns) | sign-off |
| `apb_clk` 40 MHz, asynchronous | crossings bounded to one `core_clk` period and listed | | | 8 of 8 | 8 of 8 | 8 of 8 | sign-off |
| scan shift at 25 MHz | setup and hold slack >= 0 | +16.797 / +0.082 ns | +16.910 / +0.094 ns | +10.128 / +0.099 ns | +12.128 / +0.100 ns | as at 115 MHz | sign-off |
| tracking ports | 5.65 ns outside, from the `core_clk` pin | | | met; early branch 0.341 ns | met; early branch 0.455 ns (bound 0.6 ns) | met | sign-off, top's final stage |
| APB, scan ports | 11 ns, 20 ns outside | met | met | met | met | met | sign-off |
| tile outline | rectangle 2:1 at 52% | 937.92 x 468.72 um, 51.9% | 937.92 x 468.72 um, 51.8% placed | | | | outline check |
| top outline | about 2:1, channels at most 40 um | | | 3,273.60 x 1,636.74 um | 3,273.60 x 1,636.74 um | | outline check |
| outline goal | die at most 483,400 / 5,558,000 um2 | 439,622 um2 | 439,622 um2 | 5,358,032 um2 | 5,358,032 um2 | | sign-off goals |
| power in operation (span) | goal: at most 5.0 / 30.0 mW | 3.625 mW | 3.618 mW | 18.630 mW | 18.515 mW | 3.728 mW / 19.225 mW | sign-off power and goals |
| power over the whole workload run | | 1.970 mW | 1.917 mW | 12.074 mW | 11.775 mW | | `make power-whole-run` |
| static IR drop | 2% per rail, 1% a level | 0.020% | 0.015% | 0.035% | 0.042% | 0.016% / 0.042%125 | sign-off, IR split check |
| metal density, DRC and LVS | the kit's rules with fill, no waiver | pass | pass | pass (Activ 35.24%) | pass (Activ 35.30%) | | sign-off |
| scan chains | at most 400 flops each | 5 of up to 340 | 5 of up to 340 | 8 of up to 388, one of 96 | 8 of up to 388, one of 96 | | scan check |
| throughput | 3.08 Mchips/s at two samples a chip | 3,080 kchips/s | 3,080 kchips/s | 3,080 kchips/s | 3,080 kchips/s | | sign-off bench, workload run |
| size | tile about 16,000 cells, top about 9,000 (plan corrected to 15,400) | 12,993 synthesized | 12,973 synthesized | 13,791 synthesized | 13,455 synthesized | | sign-off size check |
| cell area (sign-off's figure) | | 237,269 um2 | 239,737 um2 | 383,163 um2 | 386,188 um2 | | flow, sign-off |
| clock trees | gated, skew within the port bounds | 75 gates, 430 buffers | 75 gates, 463 buffers | 46 gates, 823 buffers | 46 gates, 765 buffers | | `make clock-tree-report` |
| coverage | 90% of lines and branches | 100% / 100% | 100% / 100% | 99.8% / 99.5% | 99.8% / 99.5% | | sign-off |
| mutants | 85% of 30, 70% of 20 in control | 90% / 75% | 90% / 75% | 100% / 90% | 100% / 90% | | sign-off |
| bench time | all runs under 40 s together | 27.7 s | 33.9 s (31.7 s in the grade's run; 42.2 s in its release run), **not held in every run** | 24.7 s | 38.0 s (33.5 s in the grade's run) | | sign-off bench |
| hand-off views | LEF, Liberty, netlists, SPEF, SDC (and the grade's SDC), scan description | pass | view check passes; the grade's SDC added | pass | view check passes; the grade's SDC added | | `make views`, `make check-views` |
| sign-off | SIGNOFF PASS at every level | PASS | SIGNOFF PASS, 27 checks passed | PASS | SIGNOFF PASS, 29 checks passed | SIGNOFF PASS, 27 checks passed / SIGNOFF PASS, 29 checks passed | sign-off |

## Releases

| release | commit | what it is |
|---|---|---|
| 3.0 | 4449b67 | release 2.1's function, both levels built anew for a 125 MHz grade; signed off at 115 MHz and 125 MHz on the same layouts (run signoff-10) |
| 2.1 | 64853f2 | release 2.0's design with a bench that reaches every verification place; both levels signed off (run signoff-09) |
| 2.0 | dae5e77 | the low-power spin, both levels from the RTL (also built at 206800b and f20993a, with the same layouts) |
| 1.1 | 839cd0d | ECO 1 (HANDOVER interrupt) on the routed 1.0 top |
| 1.0 | a5aed11 | the first release |

A release is named by its commit, and the repository carries no release tags (`git tag release-3.0 4449b67` makes one in a clone). Releases 2.1, 2.0, 1.1 and 1.0 stay buildable from their commits: `git checkout 64853f2` (or `dae5e77`, `839cd0d`, `a5aed11`) and `make signoff` in that checkout rebuild them, with their own documents, ECO patches and configurations. Release 2.0 folds ECO 1, so its patches and its configuration are not in the current tree.

## Documents

- `doc/plan.rst`: the specification, with the floorplan, clocking, budgets, sizes, power, the 125 MHz speed grade and the ECO flow.
- `doc/interface.rst`: ports, registers and behaviour at the ports, complete enough to verify from.
- `doc/integration.rst`: notes for the chip team that takes the block: views, pins, supplies, fill, clocks and gating, resets, budgets, scan and BIST.
- `doc/release.rst`: the release notes of releases 3.0, 2.1, 2.0, 1.1 and 1.0.
- `doc/design_review.rst`: findings of the plan's reviews, the clocking changes' among them, and the tests or runs that cover them.
- `tb/README.rst`: the testbench runs, the SRAM models with their fault option, and the mutants with the reasons of every survivor.
- `runs/`: the run table (`runs/runs.csv`), the sign-off record (`runs/signoff.csv`) and a record of each run that decided something.
- `tools/README.rst`: which tool runs each step, with versions. Every tool name and command line lives in `tools/`.

## Tools

The build needs the sign-off command `signoff`, and the synthesis tool, router, simulator and equivalence checker named in `tools/`. It also needs OpenROAD (pictures), KLayout with its Python module (the GDS merge and the fill), Verilator, ImageMagick, Python 3 with pytest, `jq`, GNU make, `patch` and the SMT solver Z3 (the ECO flow), and the IHP SG13G2 kit under `$PDK_ROOT` with the flow platform under `$FLOW_HOME`.

## Building and testing

`build/` is a plain folder or a link to a cache folder. Nothing in it is committed, and every stage, view, GDS and picture is redone when the content of its inputs changes, never for a newer file date alone, so a fresh clone beside a kept build remakes nothing. The GDS files carry no time stamps, so an unchanged layout writes the same bytes. Keep one thread count (`THREADS`, 8 by default) for a build, since it is part of each stage's inputs.

| command | what it does |
|---|---|
| `bash .ci/run` | what CI runs (about 12 to 18 minutes on 8 threads): sign-off's lock, design, bench, coverage and mutant groups at both levels, the lock and design groups of the 125 MHz grade, the tile through global placement with its equivalence proof and a proof that rejects a changed gate, early sign-off at both levels and both grades, the floorplan check and its failing case, the model's tests, the own checks' failing cases, the four-state check, the span window's check at both periods and the broadcast's issue-spacing check |
| `make tile-final tile-gds` | the tile from RTL to its filled GDS |
| `make top-final top-gds` | the top from RTL to its filled GDS, against the tile's views (run it in its own make call once the tile's views exist) |
| `make views` | every hand-off view of both levels (`make tile-views`, `make top-views` for one) |
| `make signoff` | both levels to GDS and views, `signoff run` on the tile and then the top at 115 MHz and at 125 MHz, and the own checks (`make checks`) |
| `make checks` | the own checks: four-state, span window, broadcast issue spacing, scan shift, TopMetal2 spacing, IR split, outline, flat timing, views |
| `make power-groups`, `make power-whole-run`, `make clock-tree-report`, `make verify-places` | after `make signoff`: power by unit and group, power over the whole workload run, each clock tree's gates, buffers, insertion delay and skew, and the verification places that the bench reaches |
| `make eco-final ECO_PATCH=FILE` | the ECO flow on the routed top of the current release; `ECO_NAME` prefixes the new cells (the patch's file name by default) |
| `make eco-metal-final eco-metal-gds eco-metal-signoff-config ECO_PATCH=FILE` | the metal-only ECO on the routed top from its spare cells: the changed logic, its mapping onto the spare kinds, the spares chosen, the database rewired and routed, timing at both periods, the GDS refilled on the changed metal layers and the ECO's sign-off configurations, all in `build/crenel_lcr_eco_metal/` (`ECO_BASE` names another routed top; `ECO_NAME` prefixes the new nets) |
| `python3 -m pytest -q model tests/checks scripts` | the reference model and the own checks, each seen to fail on a bad input |
