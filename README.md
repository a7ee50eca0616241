# Crenel-LCR

Crenel-LCR is the long-code handover resolver of a data-relay user transponder. Once tracking holds the short code, it correlates the range rail against all 256 epoch-aligned phases of the long code, keeps the four strongest, dwells again on those four and confirms a winner when it beats the runner-up by a programmable ratio. The winner's phase index goes back to tracking, which loads it at the next epoch.

The block is hardened on IHP SG13G2 at 115 MHz in two levels: four copies of the correlator tile `lcr_tile` (64 hypotheses each, five lanes) under the top `crenel_lcr`, which holds the long-code feeder (eight 512 x 64 SRAMs), the sample broadcast, the energy store (one 256 x 32 SRAM), search and verification, the handover, the APB4 slave and the SRAM BIST.

![Routed top: the four tiles in two rows around the spine, the feeder SRAM pairs above them and in the east strip](doc/pictures/crenel_lcr.png)

## Status

The RTL is frozen at commit feb9f49. Both levels are routed to GDS from it.

| level | sign-off verdict | run | what is open |
|---|---|---|---|
| `lcr_tile` | SIGNOFF PASS, 27 checks passed | `make signoff SIGNOFF_FLAGS=--record` at commit 939485a (record signoff-01) | nothing |
| `crenel_lcr` | SIGNOFF OPEN, 29 checks passed | the same run (record signoff-01) | mutants: 25 of 30 caught, against 26 (85%) |

The design is **not signed off**: sign-off passes at the tile but stays open at the top on the mutant score, and the project's own pin-referenced timing of the tracking ports fails. `signoff/pending` lists both with their figures. Other open points:

- The locked limits give the tile `cells = 32000` and the top `cells = 18000`, twice the planned 16,000 and 9,000 of the requirements. The size check passes either way (14,985 and 15,390 synthesized cells), so no pending row can carry it; it is noted here.
- Metal density and fill were not checked (the DRC deck ran without its density rules), and no metal fill is inserted.
- The tracking ports miss when timed from the `core_clk` pin (`make check-pin-timing`, run on the build of signoff-01): the outputs by 0.818 ns at slow and the inputs' hold by 0.017 ns at fast. Sign-off counts the budgets from the main tree's mean arrival (1.82 ns at slow), while the tracking registers sit on the early branch (0.41 ns); hold repair against the later mean padded each output with four delay cells. The fix is to count the tracking budgets from the early branch and rebuild the top from its clock tree; it is listed in `signoff/pending` as `trk_pin_timing`.
- Weakness found by reasoning, not simulated: if a core reset lands in the cycle after the core has finished a table write, the write is kept but the access can still end with `apb_pslverr`. The interface note allows either outcome for an access that meets a core reset, and the testbench accepts both.

## Targets and results

Figures come from the run named in the last column. "Sign-off" means the `make signoff` run at commit 939485a.

| target | specification | tile | top | source |
|---|---|---|---|---|
| `core_clk` 115 MHz at slow, 1.08 V, 125 C | setup slack >= 0, 3% uncertainty, 5% OCV | +0.290 ns | +0.100 ns | sign-off |
| flat timing across the tile boundary | setup and hold slack >= 0 | | setup +0.065 ns, hold +0.090 ns | `make check-flat-timing` in signoff-01 |
| hold, 50 ps uncertainty, also at fast | hold slack >= 0 | +0.111 ns (fast, min RC) | +0.104 ns (fast, min RC) | sign-off |
| `apb_clk` 40 MHz, asynchronous | crossings bounded and listed | | 8 of 8 crossing items pass | sign-off |
| scan shift at 25 MHz | setup and hold slack >= 0 | +15.340 / +0.111 ns | +10.589 / +0.104 ns | sign-off |
| tracking ports | 5.65 ns outside | | met from the mean clock arrival (sign-off); **from the `core_clk` pin: outputs -0.818 ns at slow, input hold -0.017 ns at fast** | sign-off; `make check-pin-timing` on the signoff-01 build |
| APB ports | 11 ns outside | | met | sign-off |
| scan ports | 20 ns outside | met | met | sign-off |
| tile outline | rectangle 2:1 at 52% | 983.52 x 491.40 um (2.001), 51.6% placed, 57.6% after tree and repair | | outline check in signoff-01 |
| top outline | about 2:1, channels between tiles at most 40 um | | 3,334.08 x 1,666.98 um (2.000), widest channel 39.84 um | outline check in signoff-01 |
| routing layers | tile Metal1 to Metal5, grid TopMetal1; top signals Metal1 to Metal5, grid Metal5, TopMetal1, TopMetal2 | held | held | sign-off routing check, floorplan check |
| TopMetal2 spacing | 5 um beside lines over 5 um wide running over 50 um | | no violation | TopMetal2 check in signoff-01 |
| static IR drop | 2% per rail, 1% a level | 0.017% | 0.048% | sign-off, IR split check |
| register-file paths | no timing exception | none (only scan-control case analysis) | | sign-off exceptions check |
| scan chains | at most 400 flops each | 5 chains of 347 to 350 | 8 chains of 387, one `apb_clk` chain of 96 | scan check in signoff-01 |
| throughput | 3.08 Mchips/s at two samples a chip | 3,080 kchips/s (`bench_kchips_per_s`, at least 3,080) | | sign-off bench, workload run |
| size | tile about 16,000 cells, top about 9,000 (plan corrected to 15,400) | 14,985 synthesized | 15,390 synthesized | sign-off size check |
| DRC and LVS | kit deck, no waiver | pass | pass | sign-off |
| coverage | 90% of lines and branches | 100% / 100% | 99.4% / 99.0% | sign-off |
| mutants | 85% of 30, 70% of 20 in control | 90% / 80% | **83.3%** / 90% | sign-off |
| sign-off | SIGNOFF PASS at every level | PASS | **OPEN** | sign-off |

## Documents

- `doc/plan.rst`: the specification, with the floorplan, clocking, budgets and sizes.
- `doc/interface.rst`: ports, registers and behaviour at the ports, complete enough to verify from.
- `doc/design_review.rst`: findings of the plan's review and the tests or runs that cover them.
- `doc/integration.rst`: notes for the chip team that takes the block.
- `tb/README.rst`: the testbench runs, the case images and the mutants that no port-level test reaches.
- `runs/`: the run table (`runs/runs.csv`), the sign-off record (`runs/signoff.csv`) and a record of each run that decided something.
- `tools/README.rst`: which tool runs each step, with versions. Every tool name and command line lives in `tools/`.

## Tools

The build needs the sign-off command `signoff`, and the synthesis tool, router, simulator and equivalence checker named in `tools/`. It also needs OpenROAD (pictures), KLayout with its Python module (the GDS merge), Verilator, Python 3 with pytest, `jq`, GNU make, and the IHP SG13G2 kit under `$PDK_ROOT` with the flow platform under `$FLOW_HOME`.

## Building and testing

`build/` is a plain folder or a link to a cache folder. Nothing in it is committed.

| command | what it does |
|---|---|
| `bash .ci/run` | what CI runs (about 15 minutes on 8 threads): sign-off's lock, design, bench, coverage and mutant groups at both levels, the tile through global placement with its equivalence proof and a proof that rejects a changed gate, early sign-off at both levels, the floorplan check and its failing case, the model's tests, the own checks' failing cases, and the four-state check |
| `make tile-final tile-gds tile-views` | the tile from RTL to GDS and its hand-off views |
| `make top-final top-gds` | the top from RTL to GDS, against the tile's views |
| `make signoff` | both levels to GDS, `signoff run` on the tile and then the top, and the own checks (`make checks`) |
| `python3 -m pytest -q model tests/checks scripts` | the reference model and the own checks, each seen to fail on a bad input |
