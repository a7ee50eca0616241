  // HANDOVER PORT MONITOR
  // Times of the last edges seen at the ports, for the HANDOVER interrupt of release 1.1.
  realtime last_core_rise = 0.0;
  realtime core_period_seen = 8.695;
  realtime last_apb_rise = 0.0;
  realtime lock_rise_time = -1.0;     // rising edge of core_clk that raised trk_lock
  realtime irq_rise_time = -1.0;
  realtime irq_fall_time = -1.0;
  realtime epoch_time = 0.0;          // rising edge of core_clk that sampled the epoch strobe
  int lock_latency = -1;              // edges from the epoch strobe to the last rise of trk_lock
  int placed_latency = -1;            // the same for the search case, which places the later epochs
  logic lock_was_high = 1'b0;

  always @(posedge core_clk) begin
    if (last_core_rise > 0.0)
      core_period_seen = $realtime - last_core_rise;
    last_core_rise = $realtime;
    if (trk_sample_valid === 1'b1 && trk_chip_strobe === 1'b1 && trk_epoch_strobe === 1'b1)
      epoch_time = $realtime;
  end

  always @(posedge apb_clk)
    last_apb_rise = $realtime;

  always @(negedge core_clk) begin
    if (trk_lock === 1'b1 && !lock_was_high) begin
      lock_rise_time = last_core_rise;
      lock_latency = int'((lock_rise_time - epoch_time) / core_period_seen);
    end
    lock_was_high = trk_lock === 1'b1;
  end

  always @(posedge irq)
    irq_rise_time = $realtime;

  always @(negedge irq)
    irq_fall_time = $realtime;

  function automatic realtime next_apb_rise(input realtime after);
    realtime rise;
    rise = last_apb_rise + $ceil((after - last_apb_rise) / apb_period) * apb_period;
    if (rise < after + 0.001)
      rise += apb_period;
    return rise;
  endfunction

  function automatic longint picoseconds(input realtime span);
    return longint'(span * 1000.0);
  endfunction

  // HANDOVER STEPS
  // A fresh run up to its confirmed decision, with trk_phase_valid high and the resolver idle.
  // Samples come at about the nominal rate, and the last period stops at its epoch, which is
  // all that the decision needs.
  task automatic handover_run_to_decision();
    int gap_min;
    int gap_max;
    gap_min = pace_gap_min;
    gap_max = pace_gap_max;
    pace_gap_min = 19;
    pace_gap_max = 20;
    load_case("fresh");
    prepare_run();
    send_pre();
    handover_expected = run_confirmed;
    handover_phase = 8'(image[H_PHASE]);
    send_periods(image[H_RUN_START], image[H_HANDOVER] - 2);
    send_part(image[H_HANDOVER] - 1, 0, 1);
    pace_gap_min = gap_min;
    pace_gap_max = gap_max;
    wait_handover(20000);
    wait_state(ST_IDLE, 100, "end of a handover trial's run");
    expect_register(REG_IRQ_STATUS, IRQ_DONE, IRQ_ALL | IRQ_HANDOVER,
                    "IRQ_STATUS between a confirmed decision and its epoch");
    apb_write(REG_IRQ_STATUS, IRQ_ALL | IRQ_HANDOVER);
    driver_sync();
  endtask

  task automatic handover_epoch();
    lock_rise_time = -1.0;
    drive_sample(sample_value(period_offset[image[H_HANDOVER]]), 1'b1, 1'b1);
  endtask

  task automatic wait_lock_rise(input string what);
    for (int k = 0; k < 8 && lock_rise_time < 0.0; k++)
      driver_sync();
    check(lock_rise_time >= 0.0, {"no trk_lock after the handover epoch of ", what});
  endtask

  task automatic wait_irq_level(input logic level, input int cycles);
    for (int k = 0; k < cycles && irq !== level; k++)
      @(negedge apb_clk);
  endtask

  // irq against the window of the access that changed its source
  task automatic check_irq_window(input logic level, input realtime first, input realtime last, input string what);
    realtime seen;
    wait_irq_level(level, 8);
    seen = level ? irq_rise_time : irq_fall_time;
    check_value({"irq after ", what}, irq, level);
    if (irq === level)
      check_range({"time in ps from the access to the irq edge after ", what}, picoseconds(seen - first),
                  picoseconds(2.0 * apb_period), picoseconds(last - first + 3.0 * apb_period));
  endtask

  // MASKED BY IRQ_ENABLE
  // On the search case's handover, kept so far through the search run's START and ABORTs.
  task automatic handover_masked();
    realtime start;
    placed_latency = lock_latency;
    $display("HANDOVER: trk_lock rose %0d edges after the edge that sampled the epoch strobe", placed_latency);
    check_range("edges from the epoch strobe to trk_lock", placed_latency, 1, 4);
    expect_register(REG_IRQ_STATUS, IRQ_HANDOVER, IRQ_ALL | IRQ_HANDOVER,
                    "IRQ_STATUS after the search case and the search run's START and ABORTs");
    expect_register(REG_IRQ_ENABLE, IRQ_ALL, IRQ_ALL | IRQ_HANDOVER, "IRQ_ENABLE of the search case");
    check(irq === 1'b0 && irq_rise_time < lock_rise_time, "irq rose with HANDOVER set but not enabled");
    start = $realtime;
    apb_write(REG_IRQ_ENABLE, IRQ_ALL | IRQ_HANDOVER);
    check_irq_window(1'b1, start, apb_done_time, "HANDOVER is enabled");
  endtask

  // EDGE OF HANDOVER THROUGH IRQ
  // HANDOVER is enabled alone and the epoch is placed so that the first apb_clk edge after
  // the trk_lock edge comes gap_low to gap_high ns later. irq must rise two to three apb_clk
  // cycles after trk_lock. A gap under one core_clk period puts a bit set one edge late past
  // three cycles, and a gap over 25 ns less one period puts a bit set one edge early under two.
  task automatic handover_edge_trial(input real gap_low, input real gap_high);
    realtime lock_edge;
    realtime gap;
    bit placed;
    handover_run_to_decision();
    apb_write(REG_IRQ_ENABLE, IRQ_HANDOVER);
    apb_wait(4);
    check_value("irq with HANDOVER enabled before the epoch", irq, 1'b0);

    placed = 1'b0;
    /* verilator unroll_disable */
    for (int k = 0; k < 48 && !placed; k++) begin
      lock_edge = last_core_rise + (1 + placed_latency) * core_period_seen;
      gap = next_apb_rise(lock_edge) - lock_edge;
      if (gap >= gap_low && gap <= gap_high)
        placed = 1'b1;
      else
        driver_sync();
    end
    irq_rise_time = -1.0;
    handover_epoch();
    wait_lock_rise("an irq edge trial");
    gap = next_apb_rise(lock_rise_time) - lock_rise_time;
    check(placed && gap >= gap_low && gap <= gap_high,
          $sformatf("first apb_clk edge %0.3f ns after trk_lock, outside the %0.1f to %0.1f ns aimed at",
                    gap, gap_low, gap_high));
    wait_irq_level(1'b1, 8);
    $display("HANDOVER: apb_clk edge %0.3f ns after trk_lock, irq %0.3f ns after trk_lock", gap,
             irq_rise_time - lock_rise_time);
    check(irq_rise_time > lock_rise_time, "no irq after the handover epoch with HANDOVER enabled");
    if (irq_rise_time > lock_rise_time)
      check_range($sformatf("time in ps from trk_lock to irq, apb_clk edge %0.1f ns after trk_lock", gap),
                  picoseconds(irq_rise_time - lock_rise_time), picoseconds(2.0 * apb_period),
                  picoseconds(3.0 * apb_period));
  endtask

  // START AND ABORT KEEP HANDOVER
  task automatic handover_start_abort_keep();
    realtime start;
    apb_write(REG_CTRL, CTRL_ABORT);
    expect_register(REG_IRQ_STATUS, IRQ_HANDOVER, IRQ_ALL | IRQ_HANDOVER, "IRQ_STATUS after an abort while idle");
    monitor_clear = 1'b1;
    apb_write(REG_CTRL, CTRL_START);
    wait_state(ST_WAIT, 50, "start with HANDOVER set");
    monitor_clear = 1'b0;
    check_value("trk_lock after the start", trk_lock, 1'b0);
    expect_register(REG_IRQ_STATUS, IRQ_HANDOVER, IRQ_ALL | IRQ_HANDOVER, "IRQ_STATUS after a start");
    apb_write(REG_CTRL, CTRL_ABORT);
    wait_state(ST_IDLE, 50, "abort with HANDOVER set");
    expect_register(REG_IRQ_STATUS, IRQ_HANDOVER, IRQ_ALL | IRQ_HANDOVER, "IRQ_STATUS after an abort in WAIT");
    check(irq === 1'b1 && irq_fall_time < irq_rise_time, "irq fell with HANDOVER kept by START and ABORT");
    start = $realtime;
    apb_write(REG_IRQ_STATUS, IRQ_HANDOVER);
    check_irq_window(1'b0, start, apb_done_time, "HANDOVER is cleared after START and ABORT");
  endtask

  // TIMED ACCESS
  // An IRQ_STATUS read or a write of HANDOVER's bit starts on an apb_clk edge that lies 4.0 to
  // 5.1 ns after a rising edge of core_clk, and the epoch strobe is sampled on rising edge
  // offset of core_clk after that apb_clk edge. Every access so placed crosses on the same
  // edges, so a read and a write with the same offset are taken on the same core_clk edge.
  task automatic handover_timed_access(input bit write, input int offset, output logic [31:0] value);
    realtime phase;
    handover_run_to_decision();
    apb_write(REG_IRQ_ENABLE, 32'h0);
    forever begin
      @(posedge apb_clk);
      phase = $realtime + apb_period - last_core_rise;
      while (phase >= core_period_seen)
        phase -= core_period_seen;
      if (phase >= 4.0 && phase < 5.1)
        break;
    end
    while (apb_owned)
      @(posedge apb_clk);
    apb_owned = 1'b1;
    apb_request_compare = 1'b0;
    apb_request_write = write;
    apb_request_address = REG_IRQ_STATUS;
    apb_request_data = IRQ_HANDOVER;
    apb_request_strobe = write ? 4'hF : 4'h0;
    apb_request_check = 1'b1;
    apb_request_error = 1'b0;
    apb_request = 1'b1;
    @(posedge apb_clk);
    repeat (offset - 1)
      @(posedge core_clk);
    #(SKEW);
    handover_epoch();
    wait (!apb_request);
    apb_owned = 1'b0;
    wait_lock_rise("a timed access trial");
    check_value("edges from the epoch strobe to trk_lock", lock_latency, placed_latency);
    if (write) begin
      core_wait(4);
      apb_read(REG_IRQ_STATUS, value);
    end else begin
      value = apb_last_data;
    end
    check_value($sformatf("IRQ_STATUS bits but HANDOVER, %s with the epoch on edge %0d", write ? "write" : "read",
                          offset), value & IRQ_ALL, 32'h0);
  endtask

  // SEARCH RUN
  localparam int TIMED_EPOCH_EDGE = 5;  // last epoch edge after the access whose event a read still shows

  task automatic handover_search_checks();
    logic [31:0] value;
    bit seen [0:1];
    bit kept [0:1];
    $display("step: HANDOVER masked, enabled, kept by START and ABORT, at the trk_lock edge, cleared beside its event");
    handover_masked();
    handover_start_abort_keep();
    handover_edge_trial(2.5, 6.0);
    handover_edge_trial(19.0, 22.5);

    // A read shows HANDOVER at the first offset and not at the second. A clear with the same
    // timing then meets the event at the second offset, where the bit must stay set.
    /* verilator unroll_disable */
    for (int trial = 0; trial < 4; trial++) begin
      handover_timed_access(trial >= 2, TIMED_EPOCH_EDGE + trial % 2, value);
      if (trial < 2)
        seen[trial % 2] = value[5];
      else
        kept[trial % 2] = value[5];
    end
    $display("HANDOVER: read with the epoch on edge %0d and %0d: %b %b; clear on the same edges leaves %b %b",
             TIMED_EPOCH_EDGE, TIMED_EPOCH_EDGE + 1, seen[0], seen[1], kept[0], kept[1]);
    check(seen[0] && !seen[1], "the timed reads do not straddle the edge that sets HANDOVER");
    check_value("HANDOVER after a clear on the edge after the event", kept[0], 1'b0);
    check_value("HANDOVER after a clear on the edge of the event", kept[1], 1'b1);
    apb_write(REG_IRQ_STATUS, IRQ_HANDOVER);
  endtask

  // APB RUN
  task automatic handover_register_checks();
    expect_register(REG_IRQ_STATUS, 32'h0, '1, "IRQ_STATUS after reset, every bit");
    expect_register(REG_IRQ_ENABLE, 32'h0, '1, "IRQ_ENABLE after reset, every bit");
    apb_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    expect_register(REG_IRQ_ENABLE, IRQ_ALL | IRQ_HANDOVER, '1, "IRQ_ENABLE after writing every bit");
    apb_write(REG_IRQ_ENABLE, IRQ_HANDOVER, 1'b0, 4'b1110);
    expect_register(REG_IRQ_ENABLE, IRQ_ALL | IRQ_HANDOVER, '1, "IRQ_ENABLE after a write without byte 0");
    apb_write(REG_IRQ_ENABLE, IRQ_HANDOVER);
    expect_register(REG_IRQ_ENABLE, IRQ_HANDOVER, '1, "IRQ_ENABLE with HANDOVER alone");
    apb_write(REG_IRQ_STATUS, 32'hFFFF_FFFF);
    expect_register(REG_IRQ_STATUS, 32'h0, '1, "IRQ_STATUS after writing every bit");
    apb_wait(4);
    check_value("irq with HANDOVER enabled and clear", irq, 1'b0);
    apb_write(REG_IRQ_ENABLE, 32'h0);
  endtask

  // CORE RESET RUN
  // A core reset clears HANDOVER and its enable, and one between a confirmed decision and its
  // epoch leaves no handover to come.
  task automatic handover_reset_checks();
    expect_register(REG_IRQ_STATUS, IRQ_HANDOVER, IRQ_HANDOVER, "HANDOVER before a core reset");
    apb_write(REG_IRQ_ENABLE, IRQ_HANDOVER);
    apb_wait(4);
    check_value("irq with HANDOVER set and enabled", irq, 1'b1);
    monitor_clear = 1'b1;
    core_rst_n = 1'b0;
    #(RESET_NS);
    core_rst_n = 1'b1;
    core_wait(8);
    apb_wait(4);
    monitor_clear = 1'b0;
    check_value("irq after a core reset", irq, 1'b0);
    expect_register(REG_IRQ_STATUS, 32'h0, '1, "IRQ_STATUS after a core reset with HANDOVER set");
    expect_register(REG_IRQ_ENABLE, 32'h0, '1, "IRQ_ENABLE after a core reset with HANDOVER enabled");

    $display("step: core reset between a confirmed decision and its epoch");
    apb_write(REG_TABLE, 32'h1);
    handover_run_to_decision();
    monitor_clear = 1'b1;
    core_rst_n = 1'b0;
    #(RESET_NS);
    core_rst_n = 1'b1;
    core_wait(8);
    monitor_clear = 1'b0;
    handover_expected = 1'b0;
    apb_write(REG_IRQ_ENABLE, IRQ_HANDOVER);
    apb_wait(4);
    irq_rise_time = -1.0;
    lock_rise_time = -1.0;
    pace_restart();
    send_periods(image[H_HANDOVER], image[H_HANDOVER]);
    send_part(image[H_HANDOVER] + 1, 0, 1);
    core_wait(8);
    apb_wait(4);
    check(lock_rise_time < 0.0 && trk_lock === 1'b0, "trk_lock rose after a core reset cut off the handover");
    check(irq_rise_time < 0.0 && irq === 1'b0, "irq rose after a core reset cut off the handover");
    expect_register(REG_IRQ_STATUS, 32'h0, '1, "IRQ_STATUS after epochs with the handover cut off");
    apb_write(REG_IRQ_ENABLE, 32'h0);
  endtask
