--- a/tb/README.rst
+++ b/tb/README.rst
@@ -64,6 +64,106 @@
 
 ``tb/xcheck_tb.sv`` is the four-state check: it resets the design, lets it idle and then make three APB accesses, and fails if any control output is unknown from reset on. It needs a four-state simulator; make runs it (see ``tools/``).
 
+Release 1.1: HANDOVER
+---------------------
+
+The bench of release 1.1 is this bench with ``eco/tb.patch`` applied, which ``make eco-src`` does for the ECO's copy. The checks of the HANDOVER interrupt are in ``tb/tb_handover.svh`` and run inside existing runs, so the bench keeps its twelve runs. Like the rest of the bench they judge only ``trk_lock``, ``irq`` and APB reads.
+
+Every run now clears HANDOVER with the other bits before its START. After every confirmed run IRQ_STATUS must read DONE and HANDOVER, and HANDOVER alone once DONE is cleared. After every unconfirmed run, error and abort that began with the bit clear, HANDOVER must be clear. The 1.0 checks read IRQ_STATUS and IRQ_ENABLE through a mask of bits 4 to 0, so none of them is broken by the new bit. We widened the mask wherever the value of bit 5 is known.
+
+The trials are runs of the ``fresh`` case, with samples at about the nominal rate, taken up to the confirmed decision, after which the bench places the handover epoch itself. In this design ``trk_lock`` rises one edge after the edge that samples the epoch strobe. The search case's own handover measures this, and the trials place the epoch from it.
+
+The search run holds six such trials and the reset_core run one. The closing lines of the runs give their simulated time, here from the bench built as section "Running" shows, on the patched RTL, without and with this patch: search 197.0 and 331.5 us, reset_core 230.6 and 261.9 us, apb 20.2 and 22.2 us. The other runs keep their length.
+
+On the ECO's configuration with this patch, ``signoff run signoff/crenel_lcr_eco.toml`` passed all twelve runs with ``--only design,bench``, reached 99.6% of lines and 99.5% of branches with ``--only coverage``, and caught 29 of 30 and 18 of 20 mutants with ``--only mutants -j 4``. Its three survivors are those listed under "Surviving mutants", and none of its mutants lies in the logic that the RTL patch adds, so the broken copies below stand in for that logic.
+
+=========================================  ===========  =================================================================================
+check                                      run          how
+=========================================  ===========  =================================================================================
+set on the edge on which trk_lock rises    search       two irq trials and two timed reads, described below
+not set by the confirmed decision itself   search,      IRQ_STATUS reads DONE alone between every trial's decision and its epoch
+                                           reset_core
+masked by IRQ_ENABLE                       every run    after each confirmed case, with HANDOVER set, DONE cleared and bit 5 of
+                                           but apb      IRQ_ENABLE clear, ``irq`` must be low; in search, enabling bit 5 then raises it
+irq follows within the stated cycles       search       ``irq`` rises 50 to 75 ns after ``trk_lock``; after a write to IRQ_ENABLE or
+                                                        IRQ_STATUS it rises or falls in the window of that write
+clear in the same cycle as the event       search       two timed writes, described below
+not set by an unconfirmed decision         decision,    every unconfirmed case, also one that searches again with RESEARCH
+                                           same_tile
+not set by an error                        errors       overflow, chip 1,024 and the three protocol errors
+not set by an ABORT                        errors,      aborts in every state; the abort swept over the decision never sets it, whichever
+                                           stale_table  comes first
+not set after a core reset that falls      reset_core   core reset with ``trk_phase_valid`` high, then the remaining epochs: no
+between the decision and the epoch                      ``trk_lock``, no ``irq``, IRQ_STATUS reads 0
+cleared by a core reset, with its enable   reset_core   bit set and enabled, then a core reset: both registers read 0 and ``irq`` falls
+kept by START and ABORT                    search,      the search case's bit through the run's ABORT while idle, START and ABORT in
+                                           errors       WAIT, then again with the bit enabled; a START then ABORT after a confirmed run
+set again by the next run's handover       search,      each confirmed run after the first clears the bit before its START and must set
+                                           dwell,       it again
+                                           errors,
+                                           bist,
+                                           decision,
+                                           stale_table
+register bits                              apb          reset value 0 in every bit, 0x3F after writing all ones to IRQ_ENABLE, byte 0's
+                                                        strobe, all ones written to IRQ_STATUS
+=========================================  ===========  =================================================================================
+
+What is pinned to the cycle
+~~~~~~~~~~~~~~~~~~~~~~~~~~~
+
+The bench cannot see the edge on which the bit is set. It pins that edge to the ``trk_lock`` edge in two ways.
+
+* ``irq``. With HANDOVER enabled alone, ``irq`` must rise two to three ``apb_clk`` cycles (50 to 75 ns) after the ``trk_lock`` edge. The search run places one epoch so that the first ``apb_clk`` edge after ``trk_lock`` comes 2.5 to 6.0 ns later, and another so that it comes 19.0 to 22.5 ns later. A bit set one edge late then makes ``irq`` rise more than 75 ns after ``trk_lock`` in the first trial, and a bit set one edge early makes it rise less than 50 ns after in the second. The bench cannot tell a late bit from a slow synchronizer, and both break the interface.
+* Timed reads. An IRQ_STATUS read starts on an ``apb_clk`` edge that lies 4.0 to 5.1 ns after a ``core_clk`` edge, and the epoch strobe is sampled on the fourth or the fifth ``core_clk`` edge after it. Accesses placed in this way cross on the same edges every time. The read must show HANDOVER with the epoch on edge 4 and not with the epoch on edge 5.
+
+Same-cycle clear. A write of bit 5 with the same placement is taken on the same edge as the read, so with the epoch on edge 5 the clear meets the event in its cycle and the bit must stay set. With the epoch on edge 4 the clear comes one cycle after the event and must clear it. This rests on an assumption that "Crenel-LCR interface" does not state: a read and a write placed alike are taken on the same ``core_clk`` edge, and a read returns the registers as they stood before the edge on which a write acts. The register file of this design meets it. A design whose crossing takes another number of edges fails the check that the two reads straddle the event, so it cannot pass unseen.
+
+Only a window is checked for ``irq`` after a write to IRQ_ENABLE or IRQ_STATUS, because the edge on which the write acts is known only to lie inside the access. ``irq`` must change no earlier than 50 ns after the access begins and no later than 75 ns after it ends.
+
+Failures on broken copies
+~~~~~~~~~~~~~~~~~~~~~~~~~
+
+We ran all twelve runs on the 1.0 RTL and on scratch copies of the patched RTL, each with one deliberate fault. No broken copy was committed. The table gives the checks that failed on each. Every check of the first table failed on at least one of them, with two exceptions. The window of ``irq`` after a write to IRQ_ENABLE or IRQ_STATUS only ever failed through its level, never through its timing, because it spans the whole access and the slow copy stays inside it. IRQ_ENABLE's bit 5 after a core reset was not broken in any copy.
+
+==========================  =====================================================  ==================================================================
+copy                        fault                                                  failing checks
+==========================  =====================================================  ==================================================================
+1.0 RTL                     no HANDOVER                                            every run: IRQ_STATUS after each confirmed case; apb: IRQ_ENABLE
+                                                                                   after writing every bit
+late                        the event registered once, so the bit is set one       search: ``irq`` 79.4 ns after ``trk_lock``, the timed reads do not
+                            edge after ``trk_lock``                                straddle the event, the clear one cycle after the event keeps it
+early                       the event taken from the tracking pins, one edge       search: ``irq`` 47.0 ns after ``trk_lock``, the timed reads do not
+                            before ``trk_lock``                                    straddle the event, the clear on the event's edge loses it
+clear wins                  a clear of bit 5 wins over its event                   search: the clear on the event's edge loses it
+enable ignored              bit 5 reaches ``irq`` whatever IRQ_ENABLE holds        every run: ``irq`` after DONE is cleared; search: ``irq`` rose
+                                                                                   with HANDOVER not enabled
+set at the decision         the confirm pulse in place of the ``trk_lock`` rise    search and reset_core: IRQ_STATUS between a confirmed decision and
+                                                                                   its epoch; errors: HANDOVER after an abort at the decision
+set by errors               the three error events also set it                     errors: IRQ_STATUS after the overflow
+set by every DONE           DONE events also set it                                decision and same_tile: IRQ_STATUS after an unconfirmed case;
+                                                                                   search and reset_core: IRQ_STATUS between a confirmed decision and
+                                                                                   its epoch; errors: HANDOVER after an abort at the decision
+START clears                a START clears bit 5                                   search: IRQ_STATUS after the run's own START and ABORTs and after
+                                                                                   each later one, ``irq`` fell; errors: IRQ_STATUS after an abort
+                                                                                   right after the start
+ABORT clears                an ABORT clears bit 5                                  search and errors: as for START
+set by ABORT                an ABORT also sets it                                  errors and stale_table: IRQ_STATUS after an abort
+set once only               only the first handover after a core reset sets it     bist, decision, dwell, errors and stale_table: IRQ_STATUS after the
+                                                                                   second confirmed run; search: no ``irq`` in the irq trials
+slow irq                    one more ``apb_clk`` register before ``irq``, for      search: ``irq`` 79.4 and 94.9 ns after ``trk_lock`` in the two irq
+                            every bit                                              trials
+reset keeps                 bit 5 left out of the core reset                       reset_core: IRQ_STATUS after a core reset with HANDOVER set
+handover outlives a reset   a pending flag without reset in place of               reset_core: ``irq`` and IRQ_STATUS after epochs with the handover
+                            ``trk_phase_valid``                                    cut off
+==========================  =====================================================  ==================================================================
+
+Not checked
+~~~~~~~~~~~
+
+* An error in the same cycle as a confirmed decision. The ordering rule says that the error wins and no handover follows, but the bench has no way to make the two meet in one cycle. Errors are only raised well before a decision.
+* The same-cycle clear rests on the assumption above.
+* HANDOVER across an APB reset alone was not checked. The bit lives in the core domain, like the bits that the reset_apb run already keeps.
+
 Surviving mutants
 -----------------
 
--- a/tb/crenel_lcr_tb.sv
+++ b/tb/crenel_lcr_tb.sv
@@ -73,6 +73,7 @@
 
   `include "tb_common.svh"
   `include "tb_tests.svh"
+  `include "tb_handover.svh"
 
   // The APB clock starts at an odd offset so that its edges never line up with core_clk.
   initial begin
--- a/tb/tb_common.svh
+++ b/tb/tb_common.svh
@@ -35,6 +35,7 @@
   localparam logic [31:0] IRQ_PROTOCOL = 32'h08;
   localparam logic [31:0] IRQ_REFUSED  = 32'h10;
   localparam logic [31:0] IRQ_ALL      = 32'h1F;
+  localparam logic [31:0] IRQ_HANDOVER = 32'h20;     // release 1.1
 
   localparam logic [31:0] STATUS_BUSY        = 32'h008;
   localparam logic [31:0] STATUS_TABLE_VALID = 32'h010;
@@ -745,7 +746,7 @@
   // RUN STEPS
   task automatic begin_run(input bit research = 1'b0);
     logic [31:0] value;
-    apb_write(REG_IRQ_STATUS, IRQ_ALL);
+    apb_write(REG_IRQ_STATUS, IRQ_ALL | IRQ_HANDOVER);
     apb_write(REG_IRQ_ENABLE, IRQ_ALL);
     apb_write(REG_CONFIG, image[H_CONFIG]);
     monitor_clear = 1'b1;
@@ -758,7 +759,7 @@
     expect_register(REG_SAMPLES, 32'h0, '1, "SAMPLES cleared by the start");
     expect_register(REG_PERIOD, 32'h0, 32'hFF, "PERIOD cleared by the start");
     expect_register(REG_QUEUE, 32'h0, 32'h3F3F, "QUEUE cleared by the start");
-    expect_register(REG_IRQ_STATUS, 32'h0, IRQ_ALL, "IRQ_STATUS after the start");
+    expect_register(REG_IRQ_STATUS, 32'h0, IRQ_ALL | IRQ_HANDOVER, "IRQ_STATUS after the start");
     /* verilator unroll_disable */
     for (int i = 0; i < 4; i++) begin
       expect_register(REG_CAND + 4 * i, 32'h0, 32'hFF, $sformatf("CAND%0d cleared by the start", i));
@@ -805,7 +806,8 @@
     logic [31:0] value;
     longint low;
     longint high;
-    expect_register(REG_IRQ_STATUS, IRQ_DONE, IRQ_ALL, {"IRQ_STATUS after ", case_name});
+    expect_register(REG_IRQ_STATUS, IRQ_DONE | (confirmed ? IRQ_HANDOVER : 32'h0), IRQ_ALL | IRQ_HANDOVER,
+                    {"IRQ_STATUS after ", case_name});
     apb_wait(4);
     check_value("irq with DONE set and enabled", irq, 1'b1);
     expect_register(REG_RESULT, result, 32'h3FFFF, {"RESULT of ", case_name});
@@ -826,7 +828,8 @@
     check_range("QUEUE peak", value[13:8], 1, QUEUE_DEPTH - 1);
     check_energies(energies);
     apb_write(REG_IRQ_STATUS, IRQ_DONE);
-    expect_register(REG_IRQ_STATUS, 32'h0, IRQ_ALL, "IRQ_STATUS after DONE is cleared");
+    expect_register(REG_IRQ_STATUS, confirmed ? IRQ_HANDOVER : 32'h0, IRQ_ALL | IRQ_HANDOVER,
+                    "IRQ_STATUS after DONE is cleared");
     apb_wait(4);
     check_value("irq after DONE is cleared", irq, 1'b0);
   endtask
@@ -858,7 +861,7 @@
     if ((image[H_FLAGS] & FLAG_RESEARCH) != 0) begin
       send_periods(0, run_start - 1);
       wait_state(ST_WAIT, 100, "search again after no confirmation");
-      expect_register(REG_IRQ_STATUS, 32'h0, IRQ_ALL, "IRQ_STATUS while searching again");
+      expect_register(REG_IRQ_STATUS, 32'h0, IRQ_ALL | IRQ_HANDOVER, "IRQ_STATUS while searching again");
       expect_register(REG_RESULT, 32'h0, '1, "RESULT while searching again");
       expect_register(REG_PERIOD, 32'h0, 32'hFF, "PERIOD while searching again");
     end
--- a/tb/tb_tests.svh
+++ b/tb/tb_tests.svh
@@ -57,6 +57,7 @@
     wait_state(ST_IDLE, 50, "abort while waiting");
     monitor_clear = 1'b0;
     expect_register(REG_IRQ_STATUS, 32'h0, IRQ_ALL, "IRQ_STATUS after an abort");
+    handover_search_checks();
   endtask
 
   // DWELL
@@ -238,6 +239,7 @@
     check_value("trk_lock after the core reset", trk_lock, 1'b0);
     apb_write(REG_TABLE, 32'h1);
     run_loaded(1'b0);
+    handover_reset_checks();
   endtask
 
   // APB RESET ALONE
@@ -503,7 +505,7 @@
     logic [31:0] value;
     wait_irq_status(bit_expected, 300, what);
     wait_state(ST_IDLE, 100, what);
-    expect_register(REG_IRQ_STATUS, bit_expected, IRQ_ALL, {"IRQ_STATUS after ", what});
+    expect_register(REG_IRQ_STATUS, bit_expected, IRQ_ALL | IRQ_HANDOVER, {"IRQ_STATUS after ", what});
     apb_read(REG_RESULT, value);
     check_value({"RESULT.DECIDED after ", what}, value[17:16], 2'b00);
     apb_wait(4);
@@ -512,9 +514,9 @@
     apb_write(REG_IRQ_STATUS, IRQ_ALL);
   endtask
 
-  task automatic expect_abort_end(input string what);
+  task automatic expect_abort_end(input string what, input logic [31:0] kept = 32'h0);
     wait_state(ST_IDLE, 100, what);
-    expect_register(REG_IRQ_STATUS, 32'h0, IRQ_ALL, {"IRQ_STATUS after ", what});
+    expect_register(REG_IRQ_STATUS, kept, IRQ_ALL | IRQ_HANDOVER, {"IRQ_STATUS after ", what});
     expect_register(REG_RESULT, 32'h0, 32'h30000, {"RESULT after ", what});
     check_value({"tracking outputs after ", what}, {trk_phase, trk_phase_valid, trk_lock}, 32'h0);
   endtask
@@ -612,7 +614,7 @@
     monitor_clear = 1'b1;
     apb_write(REG_CTRL, CTRL_START);
     apb_write(REG_CTRL, CTRL_ABORT);
-    expect_abort_end("abort right after the start");
+    expect_abort_end("abort right after the start", IRQ_HANDOVER);
     monitor_clear = 1'b0;
     run_case("fresh", 1'b0);
 
@@ -692,6 +694,7 @@
       wait_state(ST_IDLE, 100, "abort at the decision");
       apb_read(REG_IRQ_STATUS, value);
       decided = value[0];
+      check_value("HANDOVER after an abort at the decision", value & IRQ_HANDOVER, 32'h0);
       $display("abort %0d cycles after the last verification epoch: %s", delay,
                decided ? "decision first" : "abort first");
       if (decided)
@@ -752,6 +755,7 @@
     expect_register(REG_QUEUE, 32'h0, 32'h3F3F, "QUEUE after reset");
     expect_register(REG_RESULT, 32'h0, '1, "RESULT after reset");
     expect_register(REG_PERIOD, 32'h0, 32'hFF, "PERIOD after reset");
+    handover_register_checks();
 
     // unmapped addresses
     /* verilator unroll_disable */
--- a/tb/tb_handover.svh
+++ b/tb/tb_handover.svh
@@ -0,0 +1,320 @@
+  // HANDOVER PORT MONITOR
+  // Times of the last edges seen at the ports, for the HANDOVER interrupt of release 1.1.
+  realtime last_core_rise = 0.0;
+  realtime core_period_seen = 8.695;
+  realtime last_apb_rise = 0.0;
+  realtime lock_rise_time = -1.0;     // rising edge of core_clk that raised trk_lock
+  realtime irq_rise_time = -1.0;
+  realtime irq_fall_time = -1.0;
+  realtime epoch_time = 0.0;          // rising edge of core_clk that sampled the epoch strobe
+  int lock_latency = -1;              // edges from the epoch strobe to the last rise of trk_lock
+  int placed_latency = -1;            // the same for the search case, which places the later epochs
+  logic lock_was_high = 1'b0;
+
+  always @(posedge core_clk) begin
+    if (last_core_rise > 0.0)
+      core_period_seen = $realtime - last_core_rise;
+    last_core_rise = $realtime;
+    if (trk_sample_valid === 1'b1 && trk_chip_strobe === 1'b1 && trk_epoch_strobe === 1'b1)
+      epoch_time = $realtime;
+  end
+
+  always @(posedge apb_clk)
+    last_apb_rise = $realtime;
+
+  always @(negedge core_clk) begin
+    if (trk_lock === 1'b1 && !lock_was_high) begin
+      lock_rise_time = last_core_rise;
+      lock_latency = int'((lock_rise_time - epoch_time) / core_period_seen);
+    end
+    lock_was_high = trk_lock === 1'b1;
+  end
+
+  always @(posedge irq)
+    irq_rise_time = $realtime;
+
+  always @(negedge irq)
+    irq_fall_time = $realtime;
+
+  function automatic realtime next_apb_rise(input realtime after);
+    realtime rise;
+    rise = last_apb_rise + $ceil((after - last_apb_rise) / apb_period) * apb_period;
+    if (rise < after + 0.001)
+      rise += apb_period;
+    return rise;
+  endfunction
+
+  function automatic longint picoseconds(input realtime span);
+    return longint'(span * 1000.0);
+  endfunction
+
+  // HANDOVER STEPS
+  // A fresh run up to its confirmed decision, with trk_phase_valid high and the resolver idle.
+  // Samples come at about the nominal rate, and the last period stops at its epoch, which is
+  // all that the decision needs.
+  task automatic handover_run_to_decision();
+    int gap_min;
+    int gap_max;
+    gap_min = pace_gap_min;
+    gap_max = pace_gap_max;
+    pace_gap_min = 19;
+    pace_gap_max = 20;
+    load_case("fresh");
+    prepare_run();
+    send_pre();
+    handover_expected = run_confirmed;
+    handover_phase = 8'(image[H_PHASE]);
+    send_periods(image[H_RUN_START], image[H_HANDOVER] - 2);
+    send_part(image[H_HANDOVER] - 1, 0, 1);
+    pace_gap_min = gap_min;
+    pace_gap_max = gap_max;
+    wait_handover(20000);
+    wait_state(ST_IDLE, 100, "end of a handover trial's run");
+    expect_register(REG_IRQ_STATUS, IRQ_DONE, IRQ_ALL | IRQ_HANDOVER,
+                    "IRQ_STATUS between a confirmed decision and its epoch");
+    apb_write(REG_IRQ_STATUS, IRQ_ALL | IRQ_HANDOVER);
+    driver_sync();
+  endtask
+
+  task automatic handover_epoch();
+    lock_rise_time = -1.0;
+    drive_sample(sample_value(period_offset[image[H_HANDOVER]]), 1'b1, 1'b1);
+  endtask
+
+  task automatic wait_lock_rise(input string what);
+    for (int k = 0; k < 8 && lock_rise_time < 0.0; k++)
+      driver_sync();
+    check(lock_rise_time >= 0.0, {"no trk_lock after the handover epoch of ", what});
+  endtask
+
+  task automatic wait_irq_level(input logic level, input int cycles);
+    for (int k = 0; k < cycles && irq !== level; k++)
+      @(negedge apb_clk);
+  endtask
+
+  // irq against the window of the access that changed its source
+  task automatic check_irq_window(input logic level, input realtime first, input realtime last, input string what);
+    realtime seen;
+    wait_irq_level(level, 8);
+    seen = level ? irq_rise_time : irq_fall_time;
+    check_value({"irq after ", what}, irq, level);
+    if (irq === level)
+      check_range({"time in ps from the access to the irq edge after ", what}, picoseconds(seen - first),
+                  picoseconds(2.0 * apb_period), picoseconds(last - first + 3.0 * apb_period));
+  endtask
+
+  // MASKED BY IRQ_ENABLE
+  // On the search case's handover, kept so far through the search run's START and ABORTs.
+  task automatic handover_masked();
+    realtime start;
+    placed_latency = lock_latency;
+    $display("HANDOVER: trk_lock rose %0d edges after the edge that sampled the epoch strobe", placed_latency);
+    check_range("edges from the epoch strobe to trk_lock", placed_latency, 1, 4);
+    expect_register(REG_IRQ_STATUS, IRQ_HANDOVER, IRQ_ALL | IRQ_HANDOVER,
+                    "IRQ_STATUS after the search case and the search run's START and ABORTs");
+    expect_register(REG_IRQ_ENABLE, IRQ_ALL, IRQ_ALL | IRQ_HANDOVER, "IRQ_ENABLE of the search case");
+    check(irq === 1'b0 && irq_rise_time < lock_rise_time, "irq rose with HANDOVER set but not enabled");
+    start = $realtime;
+    apb_write(REG_IRQ_ENABLE, IRQ_ALL | IRQ_HANDOVER);
+    check_irq_window(1'b1, start, apb_done_time, "HANDOVER is enabled");
+  endtask
+
+  // EDGE OF HANDOVER THROUGH IRQ
+  // HANDOVER is enabled alone and the epoch is placed so that the first apb_clk edge after
+  // the trk_lock edge comes gap_low to gap_high ns later. irq must rise two to three apb_clk
+  // cycles after trk_lock. A gap under one core_clk period puts a bit set one edge late past
+  // three cycles, and a gap over 25 ns less one period puts a bit set one edge early under two.
+  task automatic handover_edge_trial(input real gap_low, input real gap_high);
+    realtime lock_edge;
+    realtime gap;
+    bit placed;
+    handover_run_to_decision();
+    apb_write(REG_IRQ_ENABLE, IRQ_HANDOVER);
+    apb_wait(4);
+    check_value("irq with HANDOVER enabled before the epoch", irq, 1'b0);
+
+    placed = 1'b0;
+    /* verilator unroll_disable */
+    for (int k = 0; k < 48 && !placed; k++) begin
+      lock_edge = last_core_rise + (1 + placed_latency) * core_period_seen;
+      gap = next_apb_rise(lock_edge) - lock_edge;
+      if (gap >= gap_low && gap <= gap_high)
+        placed = 1'b1;
+      else
+        driver_sync();
+    end
+    irq_rise_time = -1.0;
+    handover_epoch();
+    wait_lock_rise("an irq edge trial");
+    gap = next_apb_rise(lock_rise_time) - lock_rise_time;
+    check(placed && gap >= gap_low && gap <= gap_high,
+          $sformatf("first apb_clk edge %0.3f ns after trk_lock, outside the %0.1f to %0.1f ns aimed at",
+                    gap, gap_low, gap_high));
+    wait_irq_level(1'b1, 8);
+    $display("HANDOVER: apb_clk edge %0.3f ns after trk_lock, irq %0.3f ns after trk_lock", gap,
+             irq_rise_time - lock_rise_time);
+    check(irq_rise_time > lock_rise_time, "no irq after the handover epoch with HANDOVER enabled");
+    if (irq_rise_time > lock_rise_time)
+      check_range($sformatf("time in ps from trk_lock to irq, apb_clk edge %0.1f ns after trk_lock", gap),
+                  picoseconds(irq_rise_time - lock_rise_time), picoseconds(2.0 * apb_period),
+                  picoseconds(3.0 * apb_period));
+  endtask
+
+  // START AND ABORT KEEP HANDOVER
+  task automatic handover_start_abort_keep();
+    realtime start;
+    apb_write(REG_CTRL, CTRL_ABORT);
+    expect_register(REG_IRQ_STATUS, IRQ_HANDOVER, IRQ_ALL | IRQ_HANDOVER, "IRQ_STATUS after an abort while idle");
+    monitor_clear = 1'b1;
+    apb_write(REG_CTRL, CTRL_START);
+    wait_state(ST_WAIT, 50, "start with HANDOVER set");
+    monitor_clear = 1'b0;
+    check_value("trk_lock after the start", trk_lock, 1'b0);
+    expect_register(REG_IRQ_STATUS, IRQ_HANDOVER, IRQ_ALL | IRQ_HANDOVER, "IRQ_STATUS after a start");
+    apb_write(REG_CTRL, CTRL_ABORT);
+    wait_state(ST_IDLE, 50, "abort with HANDOVER set");
+    expect_register(REG_IRQ_STATUS, IRQ_HANDOVER, IRQ_ALL | IRQ_HANDOVER, "IRQ_STATUS after an abort in WAIT");
+    check(irq === 1'b1 && irq_fall_time < irq_rise_time, "irq fell with HANDOVER kept by START and ABORT");
+    start = $realtime;
+    apb_write(REG_IRQ_STATUS, IRQ_HANDOVER);
+    check_irq_window(1'b0, start, apb_done_time, "HANDOVER is cleared after START and ABORT");
+  endtask
+
+  // TIMED ACCESS
+  // An IRQ_STATUS read or a write of HANDOVER's bit starts on an apb_clk edge that lies 4.0 to
+  // 5.1 ns after a rising edge of core_clk, and the epoch strobe is sampled on rising edge
+  // offset of core_clk after that apb_clk edge. Every access so placed crosses on the same
+  // edges, so a read and a write with the same offset are taken on the same core_clk edge.
+  task automatic handover_timed_access(input bit write, input int offset, output logic [31:0] value);
+    realtime phase;
+    handover_run_to_decision();
+    apb_write(REG_IRQ_ENABLE, 32'h0);
+    forever begin
+      @(posedge apb_clk);
+      phase = $realtime + apb_period - last_core_rise;
+      while (phase >= core_period_seen)
+        phase -= core_period_seen;
+      if (phase >= 4.0 && phase < 5.1)
+        break;
+    end
+    while (apb_owned)
+      @(posedge apb_clk);
+    apb_owned = 1'b1;
+    apb_request_compare = 1'b0;
+    apb_request_write = write;
+    apb_request_address = REG_IRQ_STATUS;
+    apb_request_data = IRQ_HANDOVER;
+    apb_request_strobe = write ? 4'hF : 4'h0;
+    apb_request_check = 1'b1;
+    apb_request_error = 1'b0;
+    apb_request = 1'b1;
+    @(posedge apb_clk);
+    repeat (offset - 1)
+      @(posedge core_clk);
+    #(SKEW);
+    handover_epoch();
+    wait (!apb_request);
+    apb_owned = 1'b0;
+    wait_lock_rise("a timed access trial");
+    check_value("edges from the epoch strobe to trk_lock", lock_latency, placed_latency);
+    if (write) begin
+      core_wait(4);
+      apb_read(REG_IRQ_STATUS, value);
+    end else begin
+      value = apb_last_data;
+    end
+    check_value($sformatf("IRQ_STATUS bits but HANDOVER, %s with the epoch on edge %0d", write ? "write" : "read",
+                          offset), value & IRQ_ALL, 32'h0);
+  endtask
+
+  // SEARCH RUN
+  localparam int TIMED_EPOCH_EDGE = 4;  // last epoch edge after the access whose event a read still shows
+
+  task automatic handover_search_checks();
+    logic [31:0] value;
+    bit seen [0:1];
+    bit kept [0:1];
+    $display("step: HANDOVER masked, enabled, kept by START and ABORT, at the trk_lock edge, cleared beside its event");
+    handover_masked();
+    handover_start_abort_keep();
+    handover_edge_trial(2.5, 6.0);
+    handover_edge_trial(19.0, 22.5);
+
+    // A read shows HANDOVER at the first offset and not at the second. A clear with the same
+    // timing then meets the event at the second offset, where the bit must stay set.
+    /* verilator unroll_disable */
+    for (int trial = 0; trial < 4; trial++) begin
+      handover_timed_access(trial >= 2, TIMED_EPOCH_EDGE + trial % 2, value);
+      if (trial < 2)
+        seen[trial % 2] = value[5];
+      else
+        kept[trial % 2] = value[5];
+    end
+    $display("HANDOVER: read with the epoch on edge %0d and %0d: %b %b; clear on the same edges leaves %b %b",
+             TIMED_EPOCH_EDGE, TIMED_EPOCH_EDGE + 1, seen[0], seen[1], kept[0], kept[1]);
+    check(seen[0] && !seen[1], "the timed reads do not straddle the edge that sets HANDOVER");
+    check_value("HANDOVER after a clear on the edge after the event", kept[0], 1'b0);
+    check_value("HANDOVER after a clear on the edge of the event", kept[1], 1'b1);
+    apb_write(REG_IRQ_STATUS, IRQ_HANDOVER);
+  endtask
+
+  // APB RUN
+  task automatic handover_register_checks();
+    expect_register(REG_IRQ_STATUS, 32'h0, '1, "IRQ_STATUS after reset, every bit");
+    expect_register(REG_IRQ_ENABLE, 32'h0, '1, "IRQ_ENABLE after reset, every bit");
+    apb_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
+    expect_register(REG_IRQ_ENABLE, IRQ_ALL | IRQ_HANDOVER, '1, "IRQ_ENABLE after writing every bit");
+    apb_write(REG_IRQ_ENABLE, IRQ_HANDOVER, 1'b0, 4'b1110);
+    expect_register(REG_IRQ_ENABLE, IRQ_ALL | IRQ_HANDOVER, '1, "IRQ_ENABLE after a write without byte 0");
+    apb_write(REG_IRQ_ENABLE, IRQ_HANDOVER);
+    expect_register(REG_IRQ_ENABLE, IRQ_HANDOVER, '1, "IRQ_ENABLE with HANDOVER alone");
+    apb_write(REG_IRQ_STATUS, 32'hFFFF_FFFF);
+    expect_register(REG_IRQ_STATUS, 32'h0, '1, "IRQ_STATUS after writing every bit");
+    apb_wait(4);
+    check_value("irq with HANDOVER enabled and clear", irq, 1'b0);
+    apb_write(REG_IRQ_ENABLE, 32'h0);
+  endtask
+
+  // CORE RESET RUN
+  // A core reset clears HANDOVER and its enable, and one between a confirmed decision and its
+  // epoch leaves no handover to come.
+  task automatic handover_reset_checks();
+    expect_register(REG_IRQ_STATUS, IRQ_HANDOVER, IRQ_HANDOVER, "HANDOVER before a core reset");
+    apb_write(REG_IRQ_ENABLE, IRQ_HANDOVER);
+    apb_wait(4);
+    check_value("irq with HANDOVER set and enabled", irq, 1'b1);
+    monitor_clear = 1'b1;
+    core_rst_n = 1'b0;
+    #(RESET_NS);
+    core_rst_n = 1'b1;
+    core_wait(8);
+    apb_wait(4);
+    monitor_clear = 1'b0;
+    check_value("irq after a core reset", irq, 1'b0);
+    expect_register(REG_IRQ_STATUS, 32'h0, '1, "IRQ_STATUS after a core reset with HANDOVER set");
+    expect_register(REG_IRQ_ENABLE, 32'h0, '1, "IRQ_ENABLE after a core reset with HANDOVER enabled");
+
+    $display("step: core reset between a confirmed decision and its epoch");
+    apb_write(REG_TABLE, 32'h1);
+    handover_run_to_decision();
+    monitor_clear = 1'b1;
+    core_rst_n = 1'b0;
+    #(RESET_NS);
+    core_rst_n = 1'b1;
+    core_wait(8);
+    monitor_clear = 1'b0;
+    handover_expected = 1'b0;
+    apb_write(REG_IRQ_ENABLE, IRQ_HANDOVER);
+    apb_wait(4);
+    irq_rise_time = -1.0;
+    lock_rise_time = -1.0;
+    pace_restart();
+    send_periods(image[H_HANDOVER], image[H_HANDOVER]);
+    send_part(image[H_HANDOVER] + 1, 0, 1);
+    core_wait(8);
+    apb_wait(4);
+    check(lock_rise_time < 0.0 && trk_lock === 1'b0, "trk_lock rose after a core reset cut off the handover");
+    check(irq_rise_time < 0.0 && irq === 1'b0, "irq rose after a core reset cut off the handover");
+    expect_register(REG_IRQ_STATUS, 32'h0, '1, "IRQ_STATUS after epochs with the handover cut off");
+    apb_write(REG_IRQ_ENABLE, 32'h0);
+  endtask
