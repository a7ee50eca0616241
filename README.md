# Crenel-LCR

Crenel-LCR is the long-code handover resolver of a data-relay user transponder. Once tracking holds the short code, it correlates the range rail against all 256 epoch-aligned phases of the long code, keeps the four strongest, dwells again on those four and confirms a winner when it beats the runner-up by a programmable ratio. The winner's phase index goes back to tracking, which loads it at the next epoch.

The block is hardened on IHP SG13G2 at 115 MHz in two levels: four copies of the correlator tile `lcr_tile` (64 hypotheses each, five lanes) under the top `crenel_lcr`, which holds the long-code feeder (eight 512 x 64 SRAMs), the sample broadcast, the energy store (one 256 x 32 SRAM), search and verification, the handover, the APB4 slave and the SRAM BIST.

![Routed top of run signoff-03: the four tiles in two rows around the spine, the feeder SRAM pairs above them and in the east strip](doc/pictures/crenel_lcr.png)

## Status

Release 1.0 is tagged `release-1.0`. Its sources and flow are those of commit a5aed11, and later commits change only documents, pictures and run records. The RTL is frozen at commit feb9f49. `make signoff SIGNOFF_FLAGS=--record` in a clean checkout of commit a5aed11 built both levels from the RTL to GDS, with metal fill and hand-off views, ran the sign-off command at both levels and then the own checks, and ended with exit status 0 (run signoff-03, record `runs/signoff-03.rst`). `signoff run --release` then passed at both levels on that build. The release note is `doc/release.rst`.

| level | sign-off verdict (signoff-03) | release bars (signoff-03 build) | own checks (signoff-03) |
|---|---|---|---|
| `lcr_tile` | SIGNOFF PASS, 27 checks passed | SIGNOFF PASS, 29 checks passed | all pass |
| `crenel_lcr` | SIGNOFF PASS, 29 checks passed | SIGNOFF PASS, 31 checks passed | all pass |

Sign-off passes at both levels and every own check passes, so the design is signed off and nothing is listed in `signoff/pending`. The clean checkout has no locked limits beside it, so its plain runs report the lock check as not applicable; the release runs, from a checkout of the same commit beside the locked copies, passed it, and CI runs it at both levels.

Closed since release candidate signoff-02 (commit 6518a1f): the tile's hand-off abstract now closes TopMetal2 but for the bands of the top's supply straps, matching its TopMetal2 fill, and the top's own layout reads a copy with that layer open, since the grid builder drops straps over any instance that obstructs their layer (third attempt; the first two are in `runs/signoff-02.rst`). The tracking ports' shift-mode budget counts from the mean clock arrival, which the sign-off command now requires of every budget that the specification does not count from the pin; the tracking outputs get a 2 ns minimum outside delay in shift (reason in "Crenel-LCR integration notes", section "Port budgets"). The top's routed layout is unchanged by both.

Open or unchecked:

- The top's Activ density is 35.6% against the kit's 35% minimum, so the chip must meet the whole-die Activ minimum with its own fill.
- Weakness found by reasoning, not simulated: if a core reset lands in the cycle after the core has finished a table write, the write is kept but the access can still end with `apb_pslverr`. The interface allows either outcome for an access that meets a core reset, and the testbench accepts both.
- The exact cycles that the interface now gives for the reset release, the first dump after a core reset and the end of CLEAR after an overflow were measured on the frozen RTL and then written down; the dump and CLEAR figures each cover one fixed case.
- One mutant of the top's draw survives (a term of the energy store's busy flag), within the bar; `tb/README.rst` gives the reason. The two surviving control-logic mutants were not examined again.
- The top's static drop counts each tile's power as one figure, no dynamic drop was analysed, and at-speed capture has no constraints.
- The tracking outputs' 2 ns minimum outside delay in shift mode is the functional bound moved to the slow corner's mean clock arrival; at the fast corner it is about 1.1 ns looser than the functional bound.

## Targets and results

Figures come from run signoff-03 (`make signoff SIGNOFF_FLAGS=--record` in a clean checkout of commit a5aed11) unless the last column names another run. Its recorded figures equal those of signoff-02, since the layouts came out the same.

| target | specification | tile | top | source |
|---|---|---|---|---|
| `core_clk` 115 MHz at slow, 1.08 V, 125 C | setup slack >= 0, 3% uncertainty, 5% OCV | +0.413 ns | +0.113 ns | sign-off |
| flat timing across the tile boundary | setup and hold slack >= 0 | +0.413 / +0.110 ns alone | setup +0.148 ns, hold +0.088 ns flat | `make check-flat-timing` |
| hold, 50 ps uncertainty, also at fast | hold slack >= 0 | +0.110 ns (fast, min RC) | +0.088 ns (fast, min RC) | sign-off |
| `apb_clk` 40 MHz, asynchronous | crossings bounded and listed | | 8 of 8 crossing items pass | sign-off |
| scan shift at 25 MHz | setup and hold slack >= 0 | +15.816 / +0.110 ns | +9.864 / +0.088 ns | sign-off |
| tracking ports | 5.65 ns outside, from the `core_clk` pin | | met; output setup +1.57 ns at slow, input hold +0.10 ns at fast; shift-mode output hold +0.83 ns at slow; no delay cell behind an output | sign-off; figures from its timing script run again with reports for these ports (run records crenel_lcr-07, signoff-03) |
| APB ports | 11 ns outside | | met | sign-off |
| scan ports | 20 ns outside | met | met | sign-off |
| tile outline | rectangle 2:1 at 52% | 983.52 x 491.40 um (2.001), 51.6% placed, 57.8% after tree and repair | | outline check |
| top outline | about 2:1, channels between tiles at most 40 um | | 3,334.08 x 1,666.98 um (2.000), widest channel 39.84 um | outline check |
| outline goal | die at most 483,400 / 5,558,000 um2 | 483,302 um2 | 5,557,845 um2 | sign-off goals |
| routing layers | tile Metal1 to Metal5, grid TopMetal1; top signals Metal1 to Metal5, grid Metal5, TopMetal1, TopMetal2 | held | held | sign-off routing check |
| TopMetal2 spacing | 5 um beside lines over 5 um wide running over 50 um | | no violation | TopMetal2 check |
| static IR drop | 2% per rail, 1% a level | 0.021% | 0.060% | sign-off, IR split check |
| metal density | the kit's density rules | pass, with fill (TopMetal2 28.8%) | pass, with fill (Activ 35.6%) | sign-off DRC, fill step |
| register-file paths | no timing exception | none (only scan-control case analysis) | | sign-off exceptions check |
| scan chains | at most 400 flops each | 5 chains of 347 to 350 | 8 chains of 386 to 387, one `apb_clk` chain of 96 | scan check |
| throughput | 3.08 Mchips/s at two samples a chip | 3,080 kchips/s (`bench_kchips_per_s`, at least 3,080) | | sign-off bench, workload run |
| size | tile about 16,000 cells, top about 9,000 (plan corrected to 15,400) | 14,985 synthesized | 15,298 synthesized | sign-off size check |
| DRC and LVS | kit deck, no waiver | pass | pass | sign-off |
| strict antenna deck (diodes not counted) | no marker | | no marker, tiles included | KLayout by hand on the top GDS (record signoff-03) |
| coverage | 90% of lines and branches | 100% / 100% | 99.6% / 99.3% | sign-off |
| mutants | 85% of 30, 70% of 20 in control | 90% / 80% | 96.7% / 90% | sign-off |
| hand-off views | LEF, Liberty, netlists, SPEF, SDC, scan description at each level | built; view check passes | built; view check passes | `make views`, `make check-views` |
| sign-off | SIGNOFF PASS at every level | PASS | PASS | sign-off |

## Documents

- `doc/plan.rst`: the specification, with the floorplan, clocking, budgets and sizes.
- `doc/interface.rst`: ports, registers and behaviour at the ports, complete enough to verify from.
- `doc/integration.rst`: notes for the chip team that takes the block: views, pins, supplies, fill, clocks, resets, budgets, scan and BIST.
- `doc/release.rst`: the release note of release 1.0.
- `doc/design_review.rst`: findings of the plan's review and the tests or runs that cover them.
- `tb/README.rst`: the testbench runs, the SRAM models with their fault option, and the mutants.
- `runs/`: the run table (`runs/runs.csv`), the sign-off record (`runs/signoff.csv`) and a record of each run that decided something.
- `tools/README.rst`: which tool runs each step, with versions. Every tool name and command line lives in `tools/`.

## Tools

The build needs the sign-off command `signoff`, and the synthesis tool, router, simulator and equivalence checker named in `tools/`. It also needs OpenROAD (pictures), KLayout with its Python module (the GDS merge and the fill), Verilator, ImageMagick, Python 3 with pytest, `jq`, GNU make, and the IHP SG13G2 kit under `$PDK_ROOT` with the flow platform under `$FLOW_HOME`.

## Building and testing

`build/` is a plain folder or a link to a cache folder. Nothing in it is committed, and every stage is redone when the content of its inputs changes.

| command | what it does |
|---|---|
| `bash .ci/run` | what CI runs (about 7 minutes on 8 threads): sign-off's lock, design, bench, coverage and mutant groups at both levels, the tile through global placement with its equivalence proof and a proof that rejects a changed gate, early sign-off at both levels, the floorplan check and its failing case, the model's tests, the own checks' failing cases, and the four-state check |
| `make tile-final tile-gds` | the tile from RTL to its filled GDS |
| `make top-final top-gds` | the top from RTL to its filled GDS, against the tile's views |
| `make views` | every hand-off view of both levels (`make tile-views`, `make top-views` for one) |
| `make signoff` | both levels to GDS and views, `signoff run` on the tile and then the top, and the own checks (`make checks`) |
| `make checks` | the own checks: four-state, scan shift, TopMetal2 spacing, IR split, outline, flat timing, views |
| `python3 -m pytest -q model tests/checks scripts` | the reference model and the own checks, each seen to fail on a bad input |
