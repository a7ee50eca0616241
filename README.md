# Crenel-LCR

Crenel-LCR is the long-code handover resolver of a data-relay user transponder. Once tracking holds the short code, it correlates the range rail against all 256 epoch-aligned phases of the long code, keeps the four strongest, dwells again on those four and confirms a winner when it beats the runner-up by a programmable ratio. The winner's phase index goes back to tracking, which loads it at the next epoch.

The block is hardened on IHP SG13G2 at 115 MHz in two levels: four copies of the correlator tile `lcr_tile` (64 hypotheses each, five lanes) under the top `crenel_lcr`, which holds the long-code feeder (eight 512 x 64 SRAMs), the sample broadcast, the energy store (one 256 x 32 SRAM), search and verification, the handover, the APB4 slave and the SRAM BIST.

![Routed top of run signoff-03: the four tiles in two rows around the spine, the feeder SRAM pairs above them and in the east strip](doc/pictures/crenel_lcr.png)

## Status

Release 1.1 is what we hand over: the routed top of release 1.0 with one ECO, the HANDOVER interrupt (IRQ_STATUS and IRQ_ENABLE bit 5, "Crenel-LCR interface", section "Register map"), and the tiles of release 1.0. It is tagged `release-1.1`, and its sources, flow and ECO are those of commit 839cd0d; the later commits add only the recorded figures (`runs/signoff.csv`), documents, pictures and run records. `make signoff SIGNOFF_FLAGS=--record` in a clean checkout of that commit built the tile and the 1.0 top from the RTL, the ECO on the routed 1.0 top, all three to filled GDS and views, ran the sign-off command on the tile, the 1.0 top and the ECO top, then the own checks of both tops, and ended with exit status 0 (run signoff-04, record `runs/signoff-04.rst`). The release note is `doc/release.rst`.

| level | configuration | sign-off verdict (signoff-04) | own checks (signoff-04) |
|---|---|---|---|
| `lcr_tile` (releases 1.0 and 1.1) | `signoff/lcr_tile.toml` | SIGNOFF PASS, 27 checks passed | all pass |
| `crenel_lcr`, release 1.0 | `signoff/crenel_lcr.toml` | SIGNOFF PASS, 29 checks passed | all pass |
| `crenel_lcr`, release 1.1 (ECO) | `signoff/crenel_lcr_eco.toml` | SIGNOFF PASS, 30 checks passed | all pass |

`signoff run signoff/crenel_lcr_eco.toml --release` then passed on that build, from a checkout of commit d948492 with the locked limits beside it (32 checks, lock, frozen, goals and record included). CI (`.ci/run`) passed at d948492: 16 steps, none failed, 8 min 34 s. The clean checkout of signoff-04 has no locked limits beside it, so its plain runs report the lock check as not applicable.

Release 1.0 (tag `release-1.0`, commit a5aed11, run signoff-03) stays described in the release note and buildable: `make` rebuilds its databases, and signoff-04 reproduced its recorded figures and its final DEFs byte for byte. Nothing is listed in `signoff/pending`.

The ECO (record `runs/crenel_lcr_eco-01.rst`, plan section "ECO 1: HANDOVER interrupt"):

- The RTL and bench changes are `eco/rtl.patch` and `eco/tb.patch`, which make applies to a copy under `build/`; the 1.0 RTL, bench and flow are unchanged.
- Four scripted stages on the routed 1.0 top find the changed registers by comparing the two synthesized netlists (`u_regs.irq_level`, `u_regs.rdata[5]`, and the new `u_regs.irq_status[5]` and `u_regs.irq_enable[5]`), copy their cones in, sweep the dead gates, place only the new cells, hang the new flops on existing `core_clk` leaves, stitch them into chain 25 (389 flops), route incrementally, repair antennas and repair timing only where the extracted report misses, holding every start cell and net.
- Sign-off's `[frozen]` table holds ports, pins, pin order, outline, placement and the clock tree to the routed 1.0 top, with the 27 swept gates and the 2 new flops as listed exceptions. The ECO's own targets pass: 257 cells added (at most 350), 27 removed (at most 30), none moved, 545 nets rerouted (at most 600).
- Against the 1.0 top (both from signoff-04): setup +0.068 ns against +0.113 ns at slow, hold +0.096 ns against +0.088 ns at fast, static drop 0.060% for both, power 45.99 mW against 45.96 mW, DRC clean.

![Window of the ECO's new cells and their wires in the routed top, run signoff-04](doc/pictures/crenel_lcr_eco_cells.png)

Open or unchecked:

- The top's Activ density is 35.6% against the kit's 35% minimum, so the chip must meet the whole-die Activ minimum with its own fill (both releases).
- Weakness found by reasoning, not simulated: if a core reset lands in the cycle after the core has finished a table write, the write is kept but the access can still end with `apb_pslverr`. The interface allows either outcome, and the testbench accepts both.
- The exact cycles that the interface gives for the reset release, the first dump after a core reset and the end of CLEAR after an overflow were measured on the frozen RTL and then written down; the dump and CLEAR figures each cover one fixed case.
- Surviving mutants: the top's three (energy store busy term, `bcast.v:84`, `search.v:170`) and five of the tile's (mutants 2, 22, 92, 105 and 106) survive within the bars; better tests now catch tile mutants 12 and 97. `tb/README.rst` argues for each that no port of the top can show it; no proof was run, and tile mutants 92 and 105 change the tile's own outputs, which only a bench of the tile alone could see. Tile mutant 97 is caught only by a 3 ns reset pulse in test mode, far below the 200 ns that the interface asks of a functional reset.
- The HANDOVER checks (`eco/tb.patch`): the clear-in-the-same-cycle check rests on a read and a write started at the same phase being taken on the same core edge, which the RTL meets but the interface does not state; an error in the same cycle as a confirmed decision, HANDOVER across an APB reset alone, and the enable bit across a core reset are not checked by a failing copy.
- Sign-off asks all bench runs to stay under 40 s together. In signoff-04 its simulation time read 28.4 s for the ECO's bench and 25.6 s for the 1.0 bench, and the whole bench check, build included, took 48 s and 54 s on the loaded machine. Each new check adds to the runs that gate simulation and the mutants repeat.
- The top's static drop counts each tile's power as one figure, no dynamic drop was analysed, and at-speed capture has no constraints. The strict antenna deck (diodes not counted) runs by hand, outside make: no marker on the 1.0 top (record signoff-03) nor on the ECO top (record signoff-04).
- The tracking outputs' 2 ns minimum outside delay in shift mode is the functional bound moved to the slow corner's mean clock arrival; at the fast corner it is about 1.1 ns looser than the functional bound.

## Targets and results

Figures come from run signoff-04 (`make signoff SIGNOFF_FLAGS=--record` in a clean checkout of commit 839cd0d) unless the last column names another run. The tile and the 1.0 top gave the same figures as in signoff-03.

| target | specification | tile | top, release 1.0 | top, release 1.1 (ECO) | source |
|---|---|---|---|---|---|
| `core_clk` 115 MHz at slow, 1.08 V, 125 C | setup slack >= 0, 3% uncertainty, 5% OCV | +0.413 ns | +0.113 ns | +0.068 ns | sign-off |
| flat timing across the tile boundary | setup and hold slack >= 0 | alone as above | setup +0.148 ns, hold +0.088 ns | setup +0.115 ns, hold +0.096 ns | `make check-flat-timing`, `make eco-check-flat-timing` |
| hold, 50 ps uncertainty, also at fast | hold slack >= 0 | +0.110 ns | +0.088 ns | +0.096 ns | sign-off |
| `apb_clk` 40 MHz, asynchronous | crossings bounded and listed | | 8 of 8 crossing items pass | 8 of 8 | sign-off |
| scan shift at 25 MHz | setup and hold slack >= 0 | +15.816 / +0.110 ns | +9.864 / +0.088 ns | +9.854 / +0.096 ns | sign-off |
| tracking ports | 5.65 ns outside, from the `core_clk` pin | | met; output setup +1.57 ns at slow, input hold +0.10 ns at fast (record signoff-03) | met | sign-off |
| APB, scan ports | 11 ns, 20 ns outside | met | met | met | sign-off |
| tile outline | rectangle 2:1 at 52% | 983.52 x 491.40 um (2.001), 51.6% placed | | | outline check |
| top outline | about 2:1, channels between tiles at most 40 um | | 3,334.08 x 1,666.98 um (2.000), widest channel 39.84 um | the same | outline check |
| outline goal | die at most 483,400 / 5,558,000 um2 | 483,302 um2 | 5,557,845 um2 | 5,557,845 um2 | sign-off goals |
| ECO targets | no start cell moved; at most 350 cells added, 30 removed, 600 nets rerouted | | | 0 moved; 257, 27, 545 | sign-off frozen and goals |
| routing layers | tile Metal1 to Metal5, grid TopMetal1; top signals Metal1 to Metal5, grid up to TopMetal2 | held | held | held | sign-off routing check |
| TopMetal2 spacing | 5 um beside lines over 5 um wide running over 50 um | | no violation | no violation | TopMetal2 check |
| static IR drop | 2% per rail, 1% a level | 0.021% | 0.060% | 0.060% | sign-off, IR split check |
| metal density | the kit's density rules | pass, with fill | pass, with fill (Activ 35.6%) | pass, with fill | sign-off DRC, fill step |
| scan chains | at most 400 flops each | 5 chains of 347 to 350 | 8 chains of 386 to 387, one `apb_clk` chain of 96 | chain 25 at 389, others as 1.0 | scan check |
| throughput | 3.08 Mchips/s at two samples a chip | 3,080 kchips/s | 3,080 kchips/s | 3,080 kchips/s | sign-off bench, workload run |
| power on the workload run | | 6.18 mW | 45.96 mW | 45.99 mW | sign-off |
| size | tile about 16,000 cells, top about 9,000 (plan corrected to 15,400) | 14,985 synthesized | 15,298 synthesized | 15,301 synthesized | sign-off size check |
| DRC and LVS | kit deck, no waiver | pass | pass | pass | sign-off |
| strict antenna deck (diodes not counted) | no marker | | no marker, tiles included (signoff-03) | no marker, tiles included | KLayout by hand on the top GDS (records signoff-03, signoff-04) |
| coverage | 90% of lines and branches | 100% / 100% | 99.6% / 99.5% | 99.6% / 99.5% | sign-off |
| mutants | 85% of 30, 70% of 20 in control | 93.3% / 85% | 96.7% / 90% | 96.7% / 90% | sign-off |
| hand-off views | LEF, Liberty, netlists, SPEF, SDC, scan description at each level | view check passes | view check passes | view check passes | `make views`, `make check-views`, `make eco-check-views` |
| sign-off | SIGNOFF PASS at every level | PASS | PASS | PASS | sign-off |

## Documents

- `doc/plan.rst`: the specification, with the floorplan, clocking, budgets and sizes, and the ECO's method and targets.
- `doc/interface.rst`: ports, registers and behaviour at the ports, complete enough to verify from.
- `doc/integration.rst`: notes for the chip team that takes the block: views, pins, supplies, fill, clocks, resets, budgets, scan and BIST.
- `doc/release.rst`: the release notes of releases 1.1 and 1.0.
- `doc/design_review.rst`: findings of the plan's review and the tests or runs that cover them.
- `tb/README.rst`: the testbench runs, the SRAM models with their fault option, and the mutants. The patched copy that `make eco-src` writes holds its section on the HANDOVER checks.
- `eco/`: the ECO's RTL and bench patches.
- `runs/`: the run table (`runs/runs.csv`), the sign-off record (`runs/signoff.csv`) and a record of each run that decided something.
- `tools/README.rst`: which tool runs each step, with versions. Every tool name and command line lives in `tools/`.

## Tools

The build needs the sign-off command `signoff`, and the synthesis tool, router, simulator and equivalence checker named in `tools/`. It also needs OpenROAD (pictures), KLayout with its Python module (the GDS merge and the fill), Verilator, ImageMagick, Python 3 with pytest, `jq`, GNU make, `patch`, the SMT solver Z3 (the ECO's cone comparison), and the IHP SG13G2 kit under `$PDK_ROOT` with the flow platform under `$FLOW_HOME`.

## Building and testing

`build/` is a plain folder or a link to a cache folder. Nothing in it is committed, and every stage is redone when the content of its inputs changes.

| command | what it does |
|---|---|
| `bash .ci/run` | what CI runs (about 9 minutes on 8 threads): sign-off's lock, design, bench, coverage and mutant groups at the tile and the 1.0 top, the ECO's patched sources and its lock, design and bench groups, the tile through global placement with its equivalence proof and a proof that rejects a changed gate, early sign-off at both levels, the floorplan check and its failing case, the model's tests, the own checks' failing cases, and the four-state check. The ECO's layout needs the routed 1.0 top, so it runs in `make signoff` only |
| `make tile-final tile-gds` | the tile from RTL to its filled GDS |
| `make top-final top-gds` | the top from RTL to its filled GDS, against the tile's views |
| `make eco-src`, `make eco-final eco-gds` | the patched RTL and bench copy; the ECO on the routed 1.0 top, to its filled GDS |
| `make views` | every hand-off view of the tile, the 1.0 top and the ECO top (`make tile-views`, `make top-views`, `make eco-views` for one) |
| `make signoff` | the tile, the 1.0 top and the ECO to GDS and views, `signoff run` on each of the three, and the own checks (`make checks eco-checks`) |
| `make checks`, `make eco-checks` | the own checks of the 1.0 top with the tile, and of the ECO top: four-state, scan shift, TopMetal2 spacing, IR split, outline, flat timing, views |
| `python3 -m pytest -q model tests/checks scripts` | the reference model and the own checks, each seen to fail on a bad input |
