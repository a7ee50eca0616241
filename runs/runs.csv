run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,commit,note
lcr_tile-01,lcr_tile,power grid,,,,,,,,f523597,Metal5 strap offset taken as an edge put straps on rails (PDN-0179); offset is the centre line
lcr_tile-02,lcr_tile,synthesis,0.04,,,,,208510,14985,a162cdc,synthesis estimate of the layout; 1747 registers and 64 clock gates
lcr_tile-02,lcr_tile,detailed placement,-3.642,-1391.5,,,,260800,17914,a162cdc,setup repair line removed; register-file read tree on long wires
lcr_tile-02,lcr_tile,detailed placement,0.968,0.000,,,,254912,17238,a162cdc,with setup repair at placement; ideal clocks
crenel_lcr-01,crenel_lcr,power grid,,,,,,,,7de7a7a,black-box netlist; SRAM grids empty (PDN-0233) while Metal5 obstructions came before pdngen; now made after it
crenel_lcr-02,crenel_lcr,detailed placement,0.121,0.000,,33580,,422258,25305,7de7a7a,floorplan as planned (run A); overflow in tracks over capacity after global route
crenel_lcr-02,crenel_lcr,detailed placement,0.333,0.000,,897,,411176,24262,64c5630,run B: 90 um pair channels and 140 um spine; its 120 um gap beside tiles 1 and 3 fails the channel check
crenel_lcr-02,crenel_lcr,detailed placement,0.197,0.000,,916,,440268,25196,4fed2ab,run C: gaps beside tiles 40 um without rows; pair 2 above tile 3; 75 um channels and 120 um spine
crenel_lcr-02,crenel_lcr,detailed placement,0.234,0.000,,33,,437956,24970,0037a2b,run D: run C with 90 um channels and 140 um spine
crenel_lcr-03,crenel_lcr,detailed placement,0.178,0.000,,27,,442360,25286,2a8a9d0,tracking port registers held at the west pins; ideal clocks; tile views from its own flow
crenel_lcr-04,crenel_lcr,detailed placement,-3.197,-138.067,,48946,,,,e6a5191,regions holding the SRAM read registers at their pins; not kept
crenel_lcr-05,crenel_lcr,detailed placement,0.014,0.000,,217,,442280,25403,75211a3,TopMetal1 straps 2.2 um at 50.4 um pitch; static drop 0.16% VDD and 0.33% VSS; lower tile row rises for the south pair
lcr_tile-03,lcr_tile,clock tree,0.898,0.000,0.100,,,262475,17761,6038d02,470 clock buffers and 53 hold buffers; hold repaired with the scan controls free; placement estimates
lcr_tile-03,lcr_tile,global route,0.614,0.000,0.101,1068,,261250,17798,6038d02,overflow over the derated capacity only; every edge keeps free tracks
lcr_tile-03,lcr_tile,detailed route,0.403,0.000,0.103,,0,261250,17798,6038d02,the flow's extraction at the slow corner; 10 antenna jumpers
lcr_tile-03,lcr_tile,sign-off,0.290,,0.111,,0,261250,17798,6038d02,second whole run; 23 checks pass; bench coverage mutants gatesim wait on the top's testbench
crenel_lcr-06,crenel_lcr,sign-off timing,-1.863,,0.018,,,,,c31da63,first pass with the routing stages before their commit; repaired on estimated wires only; 22 endpoints miss at slow behind hold cells on the stem of the tracking input registers
crenel_lcr-06,crenel_lcr,final,0.143,0.000,0.087,3,0,392789,23912,03021ca,sign-off figures after repair on extracted wires; early branch 0.338 ns; static drop 0.081%
lcr_tile-03,lcr_tile,sign-off,0.290,,0.111,,0,261250,17798,6038d02,fourth whole run; SIGNOFF OPEN with 26 checks passed; mutants 25 of 30 caught (83.3%) stay pending
lcr_tile-04,lcr_tile,sign-off,0.290,,0.111,,0,261250,17798,7525f80,SIGNOFF PASS with 27 checks passed; layout of lcr_tile-03; mutants 27 of 30
signoff-01,both,sign-off,0.100,,0.104,,0,383125,23270,939485a,make signoff; tile SIGNOFF PASS; top SIGNOFF OPEN on mutants 25 of 30; flat timing +0.065 setup and +0.090 hold
crenel_lcr-06,crenel_lcr,final,0.100,0.000,0.104,2,0,383125,23270,c1aee32,final build on the RTL of feb9f49; sign-off OPEN on the mutant score alone; Metal4 closed along the tile pin rows after 4 M4.b markers; static drop 0.048%
crenel_lcr-07,crenel_lcr,sign-off timing,0.171,,0.073,,,,23186,7ab4637,tracking budgets from the core_clk pin; 39 output delay cells gone and 7 input ones added; output setup from the pin +1.704 ns at slow
lcr_tile-05,lcr_tile,sign-off timing,0.413,,0.110,,,262224,17886,7198f06,placement density 0.53 in place of 0.60; register-file loop +0.18 ns in the flow and +0.12 ns at sign-off
signoff-02,both,sign-off,0.113,,0.088,,0,385486,23755,6518a1f,make signoff from a clean checkout; tile SIGNOFF PASS and top SIGNOFF PASS; check-views fails on the tile abstract over its TopMetal2 fill
signoff-03,both,sign-off,0.113,,0.088,,0,385486,23755,a5aed11,make signoff from a clean checkout ends with exit 0; tile and top SIGNOFF PASS; every own check passes; closed tile abstract with an open copy for the top layout; shift tracking budget from the mean
crenel_lcr_eco-01,crenel_lcr_eco,sign-off timing,0.068,,0.096,,,387558,23985,a08439a,HANDOVER ECO on the routed 1.0 top; own tap buffers beside the start registers and held repair; first layout missed by 3.6 ns and took 340 buffers on 1.0 nets
signoff-04,all three,sign-off,0.068,,0.096,,0,387558,23985,839cd0d,make signoff from a clean checkout ends with exit 0; tile and 1.0 top unchanged and SIGNOFF PASS; ECO top SIGNOFF PASS with its frozen table and goals; every own check passes
lcr_tile-06,lcr_tile,sign-off power,0.395,,,,,,,98a81a3,trial 1: far select bits gated per lane and far write copy held at zero; span power 8.831 to 5.805 mW; setup from the flow
lcr_tile-06,lcr_tile,sign-off power,0.720,,,,,,,a203159,trial 2: pin window dump word and entry gates; lane 4 without far bits; span power 3.898 mW; setup from the flow
lcr_tile-06,lcr_tile,sign-off,0.403,,0.107,,0,234630,,ced30fe,trial 3: reset tree and 6 ns reset budget; span power 3.537 mW; every check but record passes
crenel_lcr-08,crenel_lcr,sign-off,,,,,,,,7057699,first gated top: TopMetal2 straps short to the tile's abstract; gate simulation fails on the far select bits; reset tree not built; mutants 25 of 30; span power 18.68 mW
crenel_lcr-08,crenel_lcr,sign-off,0.170,,0.105,,0,384330,,0b54206,second: DRC and LVS pass; tile model's minimum period 8.699 ns fails the period check; span power 18.80 mW
crenel_lcr-08,crenel_lcr,sign-off,,,,,0,,,801d999,third: clean-checkout attempt; layouts byte for byte those of the trial; TopMetal2 spacing and view checks fail on the grid builder's own VDD strap in the south strip
signoff-05,both,sign-off,0.182,,0.082,,0,383163,23036,206800b,make signoff from a clean checkout ends with exit 0; tile and top SIGNOFF OPEN on the listed mutant bars alone; every own check passes; span power 3.625 and 18.630 mW
crenel_lcr_eco-02,crenel_lcr_eco,extracted (flow),-0.027,-0.027,0.092,,0,,23206,5248523,flow-test ECO on the gated 2.0 top; the flow's judgement with the kit's cell Liberty; its only miss is the 2.0 path u_trk_if.valid_in to u_regs.irq_level (-0.020 ns on the 2.0 top under the same judgement); repair not started
crenel_lcr_eco-02,crenel_lcr_eco,sign-off by groups,0.175,,0.099,,0,384618,23206,5248523,flow-test ECO on the gated 2.0 top; every group run passes with DRC and LVS; 179 cells added and 9 removed; new flop on a leaf of the CONFIG gate's branch and a reset net with room; span power 18.633 mW
signoff-06,both,sign-off,0.182,,0.082,,0,383163,23036,f20993a,make signoff from a clean checkout of the release commit (spacing assertion fixed) ends with exit 0; final DEFs byte for byte those of signoff-05; both levels SIGNOFF OPEN on the listed mutant bars alone; every own check passes
flow-01,both,views and GDS,,,,,,,,b3005bf,fresh clone beside a kept build: before 12 view sessions and both GDS remade on dates alone (10 min 3 s); after content stamps nothing (2.7 s); GDS written without time stamps (dae5e77)
signoff-07,both,sign-off,0.182,,0.082,,0,383163,23036,dae5e77,make signoff from a clean checkout of the release commit (content stamps for views and GDS; GDS without time stamps) ends with exit 0 in 39 min 29 s; databases byte for byte those of signoff-06; both levels SIGNOFF OPEN on the listed mutant bars alone
signoff-08,both,sign-off,0.182,,0.082,,0,383163,23036,db1c27b,"make signoff from a clean checkout of the bench with the place sweep (64 steps of four verification periods) and the cut BISTs ends with exit 0 in 47 min 20 s; both levels SIGNOFF PASS (tile 27 of 30 mutants, top 30 of 30); databases byte for byte those of signoff-07; the tile's twelve runs took 40.8 s of CPU time against sign-off's 40 s"
signoff-09,both,sign-off,0.182,,0.082,,0,383163,23036,64853f2,"release 2.1: make signoff from a clean checkout ends with exit 0 in 40 min 39 s; both levels SIGNOFF PASS (tile 27 of 30 mutants, top 30 of 30; 1024 of 1024 verification places); databases byte for byte those of signoff-07; runs' CPU time 27.7 s tile and 24.7 s top; release runs PASS at both levels (tile 41.1 s CPU); CI 16 passed in 11 min 11 s"
bench-01,crenel_lcr,bench,,,,,,,,64853f2,time budget of the place sweep: a timed trial gave 10.1 us and about 45 ms a one-period run; four and then eight verification periods a run reach all 1024 places; the twelve runs 8250.4 us simulated in 2.0 and 7310.4 us in 2.1
grade-01,both,sign-off timing,-0.513,-36.47,0.082,,,383163,23036,473bb2d,the signoff-09 layouts timed at 8.000 ns by the grade's configurations; tile loop -0.376 ns and 280 recovery ends behind the fixed 6.0 ns reset delay; top early-branch trunk with delay cells -0.513 ns; feeder read -0.354 ns; table read -0.391 ns; reset from a synchronizer 2.6 mm east -0.320 ns
grade-02,lcr_tile,sign-off timing,0.225,,0.094,26,0,239737,,5e8799d,first layout of the grade: synthesis and layout at 8.000 ns; read mux and select fan-out sized; +0.545 ns at 115 MHz
grade-02,crenel_lcr,sign-off timing,0.061,,0.100,1295,0,386188,,31b54df,first layout of the grade: hold padding after the early branch's fork; reset synchronizer at the spine's middle; first try stopped on a held port buffer; 210 gcell edges over capacity by 1295 tracks east of tile 1 cleared by the router; +0.627 ns at 115 MHz
crenel_lcr_eco-03,crenel_lcr_eco,sign-off timing,0.061,,0.100,,,387560,,4449b67,flow-test ECO on the 3.0 top: 162 cells added and 9 removed; held repair ran on a gated top and added 3 cells; +0.627 ns at 115 MHz; frozen 7 of 7
crenel_lcr-09,crenel_lcr,detailed placement,,,,,,,,44edf08,first 3.1 top trial: read-bank region off the row grid held two rows; DPL-0036 522 sites short
crenel_lcr-09,crenel_lcr,global route,-0.034,-0.115,,647,,,,26efcbb,trial T1 (a trial change on top of this commit with the clock tree fix of 1cf7d7f; not kept): 3.0 floorplan with pair 3's read bank held at both pin edges; flow stopped at the overflow bound (647 tracks over 100)
crenel_lcr-09,crenel_lcr,global route,-0.092,-1.776,0.025,6,,,,d894aaa,trial T2: SRAM 7 mirrored to face the spine; energy store east of pair 3; SRAM 6's bank held at its pins; per-load RESET_B ties; spares; none over capacity in the channel beside tile 1
crenel_lcr-09,crenel_lcr,sign-off timing,0.065,,0.122,6,,,,d894aaa,trial T2 final at 8.000 ns: equiv rtl structure crossings slack clocks electrical constrained pass; 632 spares; early branch 20 registers at 0.437 ns
crenel_lcr_eco-04,crenel_lcr_eco_metal,sign-off timing,0.055,,0.122,,,,,54f0412,flow-test ECO in metal alone on the trial 3.1 top: 28 spares rewired and no cell added; 68 nets rerouted; Metal1 to Metal5 and Via1 to Via4 changed; +0.750 ns at 115 MHz; frozen 11 of 11 and equiv pass at both periods; whole sign-off with --record after signoff-11: SIGNOFF PASS at both periods (31 checks each)
signoff-11,both,sign-off,0.065,,0.105,6,0,425660,27929,d894aaa,release 3.1: make signoff from a clean checkout ends with exit 0 in 94 min 15 s; SIGNOFF PASS in all four configurations (tile +0.622/+0.170 ns and top +0.760/+0.065 ns at 115/125 MHz); 174 and 632 spares in the final databases and spare maps; top global route 6 tracks over capacity; span power 3.862 and 20.446 mW
signoff-12,both,sign-off,0.065,,0.105,6,0,425660,27929,c05e45a,release 3.1 rebuilt from a clean checkout on a replacement machine: make signoff exit 0 in 51 min 25 s; SIGNOFF PASS in all four configurations; every recorded figure as in signoff-11; tile mutant 1 proved equivalent (28 of 30); release runs PASS with 29 29 31 and 31 checks
crenel_lcr_eco-05,crenel_lcr_eco_metal,sign-off timing,0.055,,0.122,,,,,c8ede0f,flow-test ECO in metal alone on the signoff-12 top: same cells nets and GDS shapes as eco-04; stop at the default masks (Via4 Metal5 outside Metal1-Metal4); with ECO_MASKS=Metal1-Metal5 same GDS; SIGNOFF PASS at both periods (31 checks each); views and own checks pass (flat +0.741/+0.046 ns)
crenel_lcr-10,crenel_lcr,final,0.349,0.0,0.088,41,0,,,44a9f0a,release 3.2 top on the new RTL: 3.1 floorplan stopped at global route with 530 tracks over capacity in the channel between tiles 2 and 3; tile 0's spine registers held in the west (30 tracks); read banks at their SRAM pins (-0.052 ns); SRAM clock pins on a buffer ahead of each bank's gate (+0.349 ns at 8.000 ns by the flow; sign-off +0.332 ns)
signoff-13,both,sign-off,0.170,,0.105,41,0,417038,27197,8925563,release 3.2: make signoff from a clean checkout ends with exit 0 in 2 h 20 min 38 s; SIGNOFF PASS in all four configurations (tile +0.622/+0.170 ns and top +1.027/+0.332 ns at 115/125 MHz); size 12973 and 13498 cells against 24000 and 13500; span power 3.865 and 20.258 mW; bench runs 54.6 to 66.7 s against the 40 s asked; tile final DEF as in signoff-12; release runs PASS with 29 29 31 and 31 checks
signoff-14,both,sign-off,0.170,,0.105,41,0,417038,27197,d9b77b1,release 3.3 (3.2 design with the reset_core check of RESULT CAND and VENERGY after a core reset that follows a run): make signoff from a clean checkout ends with exit 0 in 1 h 21 min 44 s; SIGNOFF PASS in all four configurations; final DEF netlist and GDS of both levels and every recorded figure as in signoff-13; bench runs 28.3 to 47.9 s against the 40 s asked; tile mutant 1 equivalent at 115 MHz and stopped at the CPU limit at 125 MHz
