  // EDGE RUNS
  // Runs of edge_confirm and edge_reject send one sample every EDGE_GAP cycles from a first epoch
  // on an even edge, so every run of a case decides on the same edge counted from that epoch. A
  // reference run measures this span up to the edge that raises trk_phase_valid, called the
  // decision edge below. Edges are counted as core_cycles stands at the rising edge, as
  // drive_sample counts epoch_edge.
  localparam int EDGE_GAP = 19;
  localparam int EDGE_HANDOVER_GAP = 40;   // from the decision to a normal handover epoch
  localparam int EDGE_LATE_EPOCH = 300;    // from the decision to the epoch of period 5

  longint edge_first = 0;                  // edge that sampled the run's first epoch
  longint edge_close = 0;                  // edge that sampled the epoch that closes period 1
  longint edge_valid = -1;                 // edge that raised trk_phase_valid
  longint edge_valid_fall = -1;
  longint edge_lock = -1;                  // edge that raised trk_lock
  int edge_span = 0;                       // edges from the first epoch to the decision
  bit edge_valid_seen = 1'b0;
  bit edge_lock_seen = 1'b0;

  // The outputs read on a rising edge are those of the edge before.
  always @(posedge core_clk) begin
    if (trk_phase_valid === 1'b1 && !edge_valid_seen)
      edge_valid = core_cycles - 1;
    if (trk_phase_valid !== 1'b1 && edge_valid_seen)
      edge_valid_fall = core_cycles - 1;
    if (trk_lock === 1'b1 && !edge_lock_seen)
      edge_lock = core_cycles - 1;
    edge_valid_seen = trk_phase_valid === 1'b1;
    edge_lock_seen = trk_lock === 1'b1;
  end

  // Time of a rising edge of core_clk, from right after a rising edge.
  function automatic realtime edge_time(input longint index);
    return last_core_rise + real'(index - core_cycles) * core_period_seen;
  endfunction

  // The next drive_sample is then sampled on the given edge.
  task automatic edge_wait_until(input longint index);
    while (core_cycles + 1 < index)
      driver_sync();
  endtask

  function automatic logic [7:0] edge_winner();
    return image[H_RESULT][7:0];
  endfunction

  function automatic logic [31:0] confirmed_result(input logic [7:0] phase);
    return {14'd0, 2'b11, phase, edge_winner()};
  endfunction

  function automatic string edge_words(input int offset);
    if (offset == 0)
      return "on the decision edge";
    else if (offset == -1)
      return "on the edge before the decision edge";
    else if (offset < 0)
      return $sformatf("%0d edges before the decision edge", -offset);
    else
      return $sformatf("%0d edges after the decision edge", offset);
  endfunction

  // An edge that an output should have changed on, against the decision's edge.
  task automatic check_edge(input string what, input longint seen, input longint expected, input longint decision);
    checks++;
    if (seen < 0)
      note_error($sformatf("%s: never, expected on edge %0d of the decision", what, expected - decision));
    else if (seen != expected)
      note_error($sformatf("%s: on edge %0d of the decision, expected %0d", what, seen - decision,
                           expected - decision));
  endtask

  task automatic edge_start(input logic [31:0] config_word, input bit confirmed, input logic [7:0] phase);
    load_table();
    apb_write(REG_IRQ_STATUS, IRQ_ALL | IRQ_HANDOVER);
    apb_write(REG_IRQ_ENABLE, IRQ_ALL);
    apb_write(REG_CONFIG, config_word);
    monitor_clear = 1'b1;
    apb_write(REG_CTRL, CTRL_START);
    wait_state(ST_WAIT, 50, {"start of a run of ", case_name});
    monitor_clear = 1'b0;
    handover_expected = confirmed;
    handover_phase = phase;
    handover_context = "";
    edge_valid = -1;
    edge_valid_fall = -1;
    edge_lock = -1;
    driver_sync();
  endtask

  // First epoch on an even edge at or after first, then periods 0 and 1, the epoch that closes
  // period 1 and, on the next edge, its second sample.
  task automatic edge_stream(input longint first);
    int index;
    if (first < core_cycles + 1)
      first = core_cycles + 1;
    first += first % 2;
    edge_wait_until(first);
    index = 0;
    for (int n = 0; n < 2; n++)
      for (int k = 0; k < 2 * image[H_PERIOD_CHIPS + n]; k++) begin
        drive_sample(sample_value(index), k % 2 == 0, k == 0);
        if (index == 0)
          edge_first = epoch_edge;
        index++;
        repeat (EDGE_GAP - 1)
          driver_sync();
      end
    drive_sample(sample_value(index), 1'b1, 1'b1);
    edge_close = epoch_edge;
    drive_sample(sample_value(index + 1), 1'b0, 1'b0);
  endtask

  // A normal handover epoch well after the decision, its second sample and a short wait.
  task automatic edge_handover(input longint decision);
    edge_wait_until(decision + EDGE_HANDOVER_GAP);
    drive_sample(4'h1, 1'b1, 1'b1);
    drive_sample(4'h2, 1'b0, 1'b0);
    core_wait(6);
  endtask

  task automatic edge_reference(input logic [31:0] config_word, input string what);
    logic [7:0] phase;
    phase = edge_winner() + 8'd3;
    edge_start(config_word, 1'b1, phase);
    edge_stream(0);
    wait_handover(4000);
    driver_sync();
    edge_span = int'(edge_valid - edge_first);
    $display("%s: trk_phase_valid rose %0d edges after the first epoch, %0d after the closing epoch", what,
             edge_span, edge_valid - edge_close);
    edge_handover(edge_valid);
    check_value({"trk_phase after the handover of ", what}, trk_phase, phase);
    check_value({"trk_lock after the handover of ", what}, trk_lock, 1'b1);
    expect_register(REG_RESULT, confirmed_result(phase), 32'h3FFFF, {"RESULT of ", what});
    wait_state(ST_IDLE, 20, {"end of ", what});
  endtask

  // RATIO WRITE PLACER
  // Posts a write so that its setup phase is sampled on the apb_clk edge at placer_setup.
  bit placer_armed = 1'b0;
  realtime placer_setup = 0.0;
  realtime placer_seen = 0.0;
  logic [15:0] placer_address = '0;
  logic [31:0] placer_data = '0;
  logic [3:0] placer_strobe = '0;

  initial begin : write_placer
    forever begin
      wait (placer_armed);
      if (placer_setup - 1.5 * apb_period < $realtime)
        fail_now("a placed write was due before it was placed");
      #(placer_setup - 1.5 * apb_period - $realtime);
      if (apb_owned)
        fail_now("a placed write met another APB transfer");
      apb_owned = 1'b1;
      apb_request_compare = 1'b0;
      apb_request_write = 1'b1;
      apb_request_address = placer_address;
      apb_request_data = placer_data;
      apb_request_strobe = placer_strobe;
      apb_request_check = 1'b1;
      apb_request_error = 1'b0;
      apb_request = 1'b1;
      wait (apb_psel === 1'b1);
      @(posedge apb_clk);
      placer_seen = $realtime;
      wait (!apb_request);
      apb_owned = 1'b0;
      placer_armed = 1'b0;
    end
  end

  // RATIO DURING THE DECISION
  // A CONFIG write of RATIO alone has its setup phase sampled on an apb_clk edge inside the
  // core_clk cycle that ends the given number of edges before the decision edge. The first epoch
  // is moved by two edges at a time until such an apb_clk edge exists.
  task automatic ratio_trial(input int ahead);
    longint first;
    longint decision;
    realtime setup;
    realtime low;
    realtime high;
    bit confirmed;
    bit placed;
    logic [7:0] ratio;
    logic [7:0] other;
    string what;
    confirmed = image[H_RESULT][16];
    ratio = image[H_CONFIG][15:8];
    other = image[H_ALT_RATIO][7:0];
    what = $sformatf("%s with RATIO written %0d to %0d, setup phase sampled in the cycle ending %0d %s",
                     case_name, ratio, other, ahead, "edges before the decision edge");
    edge_start(image[H_CONFIG], confirmed, image[H_PHASE]);
    handover_context = {", in ", what};

    first = core_cycles + 4;
    first += first % 2;
    placed = 1'b0;
    for (int k = 0; k < 40 && !placed; k++) begin
      decision = first + edge_span;
      low = edge_time(decision - ahead - 1) + 0.5;
      high = edge_time(decision - ahead) - 0.5;
      setup = next_apb_rise(low);
      if (setup < high)
        placed = 1'b1;
      else
        first += 2;
    end
    check(placed, {"no apb_clk edge found for ", what});
    placer_setup = setup;
    placer_address = REG_CONFIG;
    placer_data = 32'(other) << 8;
    placer_strobe = 4'b0010;
    placer_armed = 1'b1;

    edge_stream(first);
    check_value({"first epoch's edge for ", what}, edge_first, first);
    edge_wait_until(decision + 4);
    wait (!placer_armed);
    check(placer_seen > setup - 0.01 && placer_seen < setup + 0.01,
          $sformatf("setup phase sampled at %0.3f ns, %0.3f ns aimed at, for %s", placer_seen, setup, what));
    expect_register(REG_RESULT, image[H_RESULT], 32'h3FFFF, {"RESULT of ", what});
    if (confirmed) begin
      check_edge({"trk_phase_valid of ", what}, edge_valid, decision, decision);
      edge_handover(decision);
      check_value({"tracking outputs after the handover of ", what}, {trk_phase, trk_phase_valid, trk_lock},
                  {image[H_PHASE][7:0], 2'b01});
    end else begin
      check_value({"tracking outputs after ", what}, {trk_phase, trk_phase_valid, trk_lock}, 32'h0);
    end
    wait_state(ST_IDLE, 20, {"end of ", what});
    expect_register(REG_IRQ_STATUS, IRQ_DONE | (confirmed ? IRQ_HANDOVER : 32'h0), IRQ_ALL | IRQ_HANDOVER,
                    {"IRQ_STATUS after ", what});
    expect_register(REG_CONFIG, image[H_CONFIG] & 32'hFF | 32'(other) << 8, '1, {"CONFIG after ", what});
    handover_context = "";
  endtask

  // The reference run of a case that does not confirm takes RATIO 17, at which it confirms.
  task automatic edge_case(input string name);
    logic [31:0] reference_config;
    load_case(name);
    reference_config = image[H_RESULT][16] ? image[H_CONFIG] : image[H_CONFIG] & ~32'hFF00 | 32'h1100;
    edge_reference(reference_config, $sformatf("%s with RATIO %0d", name, reference_config[15:8]));
  endtask

  task automatic ratio_sweep();
    /* verilator unroll_disable */
    for (int ahead = 3; ahead <= 20; ahead++)
      ratio_trial(ahead);
  endtask

  // EPOCH AT THE DECISION
  // Periods 2 and 3 are one chip long and the epoch of period 4 is sampled offset edges after the
  // edge that raises trk_phase_valid. An epoch sampled before that edge is counted in the phase, and
  // one sampled on it or later is the handover epoch.
  task automatic epoch_trial(input int offset);
    longint decision;
    longint fourth;
    longint third;
    longint fifth;
    logic [7:0] phase;
    string what;
    what = {"the epoch of period 4 sampled ", edge_words(offset)};
    phase = edge_winner() + (offset < 0 ? 8'd5 : 8'd4);
    edge_start(image[H_CONFIG], 1'b1, phase);
    edge_stream(0);
    decision = edge_first + edge_span;
    fourth = decision + offset;
    third = (edge_close + 2 + fourth) / 2;
    fifth = decision + EDGE_LATE_EPOCH;

    edge_wait_until(third);
    drive_sample(4'h3, 1'b1, 1'b1);
    drive_sample(4'h4, 1'b0, 1'b0);
    edge_wait_until(fourth);
    drive_sample(4'h5, 1'b1, 1'b1);
    drive_sample(4'h6, 1'b0, 1'b0);
    edge_wait_until(fourth + 3);
    check_edge({"trk_phase_valid in a run with ", what}, edge_valid, decision, decision);
    if (offset == 0) begin
      check_edge({"trk_lock after ", what}, edge_lock, fourth + 1, decision);
      check_edge({"fall of trk_phase_valid after ", what}, edge_valid_fall, fourth + 1, decision);
    end
    edge_wait_until(fourth + 6);
    if (offset > 0)
      check_range({"edges from the epoch to trk_lock, ", what}, edge_lock - fourth, 1, 4);
    else if (offset < 0)
      check(edge_lock < 0, {"trk_lock rose before the epoch of period 5, ", what});

    edge_wait_until(fifth);
    drive_sample(4'h7, 1'b1, 1'b1);
    drive_sample(4'h8, 1'b0, 1'b0);
    core_wait(6);
    if (offset < 0)
      check_range({"edges from the epoch of period 5 to trk_lock in ", what}, edge_lock - fifth, 1, 4);
    check_value({"tracking outputs after ", what}, {trk_phase, trk_phase_valid, trk_lock}, {phase, 2'b01});
    wait_state(ST_IDLE, 20, {"end of ", what});
    expect_register(REG_RESULT, confirmed_result(phase), 32'h3FFFF, {"RESULT of ", what});
    expect_register(REG_IRQ_STATUS, IRQ_DONE | IRQ_HANDOVER, IRQ_ALL | IRQ_HANDOVER, {"IRQ_STATUS after ", what});
  endtask

  // ERROR AT THE DECISION
  // A PROTOCOL error (a first sample without its chip strobe) sampled offset edges after the edge
  // that raises trk_phase_valid in the reference run, or an OVERFLOW from flood samples sent one a
  // cycle up to that edge. An error sampled before that edge wins alone, and a sample on it or
  // later meets a decided run and is dropped.
  localparam int ERROR_PROTOCOL = 0;
  localparam int ERROR_OVERFLOW = 1;

  task automatic error_trial(input int kind, input int offset, input int flood, input bit error_due,
                           output logic [31:0] peak);
    longint decision;
    logic [31:0] value;
    logic [31:0] error_bit;
    string what;
    error_bit = kind == ERROR_PROTOCOL ? IRQ_PROTOCOL : IRQ_OVERFLOW;
    if (kind == ERROR_PROTOCOL)
      what = {"a PROTOCOL error sampled ", edge_words(offset)};
    else
      what = $sformatf("%0d samples one a cycle, the last %s", flood, edge_words(offset));
    edge_start(image[H_CONFIG], !error_due, image[H_PHASE]);
    handover_context = {", after ", what};
    edge_stream(0);
    decision = edge_first + edge_span;
    if (kind == ERROR_PROTOCOL) begin
      edge_wait_until(decision + offset);
      drive_sample(4'h5, 1'b0, 1'b0);
    end else begin
      check(decision + offset - flood > edge_close + 1,
            {"the flood would start before the second sample of the closing epoch's chip: ", what});
      edge_wait_until(decision + offset - flood + 1);
      for (int k = 0; k < flood; k++)
        drive_sample(4'(k), k % 2 == 0, 1'b0);
    end
    edge_wait_until(decision + 4);
    apb_read(REG_QUEUE, value);
    peak = value[13:8];
    if (error_due) begin
      expect_error_end(error_bit, what);
      edge_handover(decision);
      check_value({"tracking outputs after an epoch that follows ", what}, {trk_phase, trk_phase_valid, trk_lock},
                  32'h0);
    end else begin
      check_edge({"trk_phase_valid after ", what}, edge_valid, decision, decision);
      wait_state(ST_IDLE, 20, {"end of a run with ", what});
      expect_register(REG_IRQ_STATUS, IRQ_DONE, IRQ_ALL | IRQ_HANDOVER, {"IRQ_STATUS before the epoch, after ", what});
      expect_register(REG_RESULT, image[H_RESULT], 32'h3FFFF, {"RESULT after ", what});
      edge_handover(decision);
      check_value({"tracking outputs after the handover, after ", what}, {trk_phase, trk_phase_valid, trk_lock},
                  {image[H_PHASE][7:0], 2'b01});
      expect_register(REG_IRQ_STATUS, IRQ_DONE | IRQ_HANDOVER, IRQ_ALL | IRQ_HANDOVER, {"IRQ_STATUS after ", what});
    end
    apb_write(REG_IRQ_STATUS, IRQ_ALL | IRQ_HANDOVER);
    handover_context = "";
  endtask

  // The flood of a first run fills the queue to a peak below 48, and each sample more adds one,
  // because no sample behind the closing epoch leaves the queue. The second run's last sample, on
  // the edge before the decision's, then arrives with 48 in the queue.
  task automatic overflow_at_decision();
    logic [31:0] peak;
    logic [31:0] unused;
    int flood;
    flood = 40;
    error_trial(ERROR_OVERFLOW, -1, flood, 1'b0, peak);
    $display("decision edges: %0d samples up to the edge before the decision leave a QUEUE peak of %0d", flood, peak);
    check_range("QUEUE peak of a flood that ends on the edge before the decision", peak, flood, 47);
    flood = flood + 48 - int'(peak) + 1;
    error_trial(ERROR_OVERFLOW, -1, flood, 1'b1, unused);
  endtask

  task automatic decision_edge_checks();
    logic [31:0] peak;
    edge_case("edge_confirm");
    $display("step: RATIO written during the decision, both values confirming");
    ratio_sweep();

    $display("step: epoch of period 4 before, on and after the decision edge");
    /* verilator unroll_disable */
    for (int offset = -1; offset <= 1; offset++)
      epoch_trial(offset);
    epoch_trial(EDGE_HANDOVER_GAP / 2);

    $display("step: an error on the edges around the decision edge");
    /* verilator unroll_disable */
    for (int offset = -2; offset <= 0; offset++)
      error_trial(ERROR_PROTOCOL, offset, 0, offset < 0, peak);
    overflow_at_decision();

    edge_case("edge_reject");
    $display("step: RATIO written during the decision, neither value confirming");
    ratio_sweep();
  endtask
