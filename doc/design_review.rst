Crenel-LCR design review
========================

The plan was read against the requirements before any design work. Each finding below was shown with a concrete failing case, and the plan ("Crenel-LCR plan") was changed to fix it. Findings 1 to 11 came from the first reading, and findings 12 to 16 from a second reading of the fixed plan. Finding 17 came from the reference model's queue estimate of the workload run. Findings 26 and 27 are gaps of the bench that the surviving mutants of release 2.0 showed. Findings 28 to 33 came from timing the 2.1 layout at 8.000 ns for the 125 MHz grade (run record grade-01), and findings 34 to 41 from a reading of the grade's plan ("Crenel-LCR plan", section "Speed grade") against the requirements before its first layout run. Findings 42 to 46 came from drafting release 3.1's spare cells, findings 47 to 51 from a reading of that draft, and findings 52 to 63 from a reading of the plan's section "Spare cells and metal-only ECOs" against the requirements before its first layout run. Where a later finding changed an earlier fix, the earlier row says so.

"Covered by" names the testbench run (``+test=...``) or the check that shows the fix. Where that check does not exist yet, the entry starts with "planned:". Whether a run passes is recorded with the run, not here.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Issuing a sample only when every tile reports ready adds the spine, pin-register, window and select stages, 3 to 5 cycles, to every sample. That gives 19 to 20 cycles a sample, 5.75 to 6.05 Msamples/s against the 6.16 needed, and the queue overflows within the 1,000-chip workload.
     - high
     - Issue by credit. Each tile holds the command in progress and one waiting, and the broadcast keeps two credits a tile. Samples then issue exactly ``ceil(64 / LANES)`` cycles apart while they wait. An RTL assertion checks the spacing.
     - ``+test=workload`` (``kchips_per_s``, ``queue_peak``) and the broadcast's spacing assertion in every run
   * - 2
     - The first verification period's samples were issued right after the last search dump, before the sort had taken the 256th energy and before the tiles held the new candidates. That period integrated stale phases and the decision was made on the wrong four.
     - high
     - The broadcast holds after the last search dump until the best four are final and every tile has its candidates. The queue depth of 48 covers the longer stall.
     - ``+test=search`` and ``+test=dwell`` (verification dwell of 1)
   * - 3
     - The broadcast could issue a sample while the feeder's read register still held the previous chip pair. The first sample of every even chip, a quarter of all samples, used the code of two chips back.
     - high
     - The read register carries the address it was read from, and a sample is issued only when that tag equals its ``chip >> 1``. Once the head is on the second chip of a loaded pair, the next pair is read ahead into the SRAM outputs, and the check costs no throughput.
     - every run that checks energies against the model, first ``+test=search``
   * - 4
     - A dump runs after the next epoch has stepped the period count. Period ``n``'s magnitudes then landed on hypothesis ``(p - n - 1) mod 256``, the first-period write was keyed wrongly, and the best four came out one hypothesis low.
     - medium
     - Every dump command carries the index of the period it closes, kept by the broadcast. The mapping, the first-period write and the sort use that tag.
     - ``+test=search`` and ``+test=dwell``, with search dwells of 1 and 3
   * - 5
     - The workload figure as first defined could not reach 3,080 for a correct bank. The last sample was still in flight when the span ended (3,078), and an epoch late in the span left the dump backlog draining (about 3,035).
     - medium
     - The search starts ahead of the span (lead-in from an earlier epoch), the epoch falls in the middle of the span, and SAMPLES is read 1,000 cycles, the stated latency bound, after the span ends. A lost sample fails the run, and the queue's peak is reported.
     - model test of the figure (3,080 for 2,000 samples, less for 1,998) and ``+test=workload``
   * - 6
     - The request and acknowledge toggles were reset on one side only. After an odd number of transfers, a core reset left the request toggle at 1 and the held transfer (a write of CTRL.START) ran again after release, and an access during a core reset could not end in an error.
     - high
     - Both sides of the handshake are cleared together by the APB reset and a core reset leaves them alone. The toggles are then equal after any reset. The first fix, which cleared both sides on either reset, was replaced by the rules of rows 13 and 14.
     - ``+test=reset_core``, ``+test=reset_apb`` and ``+test=reset_both`` (each reset alone and both together in each cycle of a transfer, access in the first cycle after)
   * - 7
     - Leaving a run stranded state. About 31 samples stayed queued after a decision and overflowed the queue, a false error that cancelled the handover, or fed a later start. After an error in mid-period, the register file kept partial sums that the next search added into its period 0.
     - high
     - On decision, error, abort and start the resolver passes through CLEAR, which flushes the queue, drains any dump in flight with energy writes off and clears every tile. Samples are taken only during a run, and period 0 starts at the first epoch after the clear.
     - ``+test=errors`` (each error and an abort in each state, then a fresh search checked against the model) and ``+test=decision`` (new search after a miss)
   * - 8
     - All-zero or tied energies confirmed. With ``E1 = E2 = 0``, ``16 E1 >= RATIO E2`` holds for any RATIO, so hypothesis 0 was handed over with lock, and a RATIO of 16 or less confirmed exact ties.
     - medium
     - Confirm only when ``E1 > E2`` and ``16 E1 >= RATIO E2``, with RATIO read as 17 when below it. A tie for the largest makes ``E2 = E1``.
     - model tests (zero energies, tied energies, ratio edge, RATIO below 17) and ``+test=decision``
   * - 9
     - ``bist_start`` during a search rewrote all nine SRAMs under the running search with no status, and an APB table write during BIST reported success but was lost.
     - medium
     - BIST starts only while idle. SRAM accesses over APB end with an error during BIST, the memory enables stay low around every change of ``A_BIST_EN``, and the table is marked invalid afterwards. A start is refused until it is loaded again.
     - ``+test=bist`` (BIST, start during BIST, table and energy access during BIST)
   * - 10
     - The rule for ``LANES`` compared a synthesized count with a count after the tree and repair, so it would always pick five lanes. The tile (then drawn about 468 x 936 um) no longer fitted the top, and four chains of 400 could not hold its flops.
     - medium
     - ``LANES`` is 4 or 5, whichever synthesized tile count comes nearer 16,000. The floorplan and the scan plan are given for both.
     - trial synthesis at both lane counts (the plan, section "Sizes") and run record lcr_tile-02
   * - 11
     - The tile was drawn 440 x 880 um (width to height 0.5) while the requirement gives 2:1, and the top was drawn at 1.96, so one level failed its aspect target under either reading.
     - medium
     - Width to height throughout. The tiles are wide (about 880 x 440 um planned, 983.5 x 491.4 um at five lanes) with their pins on the long north edge, in two rows around the spine with the upper row mirrored (MX). The top follows at 2:1 (3,334 x 1,667 um as placed).
     - floorplan check script in CI on the placed tile (2:1 outline, pins on the north edge), and the outline check on the final top in ``make checks`` (2.000:1, widest channel 39.84 um, runs signoff-01, signoff-02 and signoff-03)
   * - 12
     - A run aborted within the first chip pair of a period left pair 0 of the old table in the feeder's read register. After a new table (or a BIST) and a start, the first four samples of period 0 matched the tag and were correlated with the old code, and the energies differed from the model.
     - medium
     - The read register has a valid bit next to its tag, cleared on a core reset, a start, every APB table access and BIST. A sample is issued only on a valid register with a matching tag.
     - ``+test=stale_table`` (a run aborted right after chips 0 and 1, a new table, then a search checked against it)
   * - 13
     - An APB reset alone could tear a write in the core domain. The reset cleared the address and data registers at once, while the core side, which had already seen the request toggle, completed the write with the cleared payload (a write of 0 to CTRL, or to the wrong table word).
     - high
     - The payload registers have no reset. The core-side handshake flops are cleared only by the APB reset synchronized into ``core_clk``, so the core side either completes the write with the held payload or sees the reset first. That synchronizer asserts the reset on a ``core_clk`` edge as well as releasing it there, and the core-side flops take it synchronously, so ``core_req`` changes on an edge only and every core register takes the write or none does. The request toggle passes one flop more than the reset, so its fall under the reset is never taken for a new request.
     - ``+test=reset_both`` (APB reset alone in each cycle of a table write, then read-back), ``+test=reset_apb`` (APB resets swept 0.2 to 8.0 ns before the edges of a CONFIG write) and ``make check-apb-crossing`` (that sweep with the request taken through two path delays)
   * - 14
     - A core reset during an APB access could complete it as successful. Under the first fix of row 6 the core reset also cleared the apb-side toggle, the apb side found its toggles equal and ended the access with ``apb_pready`` and no error, though the write never reached the core.
     - high
     - The apb-side handshake flops are reset by ``apb_rst_n`` only. The core side keeps answering requests while the core is in reset, with the error flag set and no effect. Such an access ends with ``apb_pslverr``. An access that the core side answered before the reset, or a table write whose word has entered the SRAM, ends with that answer, and ``apb_pslverr`` follows the core side's answer alone.
     - ``+test=reset_both`` (core reset alone in each cycle of a table write) and ``+test=reset_core`` (a core reset after the answer of a START, and swept over a CODE write at both periods)
   * - 15
     - The tracking port budget of 2.78 ns inside was taken from the clock pin. The port registers would sit at the end of the main tree, whose insertion delay at the slow corner we estimate at 1.5 to 2.5 ns for a 2,900 um top with nine SRAMs and four tiles, and tracking clocks its own registers from the same source, so that delay came out of the outside budget.
     - high
     - The tracking port registers are clocked from an early branch of ``core_clk`` near its pin, with an insertion delay of at most 0.6 ns at the slow corner. The tracking budgets count from the ``core_clk`` pin in both modes, and transfers between that branch and the main tree are timed normally.
     - the top's final stage, which measures the branch's insertion delay and fails above 0.6 ns, and sign-off, which times the ``trk_*`` ports from the pin (``against = "pin"`` in the specification's limits). Until run crenel_lcr-07 the constraints counted these budgets from the main tree's mean arrival, hold repair padded each output with four delay cells, and from the pin the outputs missed by 0.818 ns at slow. Counted from the pin, the outputs meet with +1.704 ns at slow and no delay cells (crenel_lcr-07)
   * - 16
     - The tile boundary had no budget and no register rule, so each level could assume most of the period for itself. The dump handshake held ``dp_valid`` until ``dp_ready`` across a register on each side, so the tile saw ``dp_ready`` two cycles after the top had taken a word and the top took the same word again.
     - high
     - Every tile port is registered at the tile's pins and beside them at the top, and each side gets 4.35 ns (50% of the period) as input and output delay, matched. The dump uses one-cycle ``dp_valid`` and ``dp_ready`` strobes with one credit, and a word is never repeated or lost.
     - tile constraints (4.35 ns on every signal port), ``+test=search`` and ``+test=same_tile`` (every dumped word against the model), flat timing across the tile boundary in ``make checks`` (runs signoff-01, signoff-02 and signoff-03)
   * - 17
     - The workload figure counts every sample processed inside the span, also those left queued from the lead-in. A bank that takes 19 cycles a sample falls behind during the lead-in, works off that backlog inside the span and prints 3,106 by the model's queue estimate.
     - medium
     - Every sample of the lead-in must already be counted in SAMPLES at the span's first arrival, and the workload run fails otherwise.
     - model tests (queue estimate at 13 and 19 cycles a sample) and ``+test=workload`` (SAMPLES and QUEUE checked after the lead-in)

Release 2.0: clocking changes
-----------------------------

The plan's "Power" section and the clocking changes of release 2.0 were read against the requirements once more, rows 18 to 22 before the RTL changed and rows 23 to 25 on the changed RTL. The review of the changed RTL worked concrete cases through mode changes, resets and scan, and compared 2.0 with 1.1 at every port on every edge in random traffic with about 1,050 asynchronous resets (core alone, APB alone, both, 200 to 500 ns, and test-mode pulses), without a mismatch.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 18
     - Power averaged over the whole workload run counts the table load over APB, about two thirds of the run with the core idle. Gating only the idle core would meet a goal on that average while the span itself stayed at 1.1's figure.
     - high
     - Both goals are taken over the span window (936,500 to 1,262,100 ns at 8.695 ns) by sign-off's ``[power]`` window at both levels, and the whole-run figures are recorded beside them.
     - the span figures of 1.1 and 2.0 in the run record of the spin, and ``make check-span-window``, which fails when the span leaves the window
   * - 19
     - A gate on a tracking port register adds about 0.26 ns to the early branch, whose insertion delay must stay under 0.6 ns at the slow corner.
     - high
     - The 17 tracking port registers stay on the free-running early branch.
     - the top's final stage, which measures the early branch and fails above 0.6 ns, and sign-off's clock check on the listed registers
   * - 20
     - A gate in front of the lanes' ``select`` and ``addend_q`` delays the launch of the register-file loop by 0.26 to 0.37 ns against its 0.413 ns of slack in 1.1.
     - high
     - The addends and the select bits of each lane's own span stay on the free clock. Only the far select bits, which change only in verification, go behind a gate, and the far write copy adds one gate to their paths ("Crenel-LCR plan", section "Register-file loop").
     - the tile's setup slack at the slow corner at sign-off
   * - 21
     - Gating ``energy.slot`` moves the first dump after a core reset by one edge, which the bench checks.
     - medium
     - State that advances on every cycle stays on the free clock.
     - ``+test=dwell`` and ``+test=reset_core``
   * - 22
     - Flops added for registered enables and the gates' area could lengthen the top's scan chains past 400 flops (3,097 of 3,200 used in 1.1) and the die past its area goal.
     - medium
     - No flop is added at the top. Every enable is built from existing registers. The tile gains four flops and loses 51.
     - the scan check (``make check-scan``) and the outline check and sign-off's die-area goal at both levels
   * - 23
     - From a random start in which the reset synchronizer's output is already low, no reset edge reaches the tile's flops. The far select gate (enable ``far_hit || far_write``) stays shut, the far select bits keep their start values, and each such bit holds its entry's write enable on with zero data. In a Verilator build of the bench with random start values, seed 5, ``trk_phase`` read 150 instead of 80 and RESULT 0x00039693 instead of 0x0003504d. 12 of seeds 1 to 44 failed, where 1.1 passed all.
     - high in simulation, none in silicon, where the reset acts on its level
     - Every new gate of the tile opens while the reset is asserted (``|| !core_rst_n``), as every gate of the top already did.
     - sign-off's gate simulation at the top from three random starts (the tile as RTL), and the assertion beside the far select bits, which fired at 222 ns in the failing case
   * - 24
     - The reset trees of the first 2.0 layout were built after global placement, which had already split the top's reset net into nets of at most eight pins with its own buffers, so the top got no tree and kept a chain of 27 buffers from the synchronizer to ``u_tile0/core_rst_n`` (4.8 ns).
     - medium (timing risk; every path met)
     - The top builds its reset trees on the seed placement, before global placement, and each level's stage fails when its reset gets no tree.
     - the top's stitch stage and its log, and the recovery paths in sign-off's slack check
   * - 25
     - The broadcast's spacing assertion expects two credit-bound search issues in a row to lie exactly 13 cycles apart. With sample gaps that let a command reach the tile only after the one before it has ended, they lie 15 apart and the assertion fires. Release 1.1 does the same, and no port is affected.
     - low (a false alarm of an RTL assertion)
     - The assertion checks the spacing only when the older command was issued at least 6 cycles after the one before it (3 cycles from issue to the tiles' windows, 3 from a pop to the next issue), so that it was waiting in the windows when the command ahead of it ended. In general the spacing is 13 + max(0, 6 - gap). The netlist is unchanged.
     - ``make check-bcast-spacing`` (in CI): bursty traffic with 8,225 credit-bound pairs, 56 of them with a gap under 6 and spacing 14 to 16, each pair held to the relation above; it fails on 1.1's assertion and on two planted timing faults
   * - 26
     - The bench reached 211 of the 1,024 tile, lane and entry places of verification (lanes 0 to 3). A lane's write into an entry outside its search span, and its select bit for that entry, work only at their place, so a lost write of lane 2 into entry 2 of tile 3 (top mutant 2 of the 2.0 draw) passed all twelve runs, as did three like it.
     - medium (a gap of the bench; no fault of the design)
     - The same_tile run ends with a sweep of 32 short runs, each with one search period and eight verification periods, which put every lane of 0 to 3 on each of the 256 phases once, so that every place is loaded, updated and written back, with every result checked against the model. The run time came from pacing the other runs near the nominal sample rate and from shorter table loads, with every check kept.
     - ``+test=same_tile``, ``make verify-places`` (1,024 of 1,024), and sign-off's mutant draws of run signoff-09 (top 30 of 30, tile 27 of 30)
   * - 27
     - No run read an energy store word that no search had written. A search energy stays under 2^18, so bit 22 of the ENERGY read data held at 0 (top mutant 25 of the 2.0 draw) passed all twelve runs. The interface did not say what a read returns after a BIST cut short by a core reset.
     - low (a gap of the bench and of the interface)
     - "Crenel-LCR interface", section "South edge", gives the March C- element order with the edge of every write and what a core reset during a BIST leaves in the SRAMs. The bist run cuts two BISTs short, in elements 1 and 3, and reads the ENERGY and CODE words that each leaves.
     - ``+test=bist`` and sign-off's mutant draw of run signoff-09
   * - 28
     - At 8.000 ns reset recovery fails at both levels. About 280 tile endpoints miss by up to 0.125 ns behind the fixed 6.0 ns input delay of ``core_rst_n``. At the top the synchronizer stands at x = 2,705 um, and its release crosses 2.6 mm through about 25 ``buf_2`` stages of electrical repair (5.59 ns) to tile 2's pin (-0.320 ns) and to the tracking registers on the early branch (-0.135 ns, 11 endpoints).
     - high for the grade
     - The tile's reset budget is 69% of the period (5.52 ns at 8.000 ns). The top's synchronizer is held at the middle of the spine, and the tree levels above the leaves use ``buf_8``.
     - recovery slack in the sign-off of both grades, and the bench's reset runs
   * - 29
     - Sign-off's worst top path runs from ``u_trk_if.valid_in`` on the early branch to ``u_regs.irq_level`` through four delay cells (3.9 ns) that hold repair put on a trunk shared with the early-to-early paths into ``u_handover.trk_phase``, -0.513 and -0.368 ns at 8.000 ns.
     - high for the grade
     - Delay cells are barred from every repair but the hold repair. Before each hold repair of the top the trunk's nets are held, and a buffer takes the main-tree loads of each fork, so the padding lands after the fork.
     - setup at the slow corner and hold at the fast corner in the top's sign-off at both grades, and the early branch bound in the top's final stage
   * - 30
     - Both tile configurations judge one GDS, so a top configuration that reads the last tile run under ``build/signoff`` can take the other grade's report for its levels check and the tiles' power.
     - medium
     - Each top configuration names its own tile run in its ``[[macro]]`` entry for ``lcr_tile`` (``report``), set again for a release output folder.
     - the record of run signoff-10, which shows the tile report that each top run read
   * - 31
     - Fixed budgets do not follow the period: scan and BIST at 4.35 ns in the shared settings, the tile's ports, the tile reset at 6.0 ns and the one-period bound of 8.695 ns on the APB crossings. At 8.000 ns, 17 APB table-read endpoints miss a one-period bound by up to 0.391 ns.
     - medium
     - The SDC derives these budgets from its period, and the shared settings give port budgets as shares of the period.
     - the sdc and slack checks of both grades' sign-off
   * - 32
     - Grade configurations that read the same design repeat the bench, coverage and mutants, which would take CI near its 20 minutes for nothing.
     - low
     - CI runs the grade's configurations with ``--only lock,design`` and ``--early``. The 125 MHz grade is judged by static timing and power alone.
     - CI's run time in the release record
   * - 33
     - Carried: the top's TopMetal2 straps must fall in the tile's fill gaps, and the top's chains have 103 flops to spare.
     - medium
     - The tile keeps 120 rows at 52% after synthesis at 8.000 ns. If its rows move, the strap offset is derived again. The plan adds no flop at the top.
     - DRC and LVS at the top, and the scan check
   * - 34
     - A scan hop from a tracking register on the early branch into a main-tree flop has about 0.1 to 0.2 ns of data path at the fast corner against 0.85 ns of clock difference, so shift hold fails by about 0.8 ns unless it is padded. The trunk marks of row 29 could keep it from being padded.
     - medium
     - Hold is repaired with the scan controls free. A scan input counts as a load outside the trunk, also on a tracking register, so each hop gets a fork buffer that the repair may pad.
     - shift-mode hold at the fast corner in the top's sign-off at both grades
   * - 35
     - If the trunk marks of row 29 were set for one hold repair only, a later repair (after global routing or on extracted wires) could put delay cells back on the trunk.
     - medium
     - Every hold repair of the top holds the trunk, the routed repair included.
     - setup of the early-to-early paths in the top's sign-off
   * - 36
     - With the whole trunk held, an early-to-early path that misses hold has nothing that the repair may pad.
     - low (the branch has one root and three leaves, and its registers lie within a few tens of picoseconds)
     - Scan hops between tracking registers go through fork buffers (row 34). Functional early-to-early hold is left to the branch's small skew, and a miss is listed, not waived.
     - fast-corner hold in both modes in the top's sign-off
   * - 37
     - The tile's timing view gives the top a minimum period of 8.45 ns where the tile's own worst path needs 8.376 ns, so a tile that just passes its own 125 MHz sign-off fails the top's minimum-period check by about 0.07 ns.
     - medium
     - The tile's setup repair aims 0.1 ns beyond the period.
     - the minimum-period item of the top's slack check at 125 MHz, read from each new tile view
   * - 38
     - The plan did not say from where the tracking budgets count. Counted from the registers' mean arrival, an output register 0.6 ns late on the early branch would leave the tracking side 0.25 ns short of its 5.65 ns.
     - low (wording; the constraints time these ports from the pin)
     - The plan states that the tracking ports are timed from the ``core_clk`` pin, with the early branch's insertion inside the 2.35 ns, and removes the allowance left to chip integration.
     - sign-off's port check of the tracking ports against the pin
   * - 39
     - The fall-back copy of the far select bits was counted as at most 5 flops a tile. The entries that miss at 8.000 ns need up to 64 (16 entries, four lanes).
     - low
     - The plan gives the count per lane and entry, with the far select assertion and gate on every copy, and the copy is made only if a trial calls for it.
     - the scan check's chain lengths, if the copy is made
   * - 40
     - The tile's scan ports cross the top to the south edge with no top register, and each side has half the period in functional mode, so wire in the top could exceed what the two halves leave.
     - low
     - None needed: the top times each tile scan port with the tile view's own arc and the top's wire, so such a path fails at the top rather than passing unseen. In functional mode ``scan_en`` is held at 0, so these paths carry nothing.
     - the top's slack check at both grades and flat timing
   * - 41
     - Open points of the plan's reading: the setup uncertainty at 8.000 ns (3% would be 0.240 ns), which power the grade's sign-off reads, and whether the feeder's read registers move into a region with or without their tags.
     - low
     - The uncertainty stays at 0.261 ns, the specification's lower limit. Sign-off takes power from the workload at the signed-off period, so the grade's configurations run the bench's workload at 8.000 ns (``+period_ns``) with a power window of their own. The feeder gets no region, since its read registers also feed the table read and the BIST compare, and a region over the pair channels overflowed routing in run crenel_lcr-04.
     - the plan's section "Speed grade"; the power group of the grade's sign-off in run signoff-10
   * - 42
     - A spare cell that a later repair stage may size, move, buffer or remove is no longer where the spare map says, and an ECO that relies on the map fails.
     - high
     - Spares are placed ``FIRM`` at insertion and held against the repairs (gates and ties at once, flops once the reset trees stand), every later stage checks their names, masters, places and hold, and the map is written from the final database.
     - the view check of the spare map against the final DEF; ``[frozen]`` in run crenel_lcr_eco-04
   * - 43
     - A spare flop with its data input tied still shifts, but a spare flop off the chains that an ECO takes becomes an unscanned flop in a block that claims full scan.
     - medium
     - Every spare flop is a scan flop on a chain of its clock, data input on a tie cell ("Spare cells and metal-only ECOs", section "Spare flops and scan").
     - the scan check through every chain and the scan description view, with the spares in place
   * - 44
     - Spare flops on the clock tree cost clock power and move the tree's balance, while spare flops with a tied clock need a clock change in the ECO, which ``[frozen]`` ``clock_tree`` refuses.
     - medium
     - Spare flops hang on free-running leaves of their clock, at a planned 0.18 mW at the top and 0.053 mW in each tile at 115 MHz.
     - the span power at both levels and ``make clock-tree-report``
   * - 45
     - The congestion fix or the spare clusters could move the tile's rows or the spine, and the top's TopMetal2 straps would then fall on the tile's metal (the short of record crenel_lcr-08).
     - high
     - The plan keeps the tile's 120 rows and die, the spine and the top's die, so the strap offset stands.
     - DRC and LVS at the top and the TopMetal2 spacing check
   * - 46
     - A metal-only ECO whose fill step redraws Activ fill, or whose repair sizes a cell, is no longer metal-only.
     - high
     - The ECO redoes metal fill only and keeps the base's Activ and GatPoly fill, and its timing repair uses spares and routing.
     - ``[frozen]`` ``base_layers`` in run crenel_lcr_eco-04
   * - 47
     - No spare can serve the tracking port registers: a main-tree spare misses the tracking outputs' budget at 125 MHz, the early-branch scripts fail on any count but 17, and a new early-to-main path needs about 0.9 ns of hold padding that no spare gate gives.
     - high
     - The ``trk`` cluster puts three spare flops on the early branch, one on each leaf, counted by the branch's scripts (20 flops), and eight delay cells for the padding.
     - the early branch check of the top's final stage and the top's hold at the fast corner
   * - 48
     - A spare flop whose reset pin is tied finds no free place on the reset trees (eight loads to every buffer), and a held spare on a reset net stops the tree builder (RSZ-3006).
     - high
     - Spare reset pins join their unit's reset net before the trees are built, and the spare flops are held only after.
     - recovery and removal at both levels' sign-off, and the spare map's reset column
   * - 49
     - Every spare flop is on ``core_clk``, so a fix on the APB slave's ``apb_clk`` side has none, and moving one puts two clocks on a chain.
     - medium
     - The ``apbclk`` cluster has two spare flops on ``apb_clk``, on chain 28 and on the APB reset.
     - the scan check and ``[frozen]`` ``clock_tree``
   * - 50
     - The top's Activ density has about 16,000 um2 of Activ above the 35% minimum, and new floor in rows gets no Activ fill, so widening the top by more than about 50 um fails the density rule with no waiver.
     - high
     - The top's die and rows stay as in 3.0. Spares take row sites that filler cells held, whose outlines the Activ fill already skipped, so the density cannot fall.
     - DRC with density at the top
   * - 51
     - The ECO's antenna repair adds diodes and runs a detailed placement, which ``[frozen]`` ``base_layers`` and ``placement`` refuse, and a fix at the top that feeds a tile output into a spare gate needs a diode.
     - high
     - Spare diodes in every cluster, four in each spine cluster, and a metal-only ECO that connects a spare diode or stops.
     - sign-off's antenna check and ``[frozen]`` in run crenel_lcr_eco-04, and the strict antenna deck on its GDS
   * - 52
     - Held spare flops are clock sinks through the clock tree and every hold repair, and neither can put a buffer in front of a held cell (RSZ-3006). A scan hop from a ``trk`` spare into the main tree needs about 0.9 ns of padding at the fast corner in shift, which the repair could then not add.
     - high
     - The spare flops are freed for the clock tree builder, the early branch's leaf buffers and every hold repair, and held again after. Every later stage checks each spare's name, master, place and hold.
     - the clock tree stages' logs (no RSZ-3006), hold in shift at the fast corner in both levels' sign-off, and the stages' spare check
   * - 53
     - The metal-only ECO reroutes touched nets from scratch. A long touched net with base wires on Metal5 and Via4 then changes those layers, more than the seven masks that the plan names, and nothing checks it.
     - high
     - Every wire that the ECO does not need is fixed for the router, a net that loses a pin is routed on Metal1 to Metal4, and a net of the start that only gains a pin keeps its wire and gets a branch, on Metal5 where it already runs there. The flow stops before the GDS when the ECO's database changes a layer outside ``ECO_MASKS`` (by default the routing layers and the cuts between them, seven masks), so a change that needs Metal5 and Via4 orders them by name. The branch on Metal5 itself stays: the flow-test ECO needs nine masks, and two tries at keeping it off Metal5 (the router held to Metal4, the nets' wires fixed) failed (run crenel_lcr_eco-05). Sign-off keeps every other layer under ``[frozen]`` ``layers``.
     - ``[frozen]`` ``layers`` and the flow's GDS comparison in run crenel_lcr_eco-04; the stop on the flow-test ECO with the default masks in run crenel_lcr_eco-05, and ``tests/checks/test_eco_metal.py``
   * - 54
     - A spare flop that copies the reset of its nearest register can land on the APB reset synchronized into ``core_clk`` or on a tie, so that a fix made with it is cleared by an APB reset, or finds no spare with the core reset.
     - medium
     - Each spare flop takes the reset of its clock domain, the net that most of the domain's registers use, ties aside.
     - the reset column of the spare map view; recovery and removal at sign-off
   * - 55
     - With SRAM 7 facing the spine, its read bank stands along the spine's south edge out to x = 2,780 um, 650 to 935 um from the nearest cluster, and that is the grade's worst path. The plan also called the 8 um gap to the spine a halo (the halo is 4 um).
     - medium
     - A ``sram7`` cluster stands on SRAM 7's bank, and the distances are measured again on the 3.1 placement.
     - the spare map view and the record of the base run
   * - 56
     - The overflow bound's derivation had wrong arithmetic (100 tracks over 29 rows is 2.7% over 129, and 2.1's 126 nets in 129 tracks are 98%), judged a die total by one channel's rows, and gave no 3.1 figure.
     - medium
     - The derivation is corrected, the bound applies to the whole level at both levels, and the record gives the 3.1 figure from the flow's own global route.
     - the global-route stage's stop on both levels, seen to fail on the 3.0 top's report, and the base run's record
   * - 57
     - A fix spliced into a path goes out to its cluster and back, two hops of about 0.55 ns, so about 1.7 ns and not 1.2 ns, and a metal-only change cannot add repair cells as ECO 3 did.
     - medium
     - The plan counts both hops and names the spine clusters' ``buf_4`` for long paths, and the ECO's record gives each patch cell's distance and slack at both periods.
     - the record of run crenel_lcr_eco-04
   * - 58
     - The tile's spares cost area and clock power, but both ECO flows work on the routed top only.
     - medium
     - Kept, since the release puts spares into both levels. The plan says that a tile change needs the metal-only steps on the routed tile with a configuration of its own, which this release does not show. Listed as open.
     - not covered: no tile ECO is run
   * - 59
     - The patched RTL puts the flow-test flop behind the CONFIG gate, the metal-only ECO on the free clock behind a hold mux, so the two next-state functions differ unless the gate is read as an enable.
     - medium
     - Sign-off's equivalence proves clock gates as enables, and the plan says so.
     - equivalence in run crenel_lcr_eco-04
   * - 60
     - The read-bank region can lengthen the table read, BIST compare and tag paths, which the plan had kept free of a feeder region before.
     - low
     - The region holds only SRAM 6's read registers and the cells that drive each of them alone, not the tags or valid bits.
     - setup at 125 MHz of the table read and BIST paths in the base run's record
   * - 61
     - The per-load tie cells (about 21,000 um2 less 4,922 um2 of buffers) were missing from the cost table, and the Activ argument left out the removed buffers.
     - low
     - The cost table counts the ties, and the top's Activ density is taken from the filled GDS of the base run.
     - DRC with density at the top
   * - 62
     - Spare clock power was counted at 4.4 uW a flop as a share of an existing free-running tree, while most clusters stand far from the top's 240 free-running flops and need leaf buffers of their own.
     - low
     - The estimate adds a leaf buffer for each cluster, about 0.2 mW at the top.
     - span power at both levels and ``make clock-tree-report``
   * - 63
     - A new path from the early branch to the register block runs about 2.4 mm through the ``trk`` delay cells, and a weak spare gate then drives the long hop.
     - low
     - The plan names the spine clusters' ``buf_4`` as repeaters for such a path. The flow-test patch does not exercise it.
     - not covered: no ECO in this release makes such a path
