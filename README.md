# Crenel-LCR

Crenel-LCR is the long-code handover resolver of a data-relay user transponder. Once tracking holds the short code, it correlates the range rail against all 256 epoch-aligned phases of the long code, keeps the four strongest, dwells again on those four and confirms a winner when it beats the runner-up by a programmable ratio. The winner's phase index goes back to tracking, which loads it at the next epoch.

The block is hardened on IHP SG13G2 at 115 MHz in two levels: four copies of the correlator tile `lcr_tile` (64 hypotheses each, five lanes) under the top `crenel_lcr`, which holds the long-code feeder (eight 512 x 64 SRAMs), the sample broadcast, the energy store (one 256 x 32 SRAM), search and verification, the handover, the APB4 slave and the SRAM BIST. Release 3.0 built one layout at each level that also meets `core_clk` at 125 MHz, signed off twice: at 115 MHz against the requirements, and at 125 MHz as a speed grade. Release 3.1 keeps that function and both grades and puts spare cells into the base layers of both levels, so that a late fix can be made in the metal layers alone.

![Routed top of run signoff-11: the four tiles in two rows around the spine, the feeder SRAM pairs above them and in the east strip, SRAM 7 facing the spine and the energy store east of it](doc/pictures/crenel_lcr.png)

## Status

Release 3.1 is what we hand over: the function of release 3.0 at every port and register, its RTL, memories, interface, locked bench and both grades, with 174 spare cells in each tile and 632 at the top in clusters by unit, and the top's floorplan changed beside tile 1 ("Crenel-LCR plan", section "Spare cells and metal-only ECOs"). Its sources are those of commit d894aaa. `make signoff SIGNOFF_FLAGS=--record` in a clean checkout of that commit built both levels from the RTL to filled GDS and views, ran the sign-off command on the tile and the top at 115 MHz and at 125 MHz, and then the own checks (run signoff-11, record `runs/signoff-11.rst`, exit 0 in 94 min 15 s). **Both levels are signed off at 115 MHz and at 125 MHz with the spares in place**: all four configurations ended SIGNOFF PASS, and every own check passed, the spare maps among them. The release note is `doc/release.rst`, and the plan's review is `doc/design_review.rst` (rows 42 to 63).

| level | configuration | period | sign-off verdict (signoff-11) | release run on that build |
|---|---|---|---|---|
| `lcr_tile` | `signoff/lcr_tile.toml` | 8.695 ns | SIGNOFF PASS, 27 checks passed | `--release`: SIGNOFF PASS, 29 checks passed |
| `lcr_tile` | `signoff/lcr_tile_125.toml` | 8.000 ns | SIGNOFF PASS, 27 checks passed | `--release`: SIGNOFF PASS, 29 checks passed |
| `crenel_lcr` | `signoff/crenel_lcr.toml` | 8.695 ns | SIGNOFF PASS, 29 checks passed | `--release`: SIGNOFF PASS, 31 checks passed |
| `crenel_lcr` | `signoff/crenel_lcr_125.toml` | 8.000 ns | SIGNOFF PASS, 29 checks passed | `--release`: SIGNOFF PASS, 31 checks passed |

The release runs were made on that build from the project's checkout at commit 6f3c67a (d894aaa with the recorded figures and pictures), with the locked files beside it, one after another, each with its own output folder, and each top run given the release run of the tile at its own frequency (`-D tile_run=...`). CI (`.ci/run`) passed at commit 6f3c67a in a fresh clone with an empty home folder and the locked files beside it: 20 steps passed, none failed, in 14 min 23 s, with the release runs sharing the machine. It passed again at commit a5c62eb, with the metal-only ECO's sign-off sharing the machine: 20 passed in 11 min 20 s.

The build machine was then replaced by another of the same kind (Debian 13, the same tool versions). `make signoff SIGNOFF_FLAGS=--record` in a clean checkout of commit c05e45a, whose layout and sign-off inputs are those of d894aaa, rebuilt release 3.1 there: exit 0 in 51 min 25 s, SIGNOFF PASS in all four configurations, and every figure that sign-off records equal to signoff-11's (run signoff-12, record `runs/signoff-12.rst`). CI passed there at c05e45a (20 passed, none failed, in about 6 minutes) and again at 8f62504, with these records (20 passed in 5 min 44 s), and at c64b251 (20 passed in 6 min 27 s). `signoff run --release` passed on that build in all four configurations (29, 29, 31 and 31 checks), from the project's checkout with the locked files beside it, each top reading its own tile's release run.

The spares: in each cluster two scan flops with reset on the scan chains and on a free-running leaf of their clock, four `nand2`, four `nor2`, three `inv`, two `a21oi`, two `o21ai`, two `mux2`, an `xor2`, a `buf_4`, antenna diodes and tie cells; three flops on the tracking registers' early branch with eight delay cells; two flops on `apb_clk`. Each level's hand-off views add a spare map (`lcr_tile_spares.csv`, `crenel_lcr_spares.csv`) that the view check reads against the final DEF. The top's global routing left 6 tracks over capacity, none in the channel beside tile 1 (3.0: 1,018 tracks, 932 of them there), and the flow now stops before detailed routing above 100 tracks (record crenel_lcr-09, where it stopped a trial at 647). The metal-only ECO flow made the flow-test patch (STATUS bit 9, which no release takes) from 28 spares on the routed 3.1 top, with no cell added, moved or resized, and its whole sign-off passed at both periods with the base layers frozen (run crenel_lcr_eco-04).

The bench is release 2.1's, locked and unchanged, and `tb/pending` holds only the locked row that lets an item be listed; nothing is listed under it. The 125 MHz configurations read the same design, bench and layouts as the 115 MHz ones, and the bench runs its workload at 8.000 ns for their power, so the grade is exercised by static timing and power alone, which is also all that CI runs for it.

Timing at the slow corner (sign-off's worst slack; 3.0 from signoff-10):

| level | 3.0 at 115 MHz | 3.1 at 115 MHz | 3.0 at 125 MHz | 3.1 at 125 MHz | hold at fast, 3.1 |
|---|---|---|---|---|---|
| `lcr_tile` | +0.545 ns | +0.622 ns | +0.225 ns | +0.170 ns (a lane's select into the register file) | +0.105 ns |
| `crenel_lcr` | +0.627 ns | +0.760 ns | +0.061 ns | +0.065 ns (the feeder read of SRAM 4) | +0.122 ns |

Power in operation over the workload's 1,000-chip span, and over the whole workload run (`make power-whole-run`, at 115 MHz):

| level | goal | 3.0 at 115 MHz | 3.1 at 115 MHz | 3.1 at 125 MHz | whole run, 3.0 | whole run, 3.1 |
|---|---|---|---|---|---|---|
| `lcr_tile` | at most 5.0 mW | 3.618 mW | 3.862 mW | 3.989 mW | 1.917 mW | 2.125 mW |
| `crenel_lcr`, each tile at its own span figure | at most 30.0 mW | 18.515 mW | 20.446 mW | 21.304 mW | 11.775 mW | 13.564 mW |

Open or unchecked:

- The spares cost more power than planned: 0.244 mW a tile and 1.931 mW at the top over the span (plan: about 0.05 and 0.6 mW). The spare flops cost what was counted; the clock trees grew by 0.17 mW a tile and 0.71 mW at the top, because the tree builder balanced the clusters' leaves against the rest. Spare flops behind a clock gate with its enable tied off were not tried. By reasoning only: the tree would still have to reach each cluster's gate, so such gates would save about the spare flops' own clock power less the gates' (the spare flops cost 0.059 mW a tile and 0.219 mW at the top, with one gate for two or three flops in each cluster), not the trees' growth.
- The grade margins stay thin: +0.065 ns at the top (the feeder read of SRAM 4) and +0.170 ns in the tile, 0.055 ns below 3.0's.
- The metal-only ECO changes nine masks (Metal1 to Metal5, Via1 to Via4) for the flow-test patch where the plan counts seven, because two nets of the start that gain a spare's input already run on Metal5 and the router joins the branch there. The flow now stops before the GDS when a change touches a layer outside `ECO_MASKS` (by default the routing layers and the cuts between them, seven masks), and it stopped so on the flow-test patch (run crenel_lcr_eco-05); with `ECO_MASKS=Metal1-Metal5` it passes. The branch on Metal5 itself is not mended (design review row 53). The ECO's whole sign-off passed at both periods (SIGNOFF PASS crenel_lcr_eco_metal and crenel_lcr_eco_metal_125, 31 checks each, runs crenel_lcr_eco-04 and -05), with `[frozen]` keeping the base layers, placement, clock tree, ports, pins, outline and the unchanged layers, and the top's own checks and views passed on the ECO database (crenel_lcr_eco-05: scan shift through 29 chains, TopMetal2, IR split, outline, views, the spare map of free and taken spares, flat timing +0.741 / +0.046 ns at 115 / 125 MHz).
- The tile's spares have no ECO flow of their own: a tile change would take the metal-only steps on the routed tile with a configuration of its own, which this release does not show.
- After a change, the spare map lists the spares left free and a second file those taken, with the net on each pin (`make eco-metal-views`, crenel_lcr_eco-05). A database changed by hand, outside the ECO flow, gets these only by running `scripts/spare_map.py --used` on its DEF.
- The bench's time was near sign-off's 40 s on the earlier machine, whose speed moved between runs: in signoff-11 the twelve runs took 36.3 s at the tile and 38.7 s at the top, and in the release runs 31.0 and 36.7 s at the tile and 35.1 and 32.3 s at the top. On the replacement machine they took 19.1 to 21.8 s (signoff-12); the bench itself is unchanged, so a slower machine brings the margin back.
- Weak points of the bench, each listed in `tb/README.rst`: every verification place is reached once, with sums of at most 39 in magnitude; in 16 of the sweep's 32 steps lanes 0 and 3 take the same code; no case has two different verification energies above 65,535; the errors run's "abort in CLEAR" reaches the core in WAIT; the cut BISTs fall in elements 1 and 3 only.
- Sign-off's proof of tile mutant 1 (the dump gate held open) runs under a fixed CPU limit of 11 s, which `patience` does not raise, and was stopped at it in most runs on the earlier machine (signoff-11: 27 of 30 caught). On the replacement machine it ended equivalent in both tile runs of signoff-12 (28 of 30 caught, 3 equivalent); the limit is unchanged, so a slower machine can leave it undecided again. The tile meets its bar either way.
- The cone-copying ECO flow (`flow/crenel_lcr_eco.mk`) stays for changes that the spares cannot hold. It was last run on the 3.0 top (run crenel_lcr_eco-03); it copies whole fan-in cones and adds no clock or reset buffer.
- Carried: the top's Activ density is 35.42% against the kit's 35% minimum (3.0: 35.30%), so the chip must meet the whole-die minimum with its own fill; the reasoning-only weakness of a core reset in the cycle after a finished table write; the HANDOVER checks' open cases ("Crenel-LCR release notes", section "Release 1.1"); the top's static drop counts each tile as one figure, no dynamic drop was analysed, and at-speed capture has no constraints (the fall of `scan_en` before capture is untimed); the tracking outputs' 2 ns minimum outside delay in shift mode. The strict antenna deck (diodes not counted) runs by hand, outside make: no marker on the signoff-11 top GDS, tiles included (18 min 5 s), nor on the flow-test ECO's GDS of crenel_lcr_eco-05 (7 min 9 s).

## Targets and results

Figures come from run signoff-11 (`make signoff SIGNOFF_FLAGS=--record` in a clean checkout of commit d894aaa) unless the last column names another run. The 3.0 columns are run signoff-10 (commit 4449b67). The grade's column holds the 3.1 layout at 125 MHz.

| target | specification | tile 3.0 | tile 3.1 | top 3.0 | top 3.1 | 3.1 at 125 MHz (tile / top) | source |
|---|---|---|---|---|---|---|---|
| `core_clk` at slow, 1.08 V, 125 C | setup slack >= 0, 0.261 ns uncertainty, 5% OCV | +0.545 ns | +0.622 ns | +0.627 ns | +0.760 ns | +0.170 / +0.065 ns | sign-off |
| flat timing across the tile boundary | setup and hold slack >= 0 | alone as above | alone as above | setup +0.745 ns, hold +0.100 ns | setup +0.750 ns (across the boundary +2.907 ns), hold +0.122 ns | setup +0.055 ns (across the boundary +2.212 ns), hold +0.122 ns | `make check-flat-timing` |
| hold, 50 ps uncertainty, also at fast | hold slack >= 0 | +0.094 ns | +0.105 ns | +0.100 ns | +0.122 ns | +0.105 / +0.122 ns | sign-off |
| recovery of the core reset | recovery slack >= 0 | met | met (+0.62 ns) | met (+1.79 ns) | met (+1.08 ns) | met (+0.41 / +0.39 ns) | sign-off |
| `apb_clk` 40 MHz, asynchronous | crossings bounded to one `core_clk` period and listed | | | 8 of 8 | 8 of 8 | 8 of 8 | sign-off |
| scan shift at 25 MHz | setup and hold slack >= 0 | +16.910 / +0.094 ns | +16.987 / +0.105 ns | +12.128 / +0.100 ns | +12.246 / +0.122 ns | as at 115 MHz | sign-off |
| tracking ports | 5.65 ns outside, from the `core_clk` pin | | | met; early branch 0.459 ns, 17 flops | met; early branch 0.443 ns, 20 flops (bound 0.6 ns) | met | sign-off, `make clock-tree-report` |
| APB, scan ports | 11 ns, 20 ns outside | met | met | met | met | met | sign-off |
| tile outline | rectangle 2:1 at 52% | 937.92 x 468.72 um, 51.8% placed | 937.92 x 468.72 um, 52.4% placed with the spares | | | | outline check |
| top outline | about 2:1, channels at most 40 um | | | 3,273.60 x 1,636.74 um | 3,273.60 x 1,636.74 um | | outline check |
| outline goal | die at most 483,400 / 5,558,000 um2 | 439,622 um2 | 439,622 um2 | 5,358,032 um2 | 5,358,032 um2 | | sign-off goals |
| power in operation (span) | goal: at most 5.0 / 30.0 mW | 3.618 mW | 3.862 mW | 18.515 mW | 20.446 mW | 3.989 mW / 21.304 mW | sign-off power and goals |
| power over the whole workload run | | 1.917 mW | 2.125 mW | 11.775 mW | 13.564 mW | | `make power-whole-run` |
| static IR drop | 2% per rail, 1% a level | 0.015% | 0.019% | 0.042% | 0.043% | 0.020% / 0.046% | sign-off, IR split check |
| metal density, DRC and LVS | the kit's rules with fill, no waiver | pass | pass | pass (Activ 35.30%) | pass (Activ 35.42%) | | sign-off |
| global routing | at most 100 tracks over capacity (plan) | 6 | 10 | 1,018 | 6 | | the global-route stages |
| spare cells | the plan's clusters, in the final databases | none | 174 in 6 clusters | none | 632 in 22 clusters | | spare maps, `make check-views` |
| scan chains | at most 400 flops each | 5 of up to 340 | 5 of up to 343 | 8 of up to 388, one of 96 | 8 of up to 393, one of 98 | | scan check |
| throughput | 3.08 Mchips/s at two samples a chip | 3,080 kchips/s | 3,080 kchips/s | 3,080 kchips/s | 3,080 kchips/s | | sign-off bench, workload run |
| size | tile about 16,000 cells, top about 9,000 (plan corrected to 15,400) | 12,973 synthesized | 12,973 synthesized | 13,455 synthesized | 13,455 synthesized | | sign-off size check |
| cell area (sign-off's figure) | | 239,737 um2 | 242,796 um2 | 386,188 um2 | 425,660 um2 | | sign-off |
| clock trees | gated, skew within the port bounds | 75 gates, 463 buffers | 75 gates, 455 buffers | 46 gates, 765 buffers | 46 gates, 904 buffers | | `make clock-tree-report` |
| coverage | 90% of lines and branches | 100% / 100% | 100% / 100% | 99.8% / 99.5% | 99.8% / 99.5% | | sign-off |
| mutants | 85% of 30, 70% of 20 in control | 90% / 75% | 90% / 75% | 100% / 90% | 100% / 90% | | sign-off |
| bench time | all runs under 40 s together | 33.9 s | 36.3 s (35.2 s in the grade's run) | 38.0 s | 38.7 s (38.0 s in the grade's run) | | sign-off bench |
| hand-off views | LEF, Liberty, netlists, SPEF, SDC (and the grade's SDC), scan description, spare map | pass | view and spare checks pass | pass | view and spare checks pass | | `make views`, `make check-views` |
| sign-off | SIGNOFF PASS at every level | SIGNOFF PASS, 27 checks passed | SIGNOFF PASS, 27 checks passed | SIGNOFF PASS, 29 checks passed | SIGNOFF PASS, 29 checks passed | SIGNOFF PASS, 27 checks passed / SIGNOFF PASS, 29 checks passed | sign-off |

## Releases

| release | commit | what it is |
|---|---|---|
| 3.1 | d894aaa | release 3.0's function and grades, with spare cells in both levels' base layers and the top's floorplan changed beside tile 1 (run signoff-11) |
| 3.0 | 4449b67 | release 2.1's function, both levels built anew for a 125 MHz grade; signed off at 115 MHz and 125 MHz on the same layouts (run signoff-10) |
| 2.1 | 64853f2 | release 2.0's design with a bench that reaches every verification place; both levels signed off (run signoff-09) |
| 2.0 | dae5e77 | the low-power spin, both levels from the RTL (also built at 206800b and f20993a, with the same layouts) |
| 1.1 | 839cd0d | ECO 1 (HANDOVER interrupt) on the routed 1.0 top |
| 1.0 | a5aed11 | the first release |

A release is named by its commit, and the repository carries no release tags (`git tag release-3.1 d894aaa` makes one in a clone). Releases 3.0, 2.1, 2.0, 1.1 and 1.0 stay buildable from their commits: `git checkout 4449b67` (or `64853f2`, `dae5e77`, `839cd0d`, `a5aed11`) and `make signoff` in that checkout rebuild them, with their own documents, ECO patches and configurations. Release 2.0 folds ECO 1, so its patches and its configuration are not in the current tree.

## Documents

- `doc/plan.rst`: the specification, with the floorplan, clocking, budgets, sizes, power, the 125 MHz speed grade, the ECO flows and the spare cells.
- `doc/interface.rst`: ports, registers and behaviour at the ports, complete enough to verify from.
- `doc/integration.rst`: notes for the chip team that takes the block: views, the spare map and metal-only changes, pins, supplies, fill, clocks and gating, resets, budgets, scan and BIST.
- `doc/release.rst`: the release notes of releases 3.1, 3.0, 2.1, 2.0, 1.1 and 1.0.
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
| `make checks` | the own checks: four-state, span window, broadcast issue spacing, scan shift, TopMetal2 spacing, IR split, outline, flat timing, views and spare maps |
| `make power-groups`, `make power-whole-run`, `make clock-tree-report`, `make verify-places` | after `make signoff`: power by unit and group, power over the whole workload run, each clock tree's gates, buffers, insertion delay and skew, and the verification places that the bench reaches |
| `make eco-final ECO_PATCH=FILE` | the ECO flow on the routed top of the current release; `ECO_NAME` prefixes the new cells (the patch's file name by default) |
| `make eco-metal-final eco-metal-gds eco-metal-signoff-config ECO_PATCH=FILE` | the metal-only ECO on the routed top from its spare cells: the changed logic, its mapping onto the spare kinds, the spares chosen, the database rewired and routed, timing at both periods, the GDS refilled on the changed metal layers and the ECO's sign-off configurations, all in `build/crenel_lcr_eco_metal/` (`ECO_BASE` names another routed top; `ECO_NAME` prefixes the new nets) |
| `make eco-metal-views ECO_PATCH=FILE`, `make -k eco-metal-checks ECO_PATCH=FILE` | after `make eco-metal-final eco-metal-gds`: the ECO database's hand-off views, with the spare map of free spares and the list of those the change took, and the top's own checks on it, which read the ECO's sign-off run at 8.695 ns (`ECO_METAL_SIGNOFF`); `ECO_MASKS` names the masks that a change may touch (default: the routing layers `ECO_LAYERS` and the cuts between them) |
| `python3 -m pytest -q model tests/checks scripts` | the reference model and the own checks, each seen to fail on a bad input |
