  // BACKGROUND ACTIONS DURING A STREAM
  task automatic disturb(input int kind);
    case (kind)
      1: apb_reset_in_transfer();
      2: bist_start_during_run();
      default: note_error($sformatf("unknown background action %0d", kind));
    endcase
  endtask

  // Asserts a reset while the next transfer waits for apb_pready.
  task automatic reset_in_transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
                                   input bit core, input bit apb, input real delay_ns);
    agent_arm(1'b1, core, apb, delay_ns, 0);
    apb_transfer(write, address, data, 4'hF);
    wait (!agent_armed);
  endtask

  task automatic hold_reset(input real extra_ns = 0.0);
    if ($realtime < reset_time + RESET_NS + extra_ns)
      #(reset_time + RESET_NS + extra_ns - $realtime);
  endtask

  task automatic first_cycle_config_write(input logic [31:0] data, output bit taken);
    logic [31:0] value;
    apb_transfer(1'b1, REG_CONFIG, data, 4'hF);
    check(apb_last_done, "the access in the first cycle after the reset did not complete");
    taken = apb_last_done && apb_last_error === 1'b0;
    apb_wait(4);
    core_wait(4);
    apb_read(REG_CONFIG, value);
    check_value(taken ? "CONFIG written by the first access" : "CONFIG after a refused first access",
                value, taken ? data : CONFIG_RESET);
  endtask

  // SEARCH
  task automatic test_search();
    watchdog_ms = 4.0;
    reset_both();
    expect_register(REG_CONFIG, CONFIG_RESET, '1, "CONFIG after reset");
    expect_register(REG_STATUS, 32'h0, 32'h1FF, "STATUS after reset");
    expect_register(REG_TABLE, 32'h0, 32'h1, "TABLE after reset");
    check_value("tracking outputs after reset", {trk_phase, trk_phase_valid, trk_lock}, 32'h0);
    pace_near_nominal();
    run_case("search");

    // A start clears the handover, an abort while idle does not.
    apb_write(REG_CTRL, CTRL_ABORT);
    core_wait(8);
    check_value("trk_lock after an abort while idle", trk_lock, 1'b1);
    monitor_clear = 1'b1;
    apb_write(REG_CTRL, CTRL_START);
    core_wait(4);
    check_value("tracking outputs after a start", {trk_phase, trk_phase_valid, trk_lock}, 32'h0);
    expect_register(REG_STATUS, STATUS_BUSY | STATUS_TABLE_VALID, 32'h7F & ~32'h7, "STATUS after the start");
    apb_write(REG_CTRL, CTRL_ABORT);
    wait_state(ST_IDLE, 50, "abort while waiting");
    monitor_clear = 1'b0;
    expect_register(REG_IRQ_STATUS, 32'h0, IRQ_ALL, "IRQ_STATUS after an abort");
    handover_search_checks();
  endtask

  // DWELL
  task automatic test_dwell();
    watchdog_ms = 4.0;
    reset_both();

    // Each search dump stalls the bank for over 500 cycles, so at 19 cycles a sample the queue
    // grows by about 11 in every 32-chip search period and reaches 42 in the third. The dwell
    // case keeps gaps of 24 to 30 cycles.
    pace_gap_min = 24;
    pace_gap_max = 30;
    run_case("dwell");

    // Three search dumps in a row, then a pause of three latency bounds before verification.
    pace_near_nominal();
    load_case("dwell_short");
    prepare_run();
    send_pre();
    handover_expected = run_confirmed;
    handover_phase = 8'(image[H_PHASE]);
    send_periods(0, 2);
    repeat (3 * LATENCY_BOUND)
      driver_sync();
    pace_restart();
    send_periods(3, image[H_HANDOVER] - 1);
    conclude_run(1'b1);

    // the first search dump after a core reset, one cycle on either side of its end
    for (int parity = 0; parity < 2; parity++) begin
      dump_stall_probe(parity, DUMP_STALL_EDGES + parity - 1);
      dump_stall_probe(parity, DUMP_STALL_EDGES + parity);
    end
  endtask

  // DUMP STALL
  // A two-period search right after a core reset. The epoch sample of period 1 is sampled on
  // edge 0, nine samples follow on edges 1 to 9 and one more on edge last. QUEUE.peak shows
  // whether the first of the nine had left the queue by then. parity is that of edge 0,
  // counted from the release of core_rst_n.
  task automatic dump_stall_probe(input int parity, input int last);
    logic [31:0] value;
    longint released;
    monitor_clear = 1'b1;
    core_rst_n = 1'b0;
    #(RESET_NS);
    @(posedge core_clk);
    #(SKEW);
    core_rst_n = 1'b1;
    released = core_cycles;
    core_wait(8);
    apb_write(REG_TABLE, 32'h1);
    apb_write(REG_CONFIG, 32'h0000_3012);
    apb_write(REG_CTRL, CTRL_START);
    wait_state(ST_WAIT, 50, "start of a dump stall probe");
    monitor_clear = 1'b0;
    driver_sync();
    drive_sample(4'h3, 1'b1, 1'b1);
    repeat (40)
      driver_sync();
    drive_sample(4'h5, 1'b0, 1'b0);
    repeat (40)
      driver_sync();
    if ((core_cycles - released + 1) % 2 != parity)
      driver_sync();

    drive_sample(4'h9, 1'b1, 1'b1);
    for (int k = 1; k <= 9; k++)
      drive_sample(4'(k), k % 2 == 0, 1'b0);
    repeat (last - 10)
      driver_sync();
    drive_sample(4'h6, 1'b1, 1'b0);
    repeat (LATENCY_BOUND)
      driver_sync();

    apb_read(REG_QUEUE, value);
    check_value($sformatf("QUEUE peak with a sample on edge %0d of a dump stall from an edge of parity %0d",
                          last, parity), value[13:8], last < DUMP_STALL_EDGES + parity ? 10 : 9);
    expect_register(REG_STATUS, ST_SEARCH, 32'h7, "STATE after a dump stall probe");
    expect_register(REG_IRQ_STATUS, 32'h0, IRQ_ALL, "IRQ_STATUS after a dump stall probe");
    apb_write(REG_CTRL, CTRL_ABORT);
    wait_state(ST_IDLE, 50, "abort after a dump stall probe");
  endtask

  // SAME TILE
  task automatic test_same_tile();
    watchdog_ms = 4.0;
    reset_both();
    pace_gap_min = 24;
    pace_gap_max = 30;
    pace_burst = 8;
    pace_burst_gap = 140;
    run_case("same_tile");
    run_case("same_tile_sweep", 1'b0);

    // With the table moved by 215 phases, candidate 2 of the first verification period sits on
    // entry 8 of tile 0, and its sum there is negative from the first sample on.
    pace_burst = 64;
    load_case("decision_short");
    rotate_case(215);
    run_loaded(1'b0);

    load_case("places");
    sweep_places();
  endtask

  // PLACE SWEEP
  // Each step is a whole run of one search period and several verification periods, in which
  // lane i verifies candidate i at consecutive entries of one tile. The case image's schedule moves
  // every lane to new entries on every step.
  bit sweep_request = 1'b0;

  task automatic sweep_places();
    sweep_request = 1'b1;
    wait (!sweep_request);
  endtask

  initial begin : sweep_server
    forever begin
      wait (sweep_request);
      load_table();
      apb_write(REG_CONFIG, image[H_CONFIG]);
      apb_write(REG_IRQ_STATUS, IRQ_ALL | IRQ_HANDOVER);
      /* verilator unroll_disable */
      for (int step = 0; step < image[H_STEP_COUNT]; step++)
        sweep_step(step);
      $display("place sweep: %0d steps", image[H_STEP_COUNT]);
      sweep_request = 1'b0;
    end
  end

  localparam int SWEEP_BURST_PERIODS = 3;

  task automatic wait_queue_room(input int room, input string what);
    logic [31:0] value;
    int polls;
    polls = 0;
    do begin
      apb_read(REG_QUEUE, value);
      polls++;
    end while (QUEUE_DEPTH - int'(value[5:0]) < room && polls < 200);
    if (QUEUE_DEPTH - int'(value[5:0]) < room)
      fail_now($sformatf("%s: QUEUE occupancy still %0d after %0d reads", what, value[5:0], polls));
  endtask

  task automatic sweep_step(input int step);
    int record;
    int index;
    int chips;
    bit confirmed;
    logic [31:0] value;
    int polls;
    int last;
    int burst;
    record = H_STEPS + STEP_WORDS * step;
    confirmed = (image[record + S_FLAGS] & FLAG_CONFIRMED) != 0;

    monitor_clear = 1'b1;
    apb_write(REG_CTRL, CTRL_START);
    wait_state(ST_WAIT, 50, $sformatf("start of place step %0d", step));
    monitor_clear = 1'b0;
    handover_expected = confirmed;
    handover_phase = 8'(image[record + S_PHASE]);

    // search and verification period 1
    driver_sync();
    index = image[record + S_FIRST_SAMPLE];
    for (int period = 0; period < 2; period++) begin
      chips = image[record + (period == 0 ? S_SEARCH_CHIPS : S_VERIFY_CHIPS)];
      for (int k = 0; k < 2 * chips; k++) begin
        drive_sample(sample_value(index), k % 2 == 0, k == 0);
        index++;
      end
    end

    // later verification periods and the epoch that closes the last
    // Samples go one a cycle, in bursts of up to three periods. The first of these waits until the
    // bank has issued every search sample, at 13 cycles each, so the queue then holds period 1
    // alone. Each later burst waits until the queue has room for it with 8 places to spare.
    repeat (26 * image[record + S_SEARCH_CHIPS])
      driver_sync();
    for (int period = 2; period <= dwell_verify() + 1; period = last + 1) begin
      last = period + SWEEP_BURST_PERIODS - 1;
      if (last >= dwell_verify())
        last = dwell_verify() + 1;
      burst = 2 * image[record + S_VERIFY_CHIPS] * (last - period + 1);
      if (last > dwell_verify())
        burst = burst - 2 * image[record + S_VERIFY_CHIPS] + 2;
      if (period > 2)
        wait_queue_room(burst + 8, $sformatf("burst from period %0d of place step %0d", period, step));
      for (int n = period; n <= last; n++) begin
        chips = n <= dwell_verify() ? image[record + S_VERIFY_CHIPS] : 1;
        for (int k = 0; k < 2 * chips; k++) begin
          drive_sample(sample_value(index), k % 2 == 0, k == 0);
          index++;
        end
      end
    end

    // decision and handover
    if (confirmed) begin
      wait_handover(4000);
      check_value($sformatf("tracking outputs before the handover epoch of place step %0d", step),
                  {trk_phase, trk_lock}, {image[record + S_PHASE][7:0], 1'b0});
      drive_sample(sample_value(index), 1'b1, 1'b1);
      drive_sample(sample_value(index + 1), 1'b0, 1'b0);
      core_wait(6);
      check_value($sformatf("tracking outputs after the handover of place step %0d", step),
                  {trk_phase, trk_phase_valid, trk_lock}, {image[record + S_PHASE][7:0], 2'b01});
      expect_register(REG_RESULT, image[record + S_RESULT], 32'h3FFFF, $sformatf("RESULT of place step %0d", step));
    end else begin
      // An unconfirmed decision shows at no port, so RESULT is read until DECIDED is set.
      polls = 0;
      do begin
        apb_read(REG_RESULT, value);
        polls++;
      end while (value[17] !== 1'b1 && polls < 100);
      check_value($sformatf("RESULT of place step %0d", step), value & 32'h3FFFF, image[record + S_RESULT]);
      check_value($sformatf("tracking outputs after place step %0d", step),
                  {trk_phase, trk_phase_valid, trk_lock}, 32'h0);
    end

    /* verilator unroll_disable */
    for (int i = 0; i < 4; i++) begin
      expect_register(REG_CAND + 4 * i, image[record + S_CANDS + i], 32'hFF,
                      $sformatf("CAND%0d of place step %0d", i, step));
      expect_register(REG_VENERGY + 4 * i, image[record + S_VENERGY + i], '1,
                      $sformatf("VENERGY%0d of place step %0d", i, step));
    end
    wait_state(ST_IDLE, 20, $sformatf("end of place step %0d", step));
  endtask

  // CORE RESET ALONE
  task automatic test_reset_core();
    logic [31:0] value;
    logic [1:0] left;
    bit taken;
    watchdog_ms = 5.0;
    reset_both();
    pace_near_nominal();

    // mid-search, with a status read pending
    load_case("fresh");
    prepare_run();
    send_pre();
    stream_post(STREAM_PERIODS, 0, 0, 1);
    while (samples_sent < image[H_PRE] + 20)
      @(posedge core_clk);
    expect_register(REG_STATUS, ST_SEARCH, 32'h7, "STATE before the core reset");
    monitor_clear = 1'b1;
    agent_arm(1'b0, 1'b1, 1'b0, 1.3, 0);
    apb_transfer(1'b0, REG_STATUS, 32'h0, 4'h0);
    wait (!agent_armed);
    check(apb_last_done && apb_last_error === 1'b1, "a read that the core reset met in its setup phase must end with pslverr");
    check_value("data of the read ended by the core reset", apb_last_data, 32'h0);
    hold_reset(0.7);
    core_rst_n = 1'b1;
    first_cycle_config_write(32'h0000_2512, taken);
    $display("first access after the core reset: %s", taken ? "served" : "refused");
    monitor_clear = 1'b0;
    stream_wait();

    // accesses during a longer core reset
    monitor_clear = 1'b1;
    #(1.1);
    core_rst_n = 1'b0;
    apb_wait(3);
    apb_write(REG_CONFIG, 32'h0000_2512, 1'b1);
    apb_read(REG_STATUS, value, 1'b1);
    apb_read(code_address(0, 0), value, 1'b1);
    #(RESET_NS);
    core_rst_n = 1'b1;
    core_wait(8);
    apb_wait(4);
    monitor_clear = 1'b0;

    // what a core reset clears
    expect_register(REG_STATUS, 32'h0, 32'h1FF, "STATUS after the core reset");
    expect_register(REG_TABLE, 32'h0, 32'h1, "TABLE after the core reset");
    expect_register(REG_IRQ_STATUS, 32'h0, IRQ_ALL, "IRQ_STATUS after the core reset");
    expect_register(REG_RESULT, 32'h0, '1, "RESULT after the core reset");
    expect_register(REG_SAMPLES, 32'h0, '1, "SAMPLES after the core reset");
    expect_register(REG_PERIOD, 32'h0, 32'hFF, "PERIOD after the core reset");
    expect_register(REG_QUEUE, 32'h0, 32'h3F3F, "QUEUE after the core reset");
    apb_write(REG_CTRL, CTRL_START);
    expect_register(REG_IRQ_STATUS, IRQ_REFUSED, IRQ_ALL, "START with the table invalid");
    expect_register(REG_STATUS, 32'h0, 32'h7, "STATE after a refused start");

    // The table survives the core reset, so only VALID is set again.
    apb_write(REG_CONFIG, CONFIG_RESET);
    run_loaded(1'b1);

    // The run leaves results for the core reset below to clear.
    apb_read(REG_RESULT, value);
    check(value != 32'h0, "the run before the core reset must leave RESULT above 0");
    left = 2'b00;
    /* verilator unroll_disable */
    for (int i = 0; i < 4; i++) begin
      apb_read(REG_CAND + 4 * i, value);
      left[0] = left[0] || value[7:0] != 8'h0;
      apb_read(REG_VENERGY + 4 * i, value);
      left[1] = left[1] || value != 32'h0;
    end
    check(left == 2'b11, "the run before the core reset must leave a CAND and a VENERGY above 0");

    // a code write pending at the core reset
    apb_write(code_address(5, 1000), 32'hA5C3_5A3C);
    monitor_clear = 1'b1;
    agent_arm(1'b0, 1'b1, 1'b0, 1.9, 0);
    apb_transfer(1'b1, code_address(5, 1000), 32'h5A3C_A5C3, 4'hF);
    wait (!agent_armed);
    check(apb_last_done && apb_last_error === 1'b1, "a write that the core reset met in its setup phase must end with pslverr");
    check_value("tracking outputs in core reset", {trk_phase, trk_phase_valid, trk_lock}, 32'h0);
    hold_reset(0.3);
    core_rst_n = 1'b1;
    apb_transfer(1'b0, code_address(5, 1000), 32'h0, 4'h0);
    check(apb_last_done, "the read in the first cycle after the core reset did not complete");
    if (apb_last_done && apb_last_error === 1'b0)
      check(apb_last_data === 32'hA5C3_5A3C || apb_last_data === 32'h5A3C_A5C3,
            $sformatf("code word after a write cut by the core reset: 0x%08h is neither old nor new", apb_last_data));
    monitor_clear = 1'b0;
    apb_wait(4);
    apb_read(code_address(5, 1000), value);
    check(value === 32'hA5C3_5A3C || value === 32'h5A3C_A5C3,
          $sformatf("code word after a write cut by the core reset: 0x%08h is neither old nor new", value));
    check_value("trk_lock after the core reset", trk_lock, 1'b0);
    // A core reset clears the results of the last run ("Crenel-LCR interface", section "Register map").
    expect_register(REG_RESULT, 32'h0, '1, "RESULT after the core reset that followed a run");
    /* verilator unroll_disable */
    for (int i = 0; i < 4; i++) begin
      expect_register(REG_CAND + 4 * i, 32'h0, 32'hFF, $sformatf("CAND%0d after the core reset that followed a run", i));
      expect_register(REG_VENERGY + 4 * i, 32'h0, '1, $sformatf("VENERGY%0d after the core reset that followed a run", i));
    end
    apb_write(REG_TABLE, 32'h1);
    run_loaded(1'b0);
    handover_reset_checks();
    core_reset_answer_checks();
  endtask

  // APB RESET ALONE
  task automatic apb_reset_in_transfer();
    logic [31:0] value;
    logic [2:0] state;
    apb_write(REG_IRQ_ENABLE, 32'h0A);
    reset_in_transfer(1'b1, REG_IRQ_ENABLE, 32'h15, 1'b0, 1'b1, 4.1);
    check(!apb_last_done, "the transfer cut by apb_rst_n still completed");
    apb_wait(1);

    // A transfer offered in reset must not be taken.
    @(posedge apb_clk);
    #(SKEW);
    apb_psel = 1'b1;
    apb_pwrite = 1'b1;
    apb_paddr = REG_CONFIG;
    apb_pwdata = 32'h0000_2512;
    apb_pstrb = 4'hF;
    @(posedge apb_clk);
    #(SKEW);
    apb_penable = 1'b1;
    repeat (3) begin
      @(negedge apb_clk);
      check_value("apb_pready in apb reset", apb_pready, 1'b0);
      check_value("irq in apb reset", irq, 1'b0);
    end
    @(posedge apb_clk);
    #(SKEW);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    hold_reset(2.3);
    apb_rst_n = 1'b1;

    // first access, then what the core kept
    apb_read(REG_STATUS, value);
    check(value[3] === 1'b1, $sformatf("the core stopped in the APB reset: STATUS 0x%08h", value));
    apb_read(REG_IRQ_ENABLE, value);
    check(value[4:0] === 5'h0A || value[4:0] === 5'h15,
          $sformatf("IRQ_ENABLE 0x%02h after a write cut by apb_rst_n is neither old nor new", value));
    expect_register(REG_CONFIG, image[H_CONFIG], '1, "CONFIG kept by the core");
    apb_write(REG_IRQ_ENABLE, IRQ_ALL);
  endtask

  task automatic test_reset_apb();
    watchdog_ms = 5.0;
    reset_both();
    pace_near_nominal();
    load_case("fresh");
    disturbance = 1;
    disturb_after = image[H_PRE] + 30;
    run_loaded(1'b1);
    disturbance = 0;

    // an idle APB reset keeps every core register
    apb_write(REG_CONFIG, 32'h0000_2A34);
    monitor_clear = 1'b1;
    apb_rst_n = 1'b0;
    #(RESET_NS);
    apb_rst_n = 1'b1;
    monitor_clear = 1'b0;
    expect_register(REG_CONFIG, 32'h0000_2A34, '1, "CONFIG after an APB reset");
    expect_register(REG_RESULT, image[H_RESULT], 32'h3FFFF, "RESULT after an APB reset");
    expect_register(REG_STATUS, STATUS_TABLE_VALID | STATUS_LOCK, 32'h7F, "STATUS after an APB reset");
    check_value("trk_lock after an APB reset", trk_lock, 1'b1);

    apb_reset_sweep();
  endtask

  // BOTH RESETS
  // Sweeps the reset's assertion over every core_clk cycle of one code write.
  task automatic test_reset_both();
    logic [31:0] value;
    logic [31:0] old_word;
    logic [31:0] new_word;
    realtime start;
    realtime length;
    int steps;
    watchdog_ms = 6.0;

    // Random state from the ports: after a first reset, random register writes, samples and
    // BIST starts. The simulator's own random start is left to its random initialisation,
    // since nothing is defined before the first reset.
    reset_both();
    monitor_on = 1'b0;
    /* verilator unroll_disable */
    for (int k = 0; k < 16; k++) begin
      logic [15:0] address;
      case ($urandom % 8)
        0: address = REG_CTRL;
        1: address = REG_CONFIG;
        2: address = REG_IRQ_STATUS;
        3: address = REG_IRQ_ENABLE;
        4: address = REG_TABLE;
        5: address = code_address($urandom % 8, $urandom % 64);
        6: address = REG_ENERGY + 16'(4 * ($urandom % 256));
        default: address = REG_STATUS;
      endcase
      apb_transfer(1'($urandom), address, $urandom, 4'($urandom));
      repeat ($urandom_range(40, 1)) begin
        @(posedge core_clk);
        #(SKEW);
        trk_sample = 4'($urandom);
        trk_sample_valid = 1'($urandom);
        trk_chip_strobe = 1'($urandom);
        trk_epoch_strobe = ($urandom % 4) == 0;
      end
      trk_sample_valid = 1'b0;
      bist_start = ($urandom % 6) == 0;
    end
    bist_start = 1'b0;
    reset_both();
    expect_register(REG_STATUS, 32'h0, 32'h1FF, "STATUS after both resets from a random start");
    expect_register(REG_CONFIG, CONFIG_RESET, '1, "CONFIG after both resets from a random start");
    expect_register(REG_IRQ_STATUS, 32'h0, IRQ_ALL, "IRQ_STATUS after both resets from a random start");
    check_value("bist_done after reset", bist_done, 1'b0);

    // overlapping resets of minimum length
    core_rst_n = 1'b0;
    #(RESET_NS / 2.0);
    apb_rst_n = 1'b0;
    #(RESET_NS / 2.0 + 0.4);
    core_rst_n = 1'b1;
    #(RESET_NS / 2.0);
    apb_rst_n = 1'b1;
    expect_register(REG_CONFIG, CONFIG_RESET, '1, "CONFIG after overlapping resets");

    // length of one transfer
    apb_write(code_address(2, 700), 32'h0);
    @(posedge apb_clk);
    start = $realtime;
    apb_write(code_address(2, 700), 32'h1);
    length = $realtime - start;
    steps = int'(length / core_period) + 3;
    $display("one code write takes %0.1f ns, sweep of %0d core cycles", length, steps);

    /* verilator unroll_disable */
    for (int mode = 0; mode < 3; mode++) begin
      for (int step = 0; step < steps; step++) begin
        bit core;
        bit apb;
        bit done;
        bit failed;
        bit met;
        core = mode != 1;
        apb = mode != 0;
        old_word = {8'(step), 8'(mode), 16'hC35A};
        new_word = ~old_word;
        apb_write(code_address(2, 700), old_word);
        monitor_clear = 1'b1;
        agent_arm(1'b0, core, apb, 1.3, step);
        apb_transfer(1'b1, code_address(2, 700), new_word, 4'hF);
        wait (!agent_armed);
        done = apb_last_done;
        failed = apb_last_error === 1'b1;
        met = reset_time < apb_done_time;
        $display("mode %0d step %0d: %s", mode, step,
                 !done ? "transfer cut" :
                 $sformatf("ended %s %0.1f ns %s the reset", failed ? "with pslverr" : "without error",
                           met ? apb_done_time - reset_time : reset_time - apb_done_time, met ? "after" : "before"));
        if (core && !apb)
          check(done, $sformatf("mode %0d step %0d: the access did not complete", mode, step));
        if (core && !apb && reset_time < agent_edge_time + apb_period)
          check(done && failed, $sformatf("mode %0d step %0d: a core reset before the slave saw the access must end it with pslverr",
                                          mode, step));
        if (apb)
          check(!done || !met, $sformatf("mode %0d step %0d: a transfer completed in APB reset", mode, step));
        hold_reset(0.9);
        core_rst_n = 1'b1;
        apb_rst_n = 1'b1;
        apb_transfer(1'b0, code_address(2, 700), 32'h0, 4'h0);
        check(apb_last_done, $sformatf("mode %0d step %0d: first access after the reset did not complete",
                                       mode, step));
        if (apb && !core)
          check(apb_last_error === 1'b0, $sformatf("mode %0d step %0d: first access after the APB reset failed",
                                                   mode, step));
        if (apb_last_done && apb_last_error === 1'b0)
          check(apb_last_data === old_word || apb_last_data === new_word,
                $sformatf("mode %0d step %0d: code word 0x%08h after the reset is neither old nor new",
                          mode, step, apb_last_data));
        apb_wait(4);
        core_wait(4);
        monitor_clear = 1'b0;
        apb_read(code_address(2, 700), value);
        check(value === old_word || value === new_word,
              $sformatf("mode %0d step %0d: code word 0x%08h is neither old 0x%08h nor new 0x%08h",
                        mode, step, value, old_word, new_word));
        if (done && !failed)
          check_value($sformatf("mode %0d step %0d: code word after a completed write", mode, step),
                      value, new_word);
        if (core) begin
          expect_register(REG_TABLE, 32'h0, 32'h1, "TABLE after a core reset");
          expect_register(REG_CONFIG, CONFIG_RESET, '1, "CONFIG after a core reset");
        end
      end
    end

    // test-mode reset pulses, each between two edges that follow a run's first epoch
    /* verilator unroll_disable */
    for (int step = 0; step < PULSE_EDGES; step++)
      test_mode_pulse(step);

    // a run after the sweep
    pace_near_nominal();
    run_case("fresh", 1'b0);
  endtask

  // TEST-MODE RESET PULSE
  // In test mode the reset pin reaches every flop directly, so a pulse that no clock edge sees
  // must leave the core as a full reset does, also with a command on its way to the tiles.
  // scan_mode stays high until the synchronizers of both clocks have filled behind the release.
  // In the run that follows, the dump that closes period 0 lasts over 500 cycles, so the ten
  // samples sent behind its epoch within 50 cycles must all wait in the queue.
  task automatic test_mode_pulse(input int step);
    logic [31:0] value;
    apb_write(REG_TABLE, 32'h1);
    monitor_clear = 1'b1;
    apb_write(REG_CTRL, CTRL_START);
    wait_state(ST_WAIT, 10, "start before a test-mode reset pulse");
    driver_sync();
    drive_sample(4'h3, 1'b1, 1'b1);
    repeat (step)
      driver_sync();

    scan_mode = 1'b1;
    #(1.0);
    core_rst_n = 1'b0;
    #(3.0);
    core_rst_n = 1'b1;
    core_wait(16);
    scan_mode = 1'b0;
    expect_register(REG_STATUS, 32'h0, 32'h1FF,
                    $sformatf("STATUS after a test-mode reset pulse %0d edges after an epoch", step));
    expect_register(REG_QUEUE, 32'h0, 32'h3F3F, "QUEUE after a test-mode reset pulse");

    apb_write(REG_TABLE, 32'h1);
    apb_write(REG_CONFIG, 32'h0000_3012);
    apb_write(REG_CTRL, CTRL_START);
    wait_state(ST_WAIT, 10, $sformatf("start after a test-mode reset pulse %0d edges after an epoch", step));
    monitor_clear = 1'b0;
    driver_sync();
    drive_sample(4'h3, 1'b1, 1'b1);
    repeat (40)
      driver_sync();
    drive_sample(4'h5, 1'b0, 1'b0);
    repeat (40)
      driver_sync();
    drive_sample(4'h9, 1'b1, 1'b1);
    for (int k = 1; k <= 9; k++)
      drive_sample(4'(k), k % 2 == 0, 1'b0);
    repeat (40)
      driver_sync();
    drive_sample(4'h6, 1'b1, 1'b0);
    apb_read(REG_QUEUE, value);
    check_value($sformatf("QUEUE peak behind the first dump after a test-mode reset pulse %0d edges after an epoch",
                          step), value[13:8], 10);
    apb_write(REG_CTRL, CTRL_ABORT);
    wait_state(ST_IDLE, 10, "abort after a test-mode reset pulse");
  endtask

  // ERRORS
  task automatic expect_error_end(input logic [31:0] bit_expected, input string what);
    logic [31:0] value;
    wait_irq_status(bit_expected, 300, what);
    wait_state(ST_IDLE, 100, what);
    expect_register(REG_IRQ_STATUS, bit_expected, IRQ_ALL | IRQ_HANDOVER, {"IRQ_STATUS after ", what});
    apb_read(REG_RESULT, value);
    check_value({"RESULT.DECIDED after ", what}, value[17:16], 2'b00);
    apb_wait(4);
    check_value({"irq after ", what}, irq, 1'b1);
    check_value({"tracking outputs after ", what}, {trk_phase, trk_phase_valid, trk_lock}, 32'h0);
    apb_write(REG_IRQ_STATUS, IRQ_ALL);
  endtask

  task automatic expect_abort_end(input string what, input logic [31:0] kept = 32'h0);
    wait_state(ST_IDLE, 100, what);
    expect_register(REG_IRQ_STATUS, kept, IRQ_ALL | IRQ_HANDOVER, {"IRQ_STATUS after ", what});
    expect_register(REG_RESULT, 32'h0, 32'h30000, {"RESULT after ", what});
    check_value({"tracking outputs after ", what}, {trk_phase, trk_phase_valid, trk_lock}, 32'h0);
  endtask

  task automatic start_fresh();
    load_case("fresh");
    load_table();
    begin_run();
    driver_sync();
    pace_restart();
  endtask

  task automatic poll_abort(input logic [2:0] state, input int limit_us, input string what);
    logic [2:0] now;
    logic [31:0] status;
    realtime give_up;
    give_up = $realtime + limit_us * 1000.0;
    do
      read_state(now, status);
    while (now !== state && $realtime < give_up);
    check(now === state, $sformatf("%s: STATE %0d never seen", what, state));
    apb_write(REG_CTRL, CTRL_ABORT);
  endtask

  task automatic test_errors();
    logic [31:0] value;
    int chips;
    bit faulty;
    int stuck_bit;
    watchdog_ms = 12.0;
    reset_both();
    pace_near_nominal();

    // Every error and abort is followed by a run that must pass. Those that check all 256
    // energies run the fresh case, the others its 12-chip form, which has the same candidates.

    // overflow: samples back to back from the epoch on
    $display("step: overflow: samples back to back from the epoch on");
    start_fresh();
    for (int k = 0; k < 72; k++)
      drive_sample(sample_value(k), k % 2 == 0, k == 0);
    expect_error_end(IRQ_OVERFLOW, "overflow");
    expect_register(REG_QUEUE, QUEUE_DEPTH << 8, 32'h3F00, "QUEUE peak at the overflow");
    run_case("fresh", 1'b1);

    // long period: chip 1,023 is still allowed, chip 1,024 is not
    $display("step: long period: chip 1,023 is still allowed, chip 1,024 is not");
    start_fresh();
    pace_gap_min = 17;
    pace_gap_max = 19;
    for (int k = 0; k < 2048; k++)
      send_sample(k % 96, k % 2 == 0, k == 0, 1'b0);
    core_wait(200);
    expect_register(REG_IRQ_STATUS, 32'h0, IRQ_ALL, "IRQ_STATUS after chip 1,023");
    expect_register(REG_STATUS, ST_SEARCH, 32'h7, "STATE after chip 1,023");
    send_sample(0, 1'b1, 1'b0, 1'b0);
    expect_error_end(IRQ_LONG, "chip 1,024");
    pace_near_nominal();
    run_case("fresh_short", 1'b0);

    // protocol: a first sample without its chip strobe
    $display("step: protocol: a first sample without its chip strobe");
    start_fresh();
    send_part(0, 0, 8);
    send_sample(8, 1'b0, 1'b0, 1'b0);
    expect_error_end(IRQ_PROTOCOL, "first sample without chip strobe");
    run_case("fresh_short", 1'b0);

    // protocol: chip strobe on a second sample
    $display("step: protocol: chip strobe on a second sample");
    start_fresh();
    send_part(0, 0, 9);
    send_sample(9, 1'b1, 1'b0, 1'b0);
    expect_error_end(IRQ_PROTOCOL, "chip strobe on a second sample");
    run_case("fresh_short", 1'b0);

    // protocol: epoch strobe without chip strobe
    $display("step: protocol: epoch strobe without chip strobe");
    start_fresh();
    send_part(0, 0, 7);
    send_sample(7, 1'b0, 1'b1, 1'b0);
    expect_error_end(IRQ_PROTOCOL, "epoch strobe without chip strobe");
    run_case("fresh_short", 1'b0);

    // abort while idle keeps the last result and the lock
    $display("step: abort while idle keeps the last result and the lock");
    apb_write(REG_CTRL, CTRL_ABORT);
    core_wait(8);
    expect_register(REG_RESULT, image[H_RESULT], 32'h3FFFF, "RESULT after an abort while idle");
    expect_register(REG_STATUS, STATUS_TABLE_VALID | STATUS_LOCK, 32'h7F, "STATUS after an abort while idle");
    expect_register(REG_IRQ_STATUS, 32'h0, IRQ_ALL, "IRQ_STATUS after an abort while idle");

    // abort in CLEAR: the next transfer after the start
    $display("step: abort in CLEAR: the next transfer after the start");
    load_case("fresh");
    monitor_clear = 1'b1;
    apb_write(REG_CTRL, CTRL_START);
    apb_write(REG_CTRL, CTRL_ABORT);
    expect_abort_end("abort right after the start", IRQ_HANDOVER);
    monitor_clear = 1'b0;
    run_case("fresh_short", 1'b0);

    // abort in WAIT
    $display("step: abort in WAIT");
    start_fresh();
    send_pre();
    apb_write(REG_CTRL, CTRL_ABORT);
    expect_abort_end("abort in WAIT");
    run_case("fresh_short", 1'b0);

    // abort in SEARCH
    $display("step: abort in SEARCH");
    start_fresh();
    send_pre();
    send_part(0, 0, 20);
    expect_register(REG_STATUS, ST_SEARCH, 32'h7, "STATE before the abort in SEARCH");
    apb_write(REG_CTRL, CTRL_ABORT);
    send_part(0, 20, 40);
    expect_abort_end("abort in SEARCH");
    run_case("fresh_short", 1'b0);

    // abort in SEARCH with samples queued and both credits out
    $display("step: abort in SEARCH with samples queued and both credits out");
    start_fresh();
    send_pre();
    send_part(0, 0, 24);
    pace_gap_min = 1;
    pace_gap_max = 1;
    send_part(0, 24, 44);
    pace_near_nominal();
    apb_read(REG_QUEUE, value);
    check_range("QUEUE occupancy before the abort", value & 32'h3F, 4, 20);
    apb_write(REG_CTRL, CTRL_ABORT);
    send_part(0, 44, 48);
    expect_abort_end("abort in SEARCH with samples queued");
    expect_register(REG_QUEUE, 32'h0, 32'h3F, "QUEUE occupancy after the abort");
    run_case("fresh", 1'b1);

    // abort in SORT: the last search dump runs after the epoch of period 1
    $display("step: abort in SORT: the last search dump runs after the epoch of period 1");
    start_fresh();
    send_pre();
    send_periods(0, 0);
    stream_post(STREAM_PART, 1, 0, 8);
    poll_abort(ST_SORT, 20, "abort in SORT");
    stream_wait();
    expect_abort_end("abort in SORT");
    run_case("fresh_short", 1'b0);

    // abort in VERIFY
    $display("step: abort in VERIFY");
    start_fresh();
    send_pre();
    send_periods(0, 0);
    send_part(1, 0, 16);
    wait_state(ST_VERIFY, 50, "verification");
    apb_write(REG_CTRL, CTRL_ABORT);
    expect_abort_end("abort in VERIFY");
    run_case("fresh_short", 1'b0);

    // abort at the decision, swept over a few cycles: either the decision or the abort comes first
    $display("step: abort at the decision, swept over a few cycles: either the decision or the abort comes first");
    /* verilator unroll_disable */
    for (int delay = 0; delay < 40; delay += 13) begin
      bit decided;
      start_fresh();
      handover_expected = 1'b1;
      handover_phase = 8'(image[H_PHASE]);
      send_pre();
      send_periods(0, 1);
      send_part(2, 0, 1);
      core_wait(delay);
      monitor_clear = 1'b1;
      apb_write(REG_CTRL, CTRL_ABORT);
      wait_state(ST_IDLE, 100, "abort at the decision");
      apb_read(REG_IRQ_STATUS, value);
      decided = value[0];
      check_value("HANDOVER after an abort at the decision", value & IRQ_HANDOVER, 32'h0);
      $display("abort %0d cycles after the last verification epoch: %s", delay,
               decided ? "decision first" : "abort first");
      if (decided)
        expect_register(REG_RESULT, image[H_RESULT], 32'h3FFFF, "RESULT of a decision before the abort");
      else
        expect_register(REG_RESULT, 32'h0, 32'h30000, "RESULT of a run aborted before the decision");
      check_value("tracking outputs after an abort at the decision",
                  {trk_phase_valid | trk_lock}, decided);
      apb_write(REG_IRQ_STATUS, IRQ_ALL);
      handover_expected = 1'b0;
      monitor_clear = 1'b0;
    end
    run_case("fresh_short", 1'b0);

    // abort in BIST does nothing
    $display("step: abort in BIST does nothing");
    bist_start = 1'b1;
    #(40.0);
    bist_start = 1'b0;
    wait_state(ST_BIST, 20, "BIST start");
    apb_write(REG_CTRL, CTRL_ABORT);
    expect_register(REG_STATUS, ST_BIST | STATUS_BUSY | STATUS_BIST_RUN, 32'h4F, "STATUS after an abort in BIST");
    wait_bist_done(3000);
    expect_register(REG_IRQ_STATUS, 32'h0, IRQ_ALL, "IRQ_STATUS after BIST");

    // With a stuck read-data bit in the energy store's SRAM the BIST must fail.
    faulty = $value$plusargs("sram_256x32_stuck0=%d", stuck_bit);
    $display("BIST with %s", faulty ? $sformatf("bit %0d of the energy store's read data stuck at 0", stuck_bit)
                                    : "fault-free SRAMs");
    check_value("bist_fail", bist_fail, faulty);
    expect_register(REG_STATUS, STATUS_BIST_DONE | (faulty ? STATUS_BIST_FAIL : 32'h0), 32'h1C7,
                    "STATUS after BIST");
    table_id_loaded = 0;
    run_case("fresh", 1'b1);
  endtask

  // APB
  task automatic test_apb();
    logic [31:0] value;
    logic [15:0] unmapped [0:6];
    watchdog_ms = 3.0;
    reset_both();
    unmapped[0] = 16'h0028;
    unmapped[1] = 16'h002C;
    unmapped[2] = 16'h0050;
    unmapped[3] = 16'h0FFC;
    unmapped[4] = 16'h1400;
    unmapped[5] = 16'h4000;
    unmapped[6] = 16'h7FFC;

    // reset values
    expect_register(REG_CTRL, 32'h0, 32'h3, "CTRL after reset");
    expect_register(REG_CONFIG, CONFIG_RESET, '1, "CONFIG after reset");
    expect_register(REG_STATUS, 32'h0, 32'h1FF, "STATUS after reset");
    expect_register(REG_IRQ_STATUS, 32'h0, IRQ_ALL, "IRQ_STATUS after reset");
    expect_register(REG_TABLE, 32'h0, 32'h1, "TABLE after reset");
    expect_register(REG_SAMPLES, 32'h0, '1, "SAMPLES after reset");
    expect_register(REG_QUEUE, 32'h0, 32'h3F3F, "QUEUE after reset");
    expect_register(REG_RESULT, 32'h0, '1, "RESULT after reset");
    expect_register(REG_PERIOD, 32'h0, 32'hFF, "PERIOD after reset");
    handover_register_checks();

    // unmapped addresses
    /* verilator unroll_disable */
    for (int i = 0; i < 7; i++) begin
      apb_write(unmapped[i], 32'hFFFF_FFFF, 1'b1);
      apb_read(unmapped[i], value, 1'b1);
    end
    expect_register(REG_CONFIG, CONFIG_RESET, '1, "CONFIG after unmapped writes");

    // an access after an error ends on its own terms
    apb_read(16'h0050, value, 1'b1);
    apb_read(REG_ENERGY + 16'd40, value);
    apb_write(16'h0FF0, 32'h0, 1'b1);
    apb_read(code_address(3, 33), value);
    apb_read(16'h002C, value, 1'b1);
    apb_write(REG_ENERGY, 32'h0);

    // address bits 1:0 are ignored
    apb_write(REG_CONFIG | 16'h3, 32'h0000_4022);
    expect_register(REG_CONFIG | 16'h2, 32'h0000_4022, '1, "CONFIG through bits 1:0");

    // strobes
    apb_write(REG_CONFIG, 32'h0000_FF55, 1'b0, 4'b0010);
    expect_register(REG_CONFIG, 32'h0000_FF22, '1, "CONFIG written through byte 1 only");
    apb_write(REG_CONFIG, 32'h0000_0033, 1'b0, 4'b0001);
    expect_register(REG_CONFIG, 32'h0000_FF33, '1, "CONFIG written through byte 0 only");
    apb_write(REG_CONFIG, 32'h0000_1111, 1'b0, 4'b1100);
    expect_register(REG_CONFIG, 32'h0000_FF33, '1, "CONFIG after a write with its bytes masked");
    apb_write(REG_IRQ_ENABLE, 32'h1F, 1'b0, 4'b0000);
    expect_register(REG_IRQ_ENABLE, 32'h0, IRQ_ALL, "IRQ_ENABLE after a write with no strobe");
    apb_write(REG_TABLE, 32'h1, 1'b0, 4'b1110);
    expect_register(REG_TABLE, 32'h0, 32'h1, "TABLE after a write without byte 0");
    apb_write(code_address(1, 10), 32'h1122_3344);
    apb_write(code_address(1, 11), 32'h5566_7788);
    apb_write(code_address(1, 10), 32'hAABB_CCDD, 1'b0, 4'b0101);
    expect_register(code_address(1, 10), 32'h11BB_33DD, '1, "CODE word written through bytes 0 and 2");
    expect_register(code_address(1, 11), 32'h5566_7788, '1, "the other half of the SRAM word");
    apb_write(code_address(7, 1023), 32'h8000_0001);
    expect_register(code_address(7, 1023), 32'h8000_0001, '1, "CODE[7][1023]");

    // clamping
    apb_write(REG_CONFIG, 32'h0000_0500);
    expect_register(REG_CONFIG, 32'h0000_1111, '1, "CONFIG with zero dwell and RATIO 5");
    apb_write(REG_CONFIG, 32'h0000_10F3);
    expect_register(REG_CONFIG, 32'h0000_11F3, '1, "CONFIG with RATIO 16");
    apb_write(REG_CONFIG, 32'h0000_11F3);
    expect_register(REG_CONFIG, 32'h0000_11F3, '1, "CONFIG with RATIO 17");
    apb_write(REG_CONFIG, 32'hFFFF_FFFF);
    expect_register(REG_CONFIG, 32'h0000_FFFF, 32'hFFFF, "CONFIG with every bit set");
    apb_write(REG_CONFIG, CONFIG_RESET);

    // read-only registers ignore writes without error
    apb_write(REG_STATUS, 32'hFFFF_FFFF);
    apb_write(REG_SAMPLES, 32'hFFFF_FFFF);
    apb_write(REG_QUEUE, 32'hFFFF_FFFF);
    apb_write(REG_RESULT, 32'hFFFF_FFFF);
    apb_write(REG_PERIOD, 32'hFFFF_FFFF);
    /* verilator unroll_disable */
    for (int i = 0; i < 4; i++) begin
      apb_write(REG_CAND + 4 * i, 32'hFFFF_FFFF);
      apb_write(REG_VENERGY + 4 * i, 32'hFFFF_FFFF);
    end
    apb_read(REG_ENERGY + 16'd20, value);
    apb_write(REG_ENERGY + 16'd20, ~value);
    expect_register(REG_ENERGY + 16'd20, value, '1, "ENERGY[5] after a write");
    expect_register(REG_STATUS, 32'h0, 32'h1FF, "STATUS after writes");
    expect_register(REG_SAMPLES, 32'h0, '1, "SAMPLES after writes");
    expect_register(REG_RESULT, 32'h0, '1, "RESULT after writes");
    expect_register(REG_PERIOD, 32'h0, 32'hFF, "PERIOD after writes");
    expect_register(REG_CAND, 32'h0, 32'hFF, "CAND0 after writes");
    expect_register(REG_VENERGY, 32'h0, '1, "VENERGY0 after writes");

    // START refused with the table invalid, and the event's write-one-to-clear
    apb_write(REG_CTRL, CTRL_START);
    expect_register(REG_STATUS, 32'h0, 32'h7F, "STATE after a refused start");
    expect_register(REG_IRQ_STATUS, IRQ_REFUSED, IRQ_ALL, "START_REFUSED");
    apb_wait(4);
    check_value("irq with the event not enabled", irq, 1'b0);
    apb_write(REG_IRQ_ENABLE, IRQ_REFUSED);
    apb_wait(4);
    check_value("irq with START_REFUSED enabled", irq, 1'b1);
    apb_write(REG_IRQ_STATUS, ~IRQ_REFUSED);
    expect_register(REG_IRQ_STATUS, IRQ_REFUSED, IRQ_ALL, "IRQ_STATUS after writing zero to its bit");
    apb_write(REG_IRQ_STATUS, IRQ_REFUSED);
    expect_register(REG_IRQ_STATUS, 32'h0, IRQ_ALL, "IRQ_STATUS after write-one-to-clear");
    apb_wait(4);
    check_value("irq after the clear", irq, 1'b0);

    // START and ABORT together: the abort wins
    apb_write(REG_TABLE, 32'h1);
    apb_write(REG_CTRL, CTRL_START | CTRL_ABORT);
    core_wait(8);
    expect_register(REG_STATUS, STATUS_TABLE_VALID, 32'h7F, "STATUS after START and ABORT together");

    // table and energy access while running
    apb_write(REG_CTRL, CTRL_START | CTRL_RESEARCH);
    wait_state(ST_WAIT, 20, "start");
    expect_register(REG_CTRL, CTRL_RESEARCH, 32'h13, "CTRL while running");
    apb_write(code_address(1, 10), 32'h0, 1'b1);
    apb_read(code_address(1, 10), value, 1'b1);
    apb_read(REG_ENERGY, value, 1'b1);
    apb_read(REG_ENERGY + 16'h3FC, value, 1'b1);
    apb_write(REG_CTRL, CTRL_START);
    expect_register(REG_IRQ_STATUS, IRQ_REFUSED | 32'h0, IRQ_ALL, "START while running");
    expect_register(REG_STATUS, ST_WAIT | STATUS_BUSY | STATUS_TABLE_VALID, 32'h7F, "STATUS after a refused start");
    apb_write(REG_CTRL, CTRL_ABORT);
    wait_state(ST_IDLE, 20, "abort");
    expect_register(code_address(1, 10), 32'h11BB_33DD, '1, "CODE word after refused writes");
    apb_write(REG_CTRL, 32'h0);
    expect_register(REG_CTRL, 32'h0, 32'h13, "CTRL with RESEARCH cleared");
    apb_write(REG_IRQ_STATUS, IRQ_ALL);
    apb_write(REG_TABLE, 32'h0);
    expect_register(REG_STATUS, 32'h0, 32'h1FF, "STATUS after TABLE.VALID is cleared");
  endtask

  // BIST
  task automatic wait_bist_done(input int limit_us);
    realtime give_up;
    give_up = $realtime + limit_us * 1000.0;
    while (bist_done !== 1'b1 && $realtime < give_up)
      @(posedge core_clk);
    check(bist_done === 1'b1, $sformatf("bist_done not high within %0d us", limit_us));
  endtask

  task automatic bist_start_during_run();
    logic [31:0] value;
    #(3.3);
    bist_start = 1'b1;
    #(60.0);
    bist_start = 1'b0;
    core_wait(20);
    apb_read(REG_STATUS, value);
    check(value[2:0] !== ST_BIST && value[6] === 1'b0, $sformatf("bist_start during a run was taken: STATUS 0x%08h", value));
  endtask

  // CLEAR AFTER AN OVERFLOW
  // Samples come one a cycle from the epoch of period 0, sampled on edge 0, until 60 have been
  // sent, so OVERFLOW ends the run with both commands of every tile in flight. bist_start is
  // first sampled on edge first, and its BIST starts only if CLEAR has ended by then.
  task automatic clear_probe(input int first);
    bit taken;
    apb_write(REG_TABLE, 32'h1);
    apb_write(REG_CONFIG, 32'h0000_3012);
    apb_write(REG_IRQ_STATUS, IRQ_ALL);
    monitor_clear = 1'b1;
    apb_write(REG_CTRL, CTRL_START);
    wait_state(ST_WAIT, 50, "start of a clear probe");
    monitor_clear = 1'b0;
    driver_sync();
    for (int k = 0; k < 60; k++)
      drive_sample(4'(k), k % 2 == 0, k == 0);
    repeat (first - 60)
      driver_sync();
    bist_start = 1'b1;
    repeat (10)
      driver_sync();
    bist_start = 1'b0;

    taken = first + 2 >= OVERFLOW_IDLE_EDGE;
    expect_register(REG_STATUS, taken ? ST_BIST | STATUS_BUSY | STATUS_BIST_RUN : 32'h0, 32'h4F,
                    $sformatf("STATUS with bist_start first sampled on edge %0d after the overflow run's epoch", first));
    expect_register(REG_IRQ_STATUS, IRQ_OVERFLOW, IRQ_ALL, "IRQ_STATUS of the overflow before a bist_start");
    if (taken)
      wait_bist_done(100);
    table_id_loaded = 0;
  endtask

  // BIST CUT BY A CORE RESET
  // The March C- writes of each element: edge of the write to address 0, counted from the
  // BIST's start edge S, step per address and value written.
  localparam int MARCH_FIRST [0:4] = '{5, 518, 1542, 3588, 4612};
  localparam int MARCH_STEP [0:4] = '{1, 2, 2, -2, -2};
  localparam logic [31:0] MARCH_VALUE [0:4] = '{32'h0, 32'hFFFF_FFFF, 32'h0, 32'hFFFF_FFFF, 32'h0};

  // Cut A falls just after element 1 writes address 150, so a late write loses word 150. Cut B
  // falls just after element 3 writes address 229 and one edge before it writes 228, so an
  // early write gains word 228.
  localparam int CUT_COUNT = 2;
  localparam int CUT_EDGE [0:1] = '{818, 3131};
  localparam bit CUT_ALL_WORDS [0:1] = '{1'b1, 1'b0};

  // Word that the BIST leaves at an SRAM address when core_rst_n is asserted between edges
  // S + cut and S + cut + 1, or X if no element has written it yet.
  function automatic logic [31:0] march_word(input int address, input int cut);
    for (int element = 4; element >= 0; element--)
      if (MARCH_FIRST[element] + MARCH_STEP[element] * address <= cut)
        return MARCH_VALUE[element];
    return 'x;
  endfunction

  task automatic bist_cut_reads();
    logic [31:0] value;
    logic [31:0] expected;
    int cut;
    int boundary;
    int changes;
    int wrong;
    int chips [0:4];

    /* verilator unroll_disable */
    for (int index = 0; index < CUT_COUNT; index++) begin
      cut = CUT_EDGE[index];

      // boundary in the energy store
      changes = 0;
      boundary = 0;
      for (int address = 1; address < 256; address++)
        if (march_word(address, cut) !== march_word(address - 1, cut)) begin
          changes++;
          boundary = address;
        end
      check(changes == 1 && !$isunknown(march_word(0, cut)),
            $sformatf("a BIST cut at S + %0d must leave one boundary in the energy store", cut));
      $display("BIST cut at S + %0d: ENERGY[%0d] 0x%08h, ENERGY[%0d] 0x%08h", cut, boundary - 1,
               march_word(boundary - 1, cut), boundary, march_word(boundary, cut));

      // start two edges after the first edge that samples bist_start
      @(posedge core_clk);
      #(SKEW);
      bist_start = 1'b1;
      repeat (3)
        @(posedge core_clk);
      #(SKEW);
      bist_start = 1'b0;
      repeat (cut)
        @(posedge core_clk);
      check_value("bist_done and bist_fail while the BIST runs", {bist_done, bist_fail}, 2'b00);

      // core reset between edges S + cut and S + cut + 1
      monitor_clear = 1'b1;
      @(negedge core_clk);
      core_rst_n = 1'b0;
      #(RESET_NS);
      check_value("bist_done and bist_fail in core reset", {bist_done, bist_fail}, 2'b00);
      core_rst_n = 1'b1;
      core_wait(8);
      monitor_clear = 1'b0;
      check_value("bist_done and bist_fail after a BIST cut by a core reset", {bist_done, bist_fail}, 2'b00);
      expect_register(REG_STATUS, 32'h0, 32'h1FF, $sformatf("STATUS after a BIST cut at S + %0d", cut));

      // energy store, every word or the boundary and a spread
      wrong = 0;
      /* verilator unroll_disable */
      for (int address = 0; address < 256; address++) begin
        if (!CUT_ALL_WORDS[index] && (address < boundary - 4 || address > boundary + 3)
            && address % 8 != 0 && address != 255)
          continue;
        apb_read(REG_ENERGY + 16'(4 * address), value);
        expected = march_word(address, cut);
        checks++;
        if (value !== expected) begin
          wrong++;
          if (wrong <= 4)
            note_error($sformatf("ENERGY[%0d] after a BIST cut at S + %0d: expected 0x%08h, got 0x%08h",
                                 address, cut, expected, value));
        end
      end
      if (wrong > 4)
        $display("ENERGY: %0d words wrong after a BIST cut at S + %0d", wrong, cut);

      // table, the words on either side of the boundary and two beyond the energy store
      chips = '{0, 2 * boundary - 1, 2 * boundary, 601, 1023};
      /* verilator unroll_disable */
      for (int i = 0; i < 5; i++) begin
        apb_read(code_address((3 * index + i) % 8, chips[i]), value);
        check_value($sformatf("CODE[%0d][%0d] after a BIST cut at S + %0d", (3 * index + i) % 8, chips[i], cut),
                    value, march_word(chips[i] >> 1, cut));
      end
    end
  endtask

  task automatic test_bist();
    logic [31:0] value;
    int edges;
    watchdog_ms = 8.0;
    reset_both();
    check_value("bist_done and bist_fail after reset", {bist_done, bist_fail}, 2'b00);
    load_case("fresh");
    load_table();

    // BIST while idle
    #(5.1);
    bist_start = 1'b1;
    #(30.0);
    wait_state(ST_BIST, 20, "BIST start");
    expect_register(REG_STATUS, ST_BIST | STATUS_BUSY | STATUS_BIST_RUN, 32'h1CF, "STATUS in BIST");
    apb_read(code_address(0, 3), value, 1'b1);
    apb_write(code_address(0, 3), 32'h0, 1'b1);
    apb_read(REG_ENERGY + 16'd8, value, 1'b1);
    apb_write(REG_CTRL, CTRL_START);
    expect_register(REG_IRQ_STATUS, IRQ_REFUSED, IRQ_ALL, "START in BIST");
    apb_write(REG_IRQ_STATUS, IRQ_ALL);
    bist_start = 1'b0;
    wait_bist_done(3000);
    check_value("bist_fail", bist_fail, 1'b0);
    expect_register(REG_STATUS, STATUS_BIST_DONE, 32'h1FF, "STATUS after BIST");
    apb_write(REG_CTRL, CTRL_START);
    expect_register(REG_IRQ_STATUS, IRQ_REFUSED, IRQ_ALL, "START after BIST, table not reloaded");
    expect_register(REG_STATUS, STATUS_BIST_DONE, 32'h1FF, "STATUS after the refused start");
    apb_write(REG_IRQ_STATUS, IRQ_ALL);

    // BIST overwrote the table, so it is loaded again
    table_id_loaded = 0;
    run_loaded(1'b1);
    check_value("bist_done after a run", {bist_done, bist_fail}, 2'b10);

    // bist_start during a run is ignored
    disturbance = 2;
    disturb_after = image[H_PRE] + 24;
    run_loaded(1'b0);
    disturbance = 0;
    check_value("bist_done after an ignored bist_start", {bist_done, bist_fail}, 2'b10);

    // bist_start and START meet: whichever the core sees first wins
    /* verilator unroll_disable */
    for (int step = 0; step < 15; step += 3) begin
      logic [31:0] status;
      logic [31:0] events;
      logic lock_before;
      lock_before = trk_lock;
      table_id_loaded = 0;
      load_table();
      apb_write(REG_IRQ_STATUS, IRQ_ALL);
      agent_arm(1'b0, 1'b0, 1'b0, 0.7, step);
      agent_bist = 1'b1;
      monitor_clear = 1'b1;
      apb_write(REG_CTRL, CTRL_START);
      wait (!agent_armed);
      agent_bist = 1'b0;
      apb_read(REG_STATUS, status);
      apb_read(REG_IRQ_STATUS, events);
      $display("bist_start %0d core cycles into the START write: %s", step, status[6] ? "BIST first" : "START first");
      if (status[6] === 1'b1) begin
        check_value("START_REFUSED when BIST came first", events & IRQ_ALL, IRQ_REFUSED);
        check_value("bist_done while a new BIST runs", bist_done, 1'b0);
        wait_bist_done(3000);
        check_value("trk_lock after a refused START", trk_lock, lock_before);
        expect_register(REG_STATUS, STATUS_BIST_DONE | (lock_before ? STATUS_LOCK : 32'h0), 32'h1FF,
                        "STATUS after a BIST that came first");
      end else begin
        check_value("STATE when START came first", status[2:0] == ST_CLEAR || status[2:0] == ST_WAIT, 1'b1);
        check_value("IRQ_STATUS when START came first", events & IRQ_ALL, 32'h0);
        check_value("bist_done when START came first", bist_done, 1'b1);
        apb_write(REG_CTRL, CTRL_ABORT);
        wait_state(ST_IDLE, 50, "abort after the race");
        expect_register(REG_STATUS, STATUS_TABLE_VALID | STATUS_BIST_DONE, 32'h1FF,
                        "STATUS when START came first");
      end
      monitor_clear = 1'b0;
    end

    // a bist_start on either side of the end of CLEAR after an overflow
    clear_probe(OVERFLOW_IDLE_EDGE - 3);
    clear_probe(OVERFLOW_IDLE_EDGE - 2);

    // A core reset clears bist_done. bist_start held high across the release then starts a BIST,
    // which ends on an exact edge counted from the release.
    monitor_clear = 1'b1;
    core_rst_n = 1'b0;
    #(RESET_NS / 2.0);
    bist_start = 1'b1;
    #(RESET_NS / 2.0);
    @(posedge core_clk);
    #(SKEW);
    core_rst_n = 1'b1;
    edges = 0;
    while (bist_done !== 1'b1 && edges < BIST_RELEASE_EDGES + 100) begin
      core_wait(1);
      edges++;
      if (edges == 8)
        check_value("bist_done after a core reset", {bist_done, bist_fail}, 2'b00);
    end
    monitor_clear = 1'b0;
    bist_start = 1'b0;
    $display("bist_done rose on edge %0d after the release of core_rst_n", edges);
    check_value("edge of bist_done after a release with bist_start high", edges, BIST_RELEASE_EDGES);
    check_value("bist_fail of the BIST started at the release", bist_fail, 1'b0);

    // a BIST cut short by a core reset
    bist_cut_reads();
  endtask

  // DECISION
  task automatic test_decision();
    logic [31:0] config_word;
    watchdog_ms = 8.0;
    reset_both();
    pace_near_nominal();

    // The 64 chips of table A that decision_last needs also serve every later case of that table.
    run_case("decision_tie");
    run_case("decision_last", 1'b0);
    run_case("decision_zero");
    run_case("decision_ratio");
    load_case("decision_ratio");
    config_word = image[H_CONFIG] & ~32'hFF00 | image[H_ALT_RATIO] << 8;
    run_loaded(1'b0, config_word);
    run_case("decision_clamp", 1'b0);

    // All twenty samples of the one-chip verification periods come back to back. They and the
    // decision period behind them wait out the search dump and the sort, so this case keeps gaps
    // of 24 to 30 cycles. At 18 to 20 the queue reaches 47 of its 48 places.
    pace_burst = 64;
    pace_gap_min = 24;
    pace_gap_max = 30;
    run_case("decision_short", 1'b0);
    pace_burst = 0;
    pace_near_nominal();
    run_case("decision_research");

    // Verification takes a sample about every four cycles, so bursts of eight come at six
    // cycles a sample on average. The epoch of period 1 is followed by a pause of the latency
    // bound, because the first verification period waits for the search dump and the sort with
    // its samples queued. A verification dump of this case is four words from tile 2, so the other
    // epochs need no pause.
    pace_burst = 8;
    pace_burst_gap = 8 * 6 - 7;
    pace_epoch_pause = LATENCY_BOUND;
    pace_pause_period = 1;
    run_case("decision_wide", 1'b0);
    pace_burst = 0;
    pace_epoch_pause = 0;
    pace_pause_period = -1;

    decision_edge_checks();
  endtask

  // STALE TABLE
  task automatic test_stale_table();
    logic [31:0] value;
    watchdog_ms = 8.0;
    reset_both();
    pace_near_nominal();

    // The run's last epoch leaves chips 0 and 1 of the old table in the feeder. The fresh_short
    // case needs 12 chips of table A, the search case 40.
    run_case("fresh_short", 1'b0);
    run_case("stale_b");

    // a run aborted right after chips 0 and 1
    load_case("stale_b");
    prepare_run();
    send_pre();
    send_part(0, 0, 4);
    core_wait(100);
    expect_register(REG_SAMPLES, 32'd4, '1, "SAMPLES after chips 0 and 1");
    apb_write(REG_CTRL, CTRL_ABORT);
    expect_abort_end("abort after chips 0 and 1");
    run_case("fresh_short");
  endtask

  // WORKLOAD
  task automatic test_workload();
    logic [31:0] first;
    logic [31:0] last;
    logic [31:0] queue;
    int lead_samples;
    int span_samples;
    int first_part;
    real span_ns;
    real figure;
    watchdog_ms = 20.0;
    reset_both();
    load_case("workload");
    pace_gap_min = 20;
    pace_gap_max = 26;
    prepare_run();
    send_pre();

    // lead-in from the epoch of period 0
    handover_expected = run_confirmed;
    handover_phase = 8'(image[H_PHASE]);
    pace_nominal = 1'b1;
    pace_restart();
    lead_samples = 2 * image[H_SPAN_CHIP];
    span_samples = 2 * image[H_SPAN_CHIPS];
    send_part(0, 0, lead_samples);
    core_wait(400);
    apb_read(REG_SAMPLES, first);
    check_value("SAMPLES after the lead-in", first, lead_samples);
    apb_read(REG_QUEUE, queue);
    check_value("QUEUE occupancy after the lead-in", queue & 32'h3F, 32'h0);

    // the span, with the epoch of period 1 in its middle
    driver_sync();
    pace_restart();
    first_part = 2 * image[H_PERIOD_CHIPS] - lead_samples;
    send_part(0, lead_samples, 2 * image[H_PERIOD_CHIPS]);
    send_part(1, 0, span_samples - first_part);
    while (driver_cycle < last_sample_cycle + LATENCY_BOUND)
      driver_sync();
    apb_read(REG_SAMPLES, last);
    apb_read(REG_QUEUE, queue);
    span_ns = span_samples * nominal_spacing() * core_period;
    figure = (real'(last) - real'(first)) / 2.0 / (span_ns * 1.0e-9) / 1000.0;
    $display("span of %0d samples in %0.1f ns: SAMPLES %0d to %0d", span_samples, span_ns, first, last);
    $display("FIGURE kchips_per_s %0.1f", figure);
    $display("FIGURE queue_peak %0d", queue[13:8]);
    check_value("samples processed within the span and the latency bound", last - first, span_samples);
    check_range("QUEUE peak in the span", queue[13:8], 1, QUEUE_DEPTH - 1);
    expect_register(REG_IRQ_STATUS, 32'h0, IRQ_ALL, "IRQ_STATUS after the span");

    // rest of the run at the same rate
    driver_sync();
    pace_restart();
    send_part(1, span_samples - first_part, 2 * image[H_PERIOD_CHIPS + 1]);
    send_periods(2, image[H_HANDOVER] - 1);
    conclude_run(1'b1);
  endtask
