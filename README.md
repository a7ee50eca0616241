# Crenel-LCR

Crenel-LCR is the long-code handover resolver of a data-relay user transponder. Once tracking holds the short code, it correlates the range rail against all 256 epoch-aligned phases of the long code, keeps the four strongest, dwells again on those four and confirms a winner when it beats the runner-up by a programmable ratio. The winner's phase index goes back to tracking, which loads it at the next epoch.

The block is hardened on IHP SG13G2 at 115 MHz in two levels: four copies of the correlator tile `lcr_tile` (64 hypotheses each, five lanes) under the top `crenel_lcr`, which holds the long-code feeder (eight 512 x 64 SRAMs), the sample broadcast, the energy store (one 256 x 32 SRAM), search and verification, the handover, the APB4 slave and the SRAM BIST.

![Routed top of run signoff-05: the four tiles in two rows around the spine, the feeder SRAM pairs above them and in the east strip](doc/pictures/crenel_lcr.png)

## Status

Release 2.0 is what we hand over: the low-power spin of the 1.1 function, built anew from the RTL at both levels. It keeps the ports, registers, cycle figures and throughput of release 1.1 (the HANDOVER interrupt of ECO 1 is folded into the RTL and the bench), and gates the clocks of most registers at both levels ("Crenel-LCR plan", section "Power"). Its sources and flow are those of commit dae5e77. Two earlier builds of 2.0 gave the same netlists and layouts byte for byte: commit 206800b (run signoff-05), before the broadcast's issue-spacing assertion was narrowed (design review row 25), and commit f20993a (run signoff-06), before the views and GDS waited on content stamps and the GDS lost its time stamps (record `runs/flow-01.rst`). `make signoff SIGNOFF_FLAGS=--record` in a clean checkout of commit dae5e77 built both levels from the RTL to filled GDS and views, ran the sign-off command on the tile and the top and then the own checks (run signoff-07, record `runs/signoff-07.rst`). The release note is `doc/release.rst`, and the record of the spin `runs/power-01.rst`.

| level | configuration | sign-off verdict (signoff-07) | own checks (signoff-07) |
|---|---|---|---|
| `lcr_tile` | `signoff/lcr_tile.toml` | SIGNOFF OPEN, 26 checks passed, open only on the mutant bar (listed under a `tool:` row) | all pass |
| `crenel_lcr` | `signoff/crenel_lcr.toml` | SIGNOFF OPEN, 27 checks passed, open only on the mutant bar (listed) and on the tile's open run | all pass |

**Release 2.0 is not signed off at either level.** The top's only open item is the mutant bar over all modules: the bench catches 25 of the 30 mutants of the 2.0 draw against a bar of 26. Four of the five survivors sit on the tiles' verification paths outside a lane's search span, which the locked bench reaches only where its cases put a candidate (211 of the 1,024 tile, lane and entry places), and the fifth is bit 22 of the ENERGY read data, which only a read after a BIST cut short by a core reset shows. The miss is listed in `tb/pending`, and `tb/README.rst` gives each survivor its reason; better tests wait for the bench to open. The tile's only open item is the sign-off command's own: its proof that one tile mutant (the dump gate held open) changes no output runs under a fixed CPU limit of 11 s, which `patience` does not raise, and needs about 10 s. It finished in one of fourteen runs on this RTL and bench, where the tile caught 26 of 30 (the bar), and was stopped at the limit in the others, signoff-07 and its release run among them (25 of 30). That is listed under a `tool:` row in `tb/pending`, with the dump gate's RTL assertion standing in for the proof. The top's `levels` check is open because the tile's run is. `signoff run --release` on that build from a checkout of commit 703c00b with the locked limits and bench beside it failed at both levels only on these open items, which a release does not allow: the tile with 28 checks passed (lock and record among them), the top with 29 (failed: mutants, and levels because the tile's release run failed). CI (`.ci/run`) passed at commit 703c00b in a fresh clone with an empty home folder and the locked files beside it: 16 steps passed, none failed, in 8 min 42 s.

Power in operation, over the workload's 1,000-chip span (signoff-05, repeated to the digit by signoff-06 and signoff-07, for 2.0, the signoff-04 build for 1.1), and over the whole workload run (`make power-whole-run` on the same builds):

| level | goal | release 1.1 | release 2.0 | whole run, 1.1 | whole run, 2.0 |
|---|---|---|---|---|---|
| `lcr_tile` | at most 5.0 mW | 8.83 mW | 3.625 mW | 6.18 mW | 1.970 mW |
| `crenel_lcr`, each tile at its own span figure | at most 30.0 mW | 55.89 mW | 18.630 mW | 45.99 mW | 12.074 mW |

Open or unchecked:

- Both levels' mutant bars, above.
- The ECO flow (`flow/crenel_lcr_eco.mk`) ran on the routed, gated 2.0 top with a flow-test patch that no release takes (run crenel_lcr_eco-02), and met sign-off's timing there. It still copies whole fan-in cones (125 gates and 179 cells for one new flop and one changed bit), adds no clock or reset buffer, and its timing repair has not yet run on a gated top.
- The tile's register-file loop keeps +0.319 ns at the slow corner, against +0.413 ns in 1.1, on a path from a gated far select bit.
- The tile's die follows its smaller 2.0 netlist at the specification's 52% (937.92 x 468.72 um, 120 rows); at 1.1's die of 126 rows it would sit at 47%.
- Carried from 1.1: the top's Activ density is 35.24% against the kit's 35% minimum, so the chip must meet the whole-die minimum with its own fill; the reasoning-only weakness of a core reset in the cycle after a finished table write; the interface's cycle figures measured on the RTL; the HANDOVER checks' open cases ("Crenel-LCR release notes", section "Release 1.1"); the top's static drop counts each tile as one figure, no dynamic drop was analysed, and at-speed capture has no constraints; the tracking outputs' 2 ns minimum outside delay in shift mode. The strict antenna deck (diodes not counted) runs by hand, outside make: no marker on the signoff-05 top GDS (signoff-06 and signoff-07 repeat its layout), tiles included.

## Targets and results

Figures come from run signoff-07 (`make signoff SIGNOFF_FLAGS=--record` in a clean checkout of commit dae5e77) unless the last column names another run. Its databases and sign-off figures are those of signoff-05 (commit 206800b) and signoff-06 (commit f20993a) but for the bench's time, so figures taken on the signoff-05 build hold for all three. Release 1.1's are those of signoff-04.

| target | specification | tile, 2.0 | top, 2.0 | 1.1 (tile / top) | source |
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
| coverage | 90% of lines and branches | 100% / 100% | 99.6% / 99.3% | 100% / 100%, 99.6% / 99.5% | sign-off |
| mutants | 85% of 30, 70% of 20 in control | 83.3% / 75% (the 26th depends on a proof, see above) | 83.3% / 90%, **missed, listed** | 93.3% / 85%, 96.7% / 90% | sign-off |
| bench time | all runs under 40 s together | 26.9 s | 34.3 s (36.2 s in signoff-05, 39.1 s in signoff-06 with an ECO layout run beside it) | 28.7 / 28.4 s | sign-off bench |
| hand-off views | LEF, Liberty, netlists, SPEF, SDC, scan description at each level | view check passes | view check passes | pass | `make views`, `make check-views` |
| sign-off | SIGNOFF PASS at every level | OPEN | OPEN | PASS / PASS | sign-off |

## Releases

| release | commit | what it is |
|---|---|---|
| 2.0 | dae5e77 | the low-power spin, both levels from the RTL (also built at 206800b and f20993a, with the same layouts) |
| 1.1 | 839cd0d | ECO 1 (HANDOVER interrupt) on the routed 1.0 top |
| 1.0 | a5aed11 | the first release |

A release is named by its commit, and the repository carries no release tags (`git tag release-2.0 dae5e77` makes one in a clone). Releases 1.1 and 1.0 stay buildable from their commits: `git checkout 839cd0d` (or `a5aed11`) and `make signoff` in that checkout rebuild them, with their own documents, ECO patches and configurations. Release 2.0 folds ECO 1, so its patches and its configuration are not in the current tree.

## Documents

- `doc/plan.rst`: the specification, with the floorplan, clocking, budgets, sizes and power, and the ECO flow.
- `doc/interface.rst`: ports, registers and behaviour at the ports, complete enough to verify from.
- `doc/integration.rst`: notes for the chip team that takes the block: views, pins, supplies, fill, clocks and gating, resets, budgets, scan and BIST.
- `doc/release.rst`: the release notes of releases 2.0, 1.1 and 1.0.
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
| `bash .ci/run` | what CI runs (about 9 minutes on 8 threads): sign-off's lock, design, bench, coverage and mutant groups at both levels, the tile through global placement with its equivalence proof and a proof that rejects a changed gate, early sign-off at both levels, the floorplan check and its failing case, the model's tests, the own checks' failing cases, the four-state check, the span window's check and the broadcast's issue-spacing check |
| `make tile-final tile-gds` | the tile from RTL to its filled GDS |
| `make top-final top-gds` | the top from RTL to its filled GDS, against the tile's views (run it in its own make call once the tile's views exist) |
| `make views` | every hand-off view of both levels (`make tile-views`, `make top-views` for one) |
| `make signoff` | both levels to GDS and views, `signoff run` on the tile and then the top, and the own checks (`make checks`) |
| `make checks` | the own checks: four-state, span window, broadcast issue spacing, scan shift, TopMetal2 spacing, IR split, outline, flat timing, views |
| `make power-groups`, `make power-whole-run`, `make clock-tree-report`, `make verify-places` | after `make signoff`: power by unit and group, power over the whole workload run, each clock tree's gates, buffers, insertion delay and skew, and the verification places that the bench reaches |
| `make eco-final ECO_PATCH=FILE` | the ECO flow on the routed top of the current release; `ECO_NAME` prefixes the new cells (the patch's file name by default) |
| `python3 -m pytest -q model tests/checks scripts` | the reference model and the own checks, each seen to fail on a bad input |
