# Crenel-LCR

Crenel-LCR is the long-code handover resolver of a data-relay user transponder. Once tracking holds the short code, it correlates the range rail against all 256 epoch-aligned phases of the long code, keeps the four strongest, dwells again on those four and confirms a winner when it beats the runner-up by a programmable ratio. The winner's phase index goes back to tracking, which loads it at the next epoch.

The block is hardened on IHP SG13G2 at 115 MHz in two levels: four copies of the correlator tile `lcr_tile` (64 hypotheses each, five lanes) under the top `crenel_lcr`, which holds the long-code feeder (eight 512 x 64 SRAMs), the sample broadcast, the energy store (one 256 x 32 SRAM), search and verification, the handover, the APB4 slave and the SRAM BIST.

![Routed top of run signoff-05: the four tiles in two rows around the spine, the feeder SRAM pairs above them and in the east strip](doc/pictures/crenel_lcr.png)

## Status

Release 2.1 is what we hand over: release 2.0's design, the low-power spin of the 1.1 function, with a bench that reaches every verification place. Its RTL, constraints and flow are those of release 2.0 (commit dae5e77), so both levels come out byte for byte as in 2.0, and its sources are those of commit 64853f2. `make signoff SIGNOFF_FLAGS=--record` in a clean checkout of that commit built both levels from the RTL to filled GDS and views, ran the sign-off command on the tile and then the top, and then the own checks (run signoff-09, record `runs/signoff-09.rst`). **Both levels are signed off.** The release note is `doc/release.rst`, and the bench notes are `tb/README.rst`.

| level | configuration | sign-off verdict (signoff-09) | release run on that build | own checks (signoff-09) |
|---|---|---|---|---|
| `lcr_tile` | `signoff/lcr_tile.toml` | SIGNOFF PASS, 27 checks passed | `--release`: SIGNOFF PASS, 29 checks passed | all pass |
| `crenel_lcr` | `signoff/crenel_lcr.toml` | SIGNOFF PASS, 29 checks passed | `--release`: SIGNOFF PASS, 31 checks passed | all pass |

`tb/pending` has no rows. The bench now loads, updates and writes back all 1,024 tile, lane and entry places of verification (211 in release 2.0), and reads the energy store after a BIST cut short by a core reset, so the top catches 30 of 30 mutants of its draw (25 in 2.0) and the tile 27 of 30 (25 in 2.0, or 26 when sign-off's proof of one mutant finished). The release runs were made on that build from a checkout with the locked limits beside it, at commits a34db04 (tile) and ba8dfb7 (top), which add only documents and run records to 64853f2, each with its own output folder. CI (`.ci/run`) passed at commit ba8dfb7 in a fresh clone with an empty home folder and the locked limits beside it: 16 steps passed, none failed, in 11 min 11 s, with the top's release run sharing the machine.

Power in operation, over the workload's 1,000-chip span (signoff-05 for 2.0, repeated to the digit by signoff-06 to signoff-09; the signoff-04 build for 1.1), and over the whole workload run (`make power-whole-run` on the same builds). The workload run and the layouts did not change in 2.1:

| level | goal | release 1.1 | release 2.0 and 2.1 | whole run, 1.1 | whole run, 2.0 and 2.1 |
|---|---|---|---|---|---|
| `lcr_tile` | at most 5.0 mW | 8.83 mW | 3.625 mW | 6.18 mW | 1.970 mW |
| `crenel_lcr`, each tile at its own span figure | at most 30.0 mW | 55.89 mW | 18.630 mW | 45.99 mW | 12.074 mW |

Open or unchecked:

- The bench's time is near sign-off's 40 s on this machine, whose speed moved by half between runs of the same bench on the same day. Sign-off summed the twelve runs' CPU time at 27.7 s at the tile and 24.7 s at the top in signoff-09, and at 41.1 s and 33.8 s in the release runs half an hour later, where it noted the tile's figure as over 40 s. Sign-off runs the twelve at once beside its other groups, so the sum moves with their load too. In signoff-08, with the four-period sweep and the old decision_wide, the tile's sum was 40.8 s, over the 40 s, and two cuts that keep every check followed (`runs/signoff-08.rst`).
- Weak points of the bench, each listed in `tb/README.rst`: every verification place is reached once, with sums of at most 39 in magnitude; in 16 of the sweep's 32 steps lanes 0 and 3 take the same code; no case has two different verification energies above 65,535, so a decision compare cut to 16 bits would pass; the errors run's "abort in CLEAR" reaches the core in WAIT; the cut BISTs fall in elements 1 and 3 only.
- Sign-off's proof of tile mutant 1 (the dump gate held open) runs under a fixed CPU limit of 11 s, which `patience` does not raise, against the "about a minute" after which the command's description counts a proof as undecided. It needs about 10 s and was stopped at the limit in every run but one, signoff-09 among them. The tile meets its bar without it, so no row lists it.
- The ECO flow (`flow/crenel_lcr_eco.mk`) ran on the routed, gated 2.0 top with a flow-test patch that no release takes (run crenel_lcr_eco-02), and met sign-off's timing there. It still copies whole fan-in cones (125 gates and 179 cells for one new flop and one changed bit), adds no clock or reset buffer, and its timing repair has not yet run on a gated top.
- The tile's register-file loop keeps +0.319 ns at the slow corner, against +0.413 ns in 1.1, on a path from a gated far select bit.
- The tile's die follows its smaller 2.0 netlist at the specification's 52% (937.92 x 468.72 um, 120 rows); at 1.1's die of 126 rows it would sit at 47%.
- Carried from 1.1: the top's Activ density is 35.24% against the kit's 35% minimum, so the chip must meet the whole-die minimum with its own fill; the reasoning-only weakness of a core reset in the cycle after a finished table write; the interface's cycle figures measured on the RTL; the HANDOVER checks' open cases ("Crenel-LCR release notes", section "Release 1.1"); the top's static drop counts each tile as one figure, no dynamic drop was analysed, and at-speed capture has no constraints; the tracking outputs' 2 ns minimum outside delay in shift mode. The strict antenna deck (diodes not counted) runs by hand, outside make: no marker on the signoff-05 top GDS (signoff-06 to signoff-09 repeat its layout), tiles included.

## Targets and results

Figures come from run signoff-09 (`make signoff SIGNOFF_FLAGS=--record` in a clean checkout of commit 64853f2) unless the last column names another run. Its databases are those of signoff-05 to signoff-08 (the builds of release 2.0, commits 206800b, f20993a and dae5e77, and of db1c27b), and every sign-off figure that the bench does not make is the same in all of them, so figures taken on the signoff-05 build hold for release 2.1. Release 1.1's are those of signoff-04.

| target | specification | tile, 2.1 | top, 2.1 | 1.1 (tile / top) | source |
|---|---|---|---|---|---|
| `core_clk` 115 MHz at slow, 1.08 V, 125 C | setup slack >= 0, 3% uncertainty, 5% OCV | +0.319 ns | +0.182 ns | +0.413 / +0.068 ns | sign-off |
| flat timing across the tile boundary | setup and hold slack >= 0 | alone as above | setup +0.182 ns (across the boundary +0.391 ns), hold +0.100 ns | top +0.115 / +0.096 ns | `make check-flat-timing` |
| hold, 50 ps uncertainty, also at fast | hold slack >= 0 | +0.082 ns | +0.099 ns | +0.110 / +0.096 ns | sign-off |
| `apb_clk` 40 MHz, asynchronous | crossings bounded and listed | | 8 of 8 crossing items pass | 8 of 8 | sign-off |
| scan shift at 25 MHz | setup and hold slack >= 0 | +16.797 / +0.082 ns | +10.128 / +0.099 ns | +15.816 / +0.110, +9.854 / +0.096 ns | sign-off |
| tracking ports | 5.65 ns outside, from the `core_clk` pin | | met; early branch latest arrival 0.341 ns at slow (bound 0.6 ns) | met | sign-off, top's final stage |
| APB, scan ports | 11 ns, 20 ns outside | met | met | met | sign-off |
| tile outline | rectangle 2:1 at 52% | 937.92 x 468.72 um (2.001), 51.9% placed | | 983.52 x 491.40 um, 51.6% | outline check |
| top outline | about 2:1, channels between tiles at most 40 um | | 3,273.60 x 1,636.74 um (2.000), widest channel 39.84 um | 3,334.08 x 1,666.98 um | outline check |
| outline goal | die at most 483,400 / 5,558,000 um2 | 439,622 um2 | 5,358,032 um2 | 483,302 / 5,557,845 um2 | sign-off goals |
| power in operation (span) | goal: at most 5.0 / 30.0 mW | 3.625 mW | 18.630 mW, each tile at 3.625 mW | 8.831 / 55.893 mW | sign-off power and goals |
| power over the whole workload run | | 1.970 mW | 12.074 mW | 6.176 / 45.987 mW | `make power-whole-run` |
| routing layers | tile Metal1 to Metal5, grid TopMetal1; top signals Metal1 to Metal5, grid up to TopMetal2 | held | held | held | sign-off routing check |
| TopMetal2 spacing | 5 um beside lines over 5 um wide running over 50 um | | no violation | no violation | TopMetal2 check |
| static IR drop | 2% per rail, 1% a level | 0.020% | 0.035% | 0.021% / 0.060% | sign-off, IR split check |
| metal density | the kit's density rules | pass, with fill | pass, with fill (Activ 35.24%) | pass (Activ 35.6%) | sign-off DRC, fill step |
| scan chains | at most 400 flops each | 5 chains of 339 to 340 | 8 chains of up to 388, one `apb_clk` chain of 96 | 347 to 350; up to 389 | scan check |
| throughput | 3.08 Mchips/s at two samples a chip | 3,080 kchips/s | 3,080 kchips/s | 3,080 kchips/s | sign-off bench, workload run |
| size | tile about 16,000 cells, top about 9,000 (plan corrected to 15,400) | 12,993 synthesized | 13,791 synthesized | 14,985 / 15,301 | sign-off size check |
| clock gating | required ("Clocks and modes") | 75 gates over 1,592 of 1,699 flops | 46 gates over 2,953 of 3,193 flops | 64 gates / none | `make clock-tree-report` |
| DRC and LVS | kit deck, no waiver | pass | pass | pass | sign-off |
| strict antenna deck (diodes not counted) | no marker | | no marker, tiles included | no marker (signoff-04) | KLayout by hand on the signoff-05 top GDS |
| coverage | 90% of lines and branches | 100% / 100% | 99.8% / 99.5% (2.0: 99.6% / 99.3%); 1,024 of 1,024 verification places (2.0: 211) | 100% / 100%, 99.6% / 99.5% | sign-off; `make verify-places` |
| mutants | 85% of 30, 70% of 20 in control | 90% / 75% (2.0: 83.3% / 75%) | 100% / 90% (2.0: 83.3% / 90%) | 93.3% / 85%, 96.7% / 90% | sign-off |
| bench time | all runs under 40 s together | 27.7 s (41.1 s in the release run; 40.8 s in signoff-08 with a dearer bench), **not held in every run** | 24.7 s (33.8 s in the release run; 36.2 s in signoff-08) | 28.7 / 28.4 s | sign-off bench, CPU time of the twelve runs |
| hand-off views | LEF, Liberty, netlists, SPEF, SDC, scan description at each level | view check passes | view check passes | pass | `make views`, `make check-views` |
| sign-off | SIGNOFF PASS at every level | PASS | PASS | PASS / PASS | sign-off |

## Releases

| release | commit | what it is |
|---|---|---|
| 2.1 | 64853f2 | release 2.0's design with a bench that reaches every verification place; both levels signed off (run signoff-09) |
| 2.0 | dae5e77 | the low-power spin, both levels from the RTL (also built at 206800b and f20993a, with the same layouts) |
| 1.1 | 839cd0d | ECO 1 (HANDOVER interrupt) on the routed 1.0 top |
| 1.0 | a5aed11 | the first release |

A release is named by its commit, and the repository carries no release tags (`git tag release-2.1 64853f2` makes one in a clone). Releases 2.0, 1.1 and 1.0 stay buildable from their commits: `git checkout dae5e77` (or `839cd0d`, `a5aed11`) and `make signoff` in that checkout rebuild them, with their own documents, ECO patches and configurations. Release 2.0 folds ECO 1, so its patches and its configuration are not in the current tree.

## Documents

- `doc/plan.rst`: the specification, with the floorplan, clocking, budgets, sizes and power, and the ECO flow.
- `doc/interface.rst`: ports, registers and behaviour at the ports, complete enough to verify from.
- `doc/integration.rst`: notes for the chip team that takes the block: views, pins, supplies, fill, clocks and gating, resets, budgets, scan and BIST.
- `doc/release.rst`: the release notes of releases 2.1, 2.0, 1.1 and 1.0.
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
| `bash .ci/run` | what CI runs (about 11 minutes on 8 threads): sign-off's lock, design, bench, coverage and mutant groups at both levels, the tile through global placement with its equivalence proof and a proof that rejects a changed gate, early sign-off at both levels, the floorplan check and its failing case, the model's tests, the own checks' failing cases, the four-state check, the span window's check and the broadcast's issue-spacing check |
| `make tile-final tile-gds` | the tile from RTL to its filled GDS |
| `make top-final top-gds` | the top from RTL to its filled GDS, against the tile's views (run it in its own make call once the tile's views exist) |
| `make views` | every hand-off view of both levels (`make tile-views`, `make top-views` for one) |
| `make signoff` | both levels to GDS and views, `signoff run` on the tile and then the top, and the own checks (`make checks`) |
| `make checks` | the own checks: four-state, span window, broadcast issue spacing, scan shift, TopMetal2 spacing, IR split, outline, flat timing, views |
| `make power-groups`, `make power-whole-run`, `make clock-tree-report`, `make verify-places` | after `make signoff`: power by unit and group, power over the whole workload run, each clock tree's gates, buffers, insertion delay and skew, and the verification places that the bench reaches |
| `make eco-final ECO_PATCH=FILE` | the ECO flow on the routed top of the current release; `ECO_NAME` prefixes the new cells (the patch's file name by default) |
| `python3 -m pytest -q model tests/checks scripts` | the reference model and the own checks, each seen to fail on a bad input |
