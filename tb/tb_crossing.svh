  // SETUP-EDGE RESET AGENT
  // Asserts the chosen resets a time after the apb_clk edge that samples the setup phase of the
  // next transfer: delay after that edge, or delay before the nth rising edge of core_clk after
  // it when nth is above 0. setup_lock keeps trk_lock as it stood then.
  bit setup_armed = 1'b0;
  bit setup_core = 1'b0;
  bit setup_apb = 1'b0;
  int setup_edge = 0;
  real setup_delay = 0.0;
  realtime setup_time = 0.0;
  logic setup_lock = 1'b0;

  task automatic setup_arm(input bit core, input bit apb, input int nth, input real delay_ns);
    setup_core = core;
    setup_apb = apb;
    setup_edge = nth;
    setup_delay = delay_ns;
    setup_armed = 1'b1;
  endtask

  initial begin : setup_agent
    realtime target;
    forever begin
      wait (setup_armed);
      do
        @(posedge apb_clk);
      while (!(apb_psel === 1'b1 && apb_penable === 1'b0));
      setup_time = $realtime;
      if (setup_edge > 0) begin
        target = last_core_rise + core_period_seen;
        while (target <= $realtime)
          target += core_period_seen;
        target += (setup_edge - 1) * core_period_seen - setup_delay;
      end else begin
        target = $realtime + setup_delay;
      end
      if (target > $realtime)
        #(target - $realtime);
      reset_time = $realtime;
      setup_lock = trk_lock;
      if (setup_core)
        core_rst_n = 1'b0;
      if (setup_apb)
        apb_rst_n = 1'b0;
      setup_armed = 1'b0;
    end
  end

  // APB RESET AGAINST THE CROSSING
  // The design's own registers can split an access only through path delays, which the bench does
  // not model. A probe on the crossing (tb/crossing_tb.sv) times them while these sweeps run, and
  // the bench checks here what the ports show.
  bit crossing_sweep = 1'b0;     // write accesses cut by an APB reset
  bit crossing_idle = 1'b0;      // APB resets while idle after an odd number of accesses
  bit crossing_probe_on = 1'b0;  // set by the probe
  localparam int CROSSING_STEPS = 40;
  localparam real CROSSING_STEP_NS = 0.2;

  task automatic apb_release();
    hold_reset(0.3);
    apb_rst_n = 1'b1;
    apb_wait(4);
  endtask

  task automatic apb_reset_sweep();
    logic [31:0] value;
    logic [31:0] kept;
    logic [31:0] written;
    int trial;
    $display("step: APB reset before each of core_clk edges 2 to 5 after the setup edge of a CONFIG write");
    apb_read(REG_CONFIG, kept);
    crossing_sweep = 1'b1;
    trial = 0;
    /* verilator unroll_disable */
    for (int nth = 2; nth <= 5; nth++)
      for (int step = 1; step <= CROSSING_STEPS; step++) begin
        written = {16'h0, 8'(32 + trial % 200), 4'(1 + trial % 15), 4'(1 + trial / 15 % 15)};
        trial++;
        setup_arm(1'b0, 1'b1, nth, CROSSING_STEP_NS * step);
        apb_transfer(1'b1, REG_CONFIG, written, 4'hF);
        wait (!setup_armed);
        apb_release();
        apb_read(REG_CONFIG, value);
        check(value === kept || value === written,
              $sformatf("CONFIG 0x%08h, neither old 0x%08h nor new 0x%08h, after an APB reset %0.1f ns before edge %0d",
                        value, kept, written, CROSSING_STEP_NS * step, nth));
        kept = value;
      end
    crossing_sweep = 1'b0;

    // An APB reset clears the toggles, so each read below leaves an odd number of accesses.
    $display("step: APB reset while idle after an odd number of accesses");
    /* verilator unroll_disable */
    for (int step = 1; step <= CROSSING_STEPS; step++) begin
      apb_read(REG_STATUS, value);
      core_wait(2);
      crossing_idle = 1'b1;
      @(posedge core_clk);
      #(core_period_seen - CROSSING_STEP_NS * step);
      reset_time = $realtime;
      apb_rst_n = 1'b0;
      apb_release();
      crossing_idle = 1'b0;
    end
    expect_register(REG_CONFIG, kept, '1, "CONFIG after the idle APB resets");
    expect_register(REG_STATUS, STATUS_TABLE_VALID | STATUS_LOCK, 32'h7F, "STATUS after the idle APB resets");
    if (crossing_probe_on)
      $display("crossing probe built in");
    else
      $display("crossing probe not built in, so only the ports were checked");
  endtask

  // CORE RESET AFTER THE ANSWER
  // A run of edge_confirm up to trk_lock, then a START with core_rst_n asserted whole core_clk
  // periods after its setup edge. trk_lock falls once the core has taken the START, and the
  // access must then end without pslverr.
  task automatic edge_run_to_lock();
    load_case("edge_confirm");
    edge_start(image[H_CONFIG], 1'b1, image[H_PHASE]);
    edge_stream(0);
    wait_handover(4000);
    driver_sync();
    edge_handover(edge_valid);
    check_value("trk_lock before a START with a core reset", trk_lock, 1'b1);
    wait_state(ST_IDLE, 20, "end of the run before a START with a core reset");
  endtask

  task automatic start_then_core_reset(input int cycles);
    string what;
    what = $sformatf("START with a core reset %0d core_clk cycles after its setup edge", cycles);
    edge_run_to_lock();
    monitor_clear = 1'b1;
    setup_arm(1'b1, 1'b0, 0, cycles * core_period_seen + 0.4);
    apb_transfer(1'b1, REG_CTRL, CTRL_START, 4'hF);
    wait (!setup_armed);
    check(apb_last_done && reset_time < apb_done_time, {"the access ended before the reset met it: ", what});
    check(setup_lock === 1'b0, {"trk_lock still high at the reset, so the START was not yet taken: ", what});
    check(apb_last_error === 1'b0, {"pslverr for a START that the core had taken: ", what});
    hold_reset(0.5);
    core_rst_n = 1'b1;
    core_wait(8);
    monitor_clear = 1'b0;
    expect_register(REG_STATUS, 32'h0, 32'h7F, {"STATUS after ", what});
  endtask

  // CODE WRITE AND CORE RESET
  // core_rst_n is asserted from the setup edge of a CODE write to past apb_pready, a third of a
  // core_clk cycle later each time. The word read back afterwards must be the new one exactly when
  // the write ended without pslverr.
  task automatic code_write_reset_sweep();
    logic [31:0] value;
    logic [31:0] old_word;
    logic [31:0] new_word;
    logic [15:0] address;
    real delay;
    int past;
    bit done;
    bit failed;
    int refused;
    int written;
    string what;
    string ending;
    string kept;
    address = code_address(6, 901);
    past = 0;
    refused = 0;
    written = 0;
    /* verilator unroll_disable */
    for (int step = 0; step < 120 && past < 2; step++) begin
      delay = 0.3 + step * core_period_seen / 3.0;
      what = $sformatf("CODE write with a core reset %0.1f ns after its setup edge, core_clk %0.3f ns", delay,
                       core_period_seen);
      old_word = {8'(step), 8'(core_period * 10.0), 16'hC35A};
      new_word = ~old_word;
      apb_write(address, old_word);
      monitor_clear = 1'b1;
      setup_arm(1'b1, 1'b0, 0, delay);
      apb_transfer(1'b1, address, new_word, 4'hF);
      wait (!setup_armed);
      done = apb_last_done;
      failed = apb_last_error === 1'b1;
      if (reset_time > apb_done_time)
        past++;
      check(done, {"the access did not complete: ", what});
      hold_reset(0.7);
      core_rst_n = 1'b1;
      core_wait(8);
      apb_wait(2);
      monitor_clear = 1'b0;
      apb_read(address, value);
      check(value === old_word || value === new_word,
            $sformatf("word 0x%08h is neither old 0x%08h nor new 0x%08h after a %s", value, old_word, new_word, what));
      ending = failed ? "with pslverr" : "without error";
      kept = value === new_word ? "written" : "not written";
      check(!done || (value === new_word) == !failed,
            $sformatf("%s ended %s, but the word was %s", what, ending, kept));
      refused += failed && value === old_word;
      written += !failed && value === new_word;
    end
    check(past == 2, "the core resets of the CODE write sweep never came after apb_pready");
    $display("CODE write sweep at %0.3f ns: %0d ended with pslverr and the old word, %0d without error and the new word",
             core_period_seen, refused, written);
  endtask

  task automatic core_reset_answer_checks();
    real period;
    $display("step: START taken, then a core reset before apb_pready");
    /* verilator unroll_disable */
    for (int cycles = 6; cycles <= 8; cycles++)
      start_then_core_reset(cycles);

    $display("step: core reset swept over a CODE write, core_clk %0.3f ns", core_period);
    code_write_reset_sweep();
    period = core_period;
    core_period = 8.0;
    core_wait(4);
    $display("step: core reset swept over a CODE write, core_clk %0.3f ns", core_period);
    code_write_reset_sweep();
    core_period = period;
    core_wait(4);
  endtask
