  // REGISTER MAP
  localparam logic [15:0] REG_CTRL       = 16'h0000;
  localparam logic [15:0] REG_CONFIG     = 16'h0004;
  localparam logic [15:0] REG_STATUS     = 16'h0008;
  localparam logic [15:0] REG_IRQ_STATUS = 16'h000C;
  localparam logic [15:0] REG_IRQ_ENABLE = 16'h0010;
  localparam logic [15:0] REG_TABLE      = 16'h0014;
  localparam logic [15:0] REG_SAMPLES    = 16'h0018;
  localparam logic [15:0] REG_QUEUE      = 16'h001C;
  localparam logic [15:0] REG_RESULT     = 16'h0020;
  localparam logic [15:0] REG_PERIOD     = 16'h0024;
  localparam logic [15:0] REG_CAND       = 16'h0030;
  localparam logic [15:0] REG_VENERGY    = 16'h0040;
  localparam logic [15:0] REG_ENERGY     = 16'h1000;
  localparam logic [15:0] REG_CODE       = 16'h8000;

  localparam logic [31:0] CTRL_START    = 32'h01;
  localparam logic [31:0] CTRL_ABORT    = 32'h02;
  localparam logic [31:0] CTRL_RESEARCH = 32'h10;

  localparam logic [31:0] CONFIG_RESET = 32'h0000_3011;

  localparam logic [2:0] ST_IDLE   = 3'd0;
  localparam logic [2:0] ST_CLEAR  = 3'd1;
  localparam logic [2:0] ST_WAIT   = 3'd2;
  localparam logic [2:0] ST_SEARCH = 3'd3;
  localparam logic [2:0] ST_SORT   = 3'd4;
  localparam logic [2:0] ST_VERIFY = 3'd5;
  localparam logic [2:0] ST_DECIDE = 3'd6;
  localparam logic [2:0] ST_BIST   = 3'd7;

  localparam logic [31:0] IRQ_DONE     = 32'h01;
  localparam logic [31:0] IRQ_OVERFLOW = 32'h02;
  localparam logic [31:0] IRQ_LONG     = 32'h04;
  localparam logic [31:0] IRQ_PROTOCOL = 32'h08;
  localparam logic [31:0] IRQ_REFUSED  = 32'h10;
  localparam logic [31:0] IRQ_ALL      = 32'h1F;
  localparam logic [31:0] IRQ_HANDOVER = 32'h20;     // release 1.1

  localparam logic [31:0] STATUS_BUSY        = 32'h008;
  localparam logic [31:0] STATUS_TABLE_VALID = 32'h010;
  localparam logic [31:0] STATUS_LOCK        = 32'h020;
  localparam logic [31:0] STATUS_BIST_RUN    = 32'h040;
  localparam logic [31:0] STATUS_BIST_DONE   = 32'h080;
  localparam logic [31:0] STATUS_BIST_FAIL   = 32'h100;

  localparam real RESET_NS = 200.0;
  localparam real SKEW = 1.0;
  localparam int QUEUE_DEPTH = 48;
  localparam int LATENCY_BOUND = 1000;
  localparam int BIST_CYCLES = 5128;
  localparam int BIST_RELEASE_EDGES = 5 + BIST_CYCLES;  // started on edge 5 after a core reset release
  localparam int DUMP_STALL_EDGES = 526;                // from an epoch edge of even parity
  localparam int OVERFLOW_IDLE_EDGE = 79;               // after the epoch, samples one a cycle
  localparam int PULSE_EDGES = 16;                      // test-mode reset pulses after an epoch

  // CASE IMAGE LAYOUT
  localparam logic [31:0] CASE_TAG = 32'h4C43_5231;
  localparam int H_TABLE = 1;
  localparam int H_CHIPS = 2;
  localparam int H_CONFIG = 3;
  localparam int H_PERIODS = 4;
  localparam int H_PRE = 5;
  localparam int H_RUN_START = 6;
  localparam int H_RESULT = 7;
  localparam int H_PHASE = 8;
  localparam int H_HANDOVER = 9;
  localparam int H_RUN_SAMPLES = 10;
  localparam int H_RUN_PERIODS = 11;
  localparam int H_ALT_RATIO = 12;
  localparam int H_ALT_RESULT = 13;
  localparam int H_SPAN_CHIP = 14;
  localparam int H_SPAN_CHIPS = 15;
  localparam int H_CANDS = 16;
  localparam int H_VENERGY = 20;
  localparam int H_FLAGS = 24;
  localparam int H_STEP_COUNT = 25;
  localparam int H_GROUP_CHIPS = 26;    // four words, two groups a word, 0 for the table chips
  localparam int H_PERIOD_CHIPS = 32;
  localparam int H_ENERGY = 256;
  localparam int H_SAMPLES = 1024;
  localparam int H_CODE = 8192;
  localparam int H_STEPS = 16384;
  localparam int STEP_WORDS = 16;
  localparam int IMAGE_WORDS = H_STEPS + 256 * STEP_WORDS;

  // step record of a sweep image
  localparam int S_SEARCH_CHIPS = 0;
  localparam int S_VERIFY_CHIPS = 1;
  localparam int S_FIRST_SAMPLE = 2;
  localparam int S_RESULT = 3;
  localparam int S_PHASE = 4;
  localparam int S_FLAGS = 5;
  localparam int S_CANDS = 6;
  localparam int S_VENERGY = 10;

  localparam int FLAG_CONFIRMED = 1;
  localparam int FLAG_RESEARCH = 2;

  // RUN STATE
  string test_name = "none";
  real watchdog_ms = 20.0;
  int checks = 0;
  int errors = 0;
  string first_error = "";
  bit finished = 1'b0;
  bit monitor_on = 1'b0;
  bit monitor_clear = 1'b0;     // a start, abort or reset may clear the outputs
  int table_id_loaded = 0;
  int table_chips_loaded = 0;   // chips loaded in every group

  // VERDICT
  // Tasks are inlined at every call by the sign-off simulator, so the heavy steps (verdict,
  // APB transfer, whole run) each live in one process and the callers only post a request.
  bit finish_request = 1'b0;

  initial begin : verdict
    wait (finish_request);
    finished = 1'b1;
    $display("run %s: %0d checks, %0d errors, %0.1f us", test_name, checks, errors, $realtime / 1000.0);
    if (errors == 0 && checks > 0)
      $display("BENCH PASS");
    else if (errors == 0)
      $display("BENCH FAIL no check ran");
    else
      $display("BENCH FAIL %s", first_error);
    $finish;
  end

  task automatic finish_run();
    finish_request = 1'b1;
    wait (finished);
    #(1.0);
  endtask

  task automatic note_error(input string what);
    if (!finished) begin
      errors++;
      if (errors == 1)
        first_error = $sformatf("%s (at %0.3f ns)", what, $realtime);
      $display("ERROR %0.3f ns, run %s: %s", $realtime, test_name, what);
      if (errors >= 12)
        finish_request = 1'b1;
    end
  endtask

  task automatic fail_now(input string what);
    note_error(what);
    finish_run();
  endtask

  task automatic check(input bit ok, input string what);
    checks++;
    if (!ok)
      note_error(what);
  endtask

  task automatic check_value(input string what, input logic [31:0] got, input logic [31:0] expected);
    checks++;
    if (got !== expected)
      note_error($sformatf("%s: expected 0x%08h, got 0x%08h", what, expected, got));
  endtask

  task automatic check_range(input string what, input longint got, input longint low, input longint high);
    checks++;
    if (got < low || got > high)
      note_error($sformatf("%s: expected %0d to %0d, got %0d", what, low, high, got));
  endtask

  // CYCLE COUNT
  // Counted on the falling edge, so a value taken at a rising edge is stable.
  longint core_cycles = 0;

  task automatic core_wait(input int cycles);
    repeat (cycles) @(posedge core_clk);
    #(SKEW);
  endtask

  task automatic apb_wait(input int cycles);
    repeat (cycles) @(posedge apb_clk);
  endtask

  // APB MASTER
  int apb_timeout = 400;
  int apb_last_wait = 0;
  bit apb_last_done = 1'b0;
  logic apb_last_error = 1'b0;
  logic [31:0] apb_last_data = '0;
  longint apb_transfers = 0;
  realtime apb_done_time = 0.0;
  bit apb_owned = 1'b0;         // one transfer at a time among the bench's processes
  bit apb_request = 1'b0;
  bit apb_request_write = 1'b0;
  bit apb_request_check = 1'b0;
  bit apb_request_error = 1'b0;
  logic [15:0] apb_request_address = '0;
  logic [31:0] apb_request_data = '0;
  logic [3:0] apb_request_strobe = '0;

  bit apb_request_compare = 1'b0;
  logic [31:0] apb_request_expected = '0;
  logic [31:0] apb_request_mask = '0;
  string apb_request_what = "";

  task automatic apb_post(input bit write, input logic [15:0] address, input logic [31:0] data,
                          input logic [3:0] strobe, input bit checked, input bit error_expected);
    while (apb_owned)
      @(posedge apb_clk);
    apb_owned = 1'b1;
    apb_request_compare = 1'b0;
    apb_post_owned(write, address, data, strobe, checked, error_expected);
  endtask

  task automatic apb_post_owned(input bit write, input logic [15:0] address, input logic [31:0] data,
                                input logic [3:0] strobe, input bit checked, input bit error_expected);
    apb_request_write = write;
    apb_request_address = address;
    apb_request_data = data;
    apb_request_strobe = strobe;
    apb_request_check = checked;
    apb_request_error = error_expected;
    apb_request = 1'b1;
    wait (!apb_request);
    apb_owned = 1'b0;
  endtask

  task automatic apb_transfer(input bit write, input logic [15:0] address,
                              input logic [31:0] data, input logic [3:0] strobe);
    apb_post(write, address, data, strobe, 1'b0, 1'b0);
  endtask

  task automatic apb_write(input logic [15:0] address, input logic [31:0] data,
                           input bit error_expected = 1'b0, input logic [3:0] strobe = 4'hF);
    apb_post(1'b1, address, data, strobe, 1'b1, error_expected);
  endtask

  task automatic apb_read(input logic [15:0] address, output logic [31:0] data,
                          input bit error_expected = 1'b0);
    apb_post(1'b0, address, 32'h0, 4'h0, 1'b1, error_expected);
    data = apb_last_data;
  endtask

  // Inputs change SKEW after a rising edge and outputs are read on the falling edge, so
  // nothing races the clock. The master shares apb_rst_n with the slave, so a reset ends
  // its transfer at once.
  initial begin : apb_master
    int waited;
    string kind;
    forever begin
      wait (apb_request);
      waited = 0;
      kind = apb_request_write ? "write" : "read";
      apb_last_done = 1'b0;
      apb_last_error = 1'bx;
      apb_last_data = 'x;
      @(posedge apb_clk);
      #(SKEW);
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = apb_request_write;
      apb_paddr = apb_request_address;
      apb_pwdata = apb_request_write ? apb_request_data : $urandom;
      apb_pstrb = apb_request_write ? apb_request_strobe : 4'h0;
      apb_pprot = 3'($urandom);
      @(posedge apb_clk or negedge apb_rst_n);
      if (apb_rst_n) begin
        #(SKEW);
        apb_penable = 1'b1;
        forever begin
          @(negedge apb_clk or negedge apb_rst_n);
          if (!apb_rst_n)
            break;
          if (apb_pready === 1'b1) begin
            apb_last_data = apb_prdata;
            apb_last_error = apb_pslverr;
            @(posedge apb_clk or negedge apb_rst_n);
            if (!apb_rst_n)
              break;
            apb_last_done = 1'b1;
            apb_done_time = $realtime;
            #(SKEW);
            break;
          end
          waited++;
          if (waited > apb_timeout) begin
            note_error($sformatf("APB %s at 0x%04h: no apb_pready after %0d cycles", kind,
                                 apb_request_address, waited));
            break;
          end
        end
      end
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_last_wait = waited;
      apb_transfers++;

      if (apb_request_check) begin
        checks++;
        if (!apb_last_done)
          note_error($sformatf("APB %s at 0x%04h did not complete", kind, apb_request_address));
        else if (apb_last_error !== apb_request_error)
          note_error($sformatf("APB %s at 0x%04h: pslverr %b, expected %b", kind, apb_request_address,
                               apb_last_error, apb_request_error));
        else if (!apb_request_error && waited < 2)
          note_error($sformatf("APB %s at 0x%04h: apb_pready low for %0d cycles, at least 2 expected",
                               kind, apb_request_address, waited));
        if (!apb_request_write && apb_last_done && apb_last_error === 1'b1 && apb_last_data !== 32'h0)
          note_error($sformatf("failed read at 0x%04h returned 0x%08h, not 0", apb_request_address,
                               apb_last_data));
      end
      if (apb_request_compare) begin
        checks++;
        if ((apb_last_data & apb_request_mask) !== (apb_request_expected & apb_request_mask))
          note_error($sformatf("%s: expected 0x%08h, got 0x%08h (mask 0x%08h)", apb_request_what,
                               apb_request_expected & apb_request_mask, apb_last_data & apb_request_mask,
                               apb_request_mask));
      end
      apb_request = 1'b0;
    end
  end

  task automatic expect_register(input logic [15:0] address, input logic [31:0] expected,
                                 input logic [31:0] mask, input string what);
    while (apb_owned)
      @(posedge apb_clk);
    apb_owned = 1'b1;
    apb_request_compare = 1'b1;
    apb_request_expected = expected;
    apb_request_mask = mask;
    apb_request_what = what;
    apb_post_owned(1'b0, address, 32'h0, 4'h0, 1'b1, 1'b0);
  endtask

  function automatic logic [15:0] code_address(input int group, input int chip);
    return 16'(32'h8000 + 32'h1000 * group + 4 * chip);
  endfunction

  // STATUS POLLING
  task automatic read_state(output logic [2:0] state, output logic [31:0] status);
    apb_read(REG_STATUS, status);
    state = status[2:0];
  endtask

  task automatic wait_state(input logic [2:0] state, input int limit_us, input string what);
    logic [2:0] now;
    logic [31:0] status;
    realtime give_up;
    give_up = $realtime + limit_us * 1000.0;
    forever begin
      read_state(now, status);
      if (now === state)
        break;
      if ($realtime > give_up) begin
        note_error($sformatf("%s: STATE %0d not reached in %0d us, STATUS 0x%08h", what, state,
                             limit_us, status));
        break;
      end
    end
  endtask

  task automatic wait_irq_status(input logic [31:0] bits, input int limit_us, input string what);
    logic [31:0] value;
    realtime give_up;
    give_up = $realtime + limit_us * 1000.0;
    forever begin
      apb_read(REG_IRQ_STATUS, value);
      if ((value & bits) === bits)
        break;
      if ($realtime > give_up) begin
        note_error($sformatf("%s: IRQ_STATUS 0x%08h lacks 0x%02h after %0d us", what, value, bits,
                             limit_us));
        break;
      end
    end
  endtask

  // RESETS
  task automatic reset_both();
    monitor_clear = 1'b1;
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    #(RESET_NS + 3.1);
    core_rst_n = 1'b1;
    #1.7;
    apb_rst_n = 1'b1;
    core_wait(8);
    apb_wait(6);
    table_id_loaded = 0;
    monitor_clear = 1'b0;
    monitor_on = 1'b1;
  endtask

  // CASE IMAGES
  logic [31:0] image [0:IMAGE_WORDS-1];
  string case_name = "";
  int period_offset [0:64];

  task automatic load_case(input string name);
    for (int i = 0; i < IMAGE_WORDS; i++)
      image[i] = 32'h0;
    $readmemh({"tests/cases/", name, ".hex"}, image);
    if (image[0] !== CASE_TAG)
      fail_now({"case image tests/cases/", name, ".hex could not be read"});
    case_name = name;
    period_offset[0] = image[H_PRE];
    for (int n = 0; n < image[H_PERIODS]; n++)
      period_offset[n + 1] = period_offset[n] + 2 * image[H_PERIOD_CHIPS + n];
    $display("case %s: %0d periods, %0d samples, table %0d of %0d chips", name, image[H_PERIODS],
             period_offset[image[H_PERIODS]], image[H_TABLE], image[H_CHIPS]);
  endtask

  // PHASE ROTATION
  // Loading phase p of the table as phase p + shift moves every hypothesis by shift, because a
  // period's sum counts towards h = (p - n) mod 256. The verification energies do not change.
  // Only for a case whose four highest energies differ from each other and from the fifth, since
  // equal energies are ranked by hypothesis number.
  task automatic rotate_case(input int shift);
    int chips;
    logic [255:0] row;
    logic [31:0] moved [0:255];
    chips = image[H_CHIPS];
    for (int group = 0; group < 8; group++)
      if (group_chips(group) != chips)
        fail_now({"case ", case_name, " loads part of its table, so its phases cannot be moved"});
    for (int chip = 0; chip < chips; chip++) begin
      for (int group = 0; group < 8; group++)
        row[32 * group +: 32] = image[H_CODE + group * chips + chip];
      row = row << shift | row >> (256 - shift);
      for (int group = 0; group < 8; group++)
        image[H_CODE + group * chips + chip] = row[32 * group +: 32];
    end
    for (int h = 0; h < 256; h++)
      moved[(h + shift) % 256] = image[H_ENERGY + h];
    for (int h = 0; h < 256; h++)
      image[H_ENERGY + h] = moved[h];
    for (int i = 0; i < 4; i++)
      image[H_CANDS + i] = (image[H_CANDS + i] + shift) % 256;
    image[H_RESULT][7:0] = 8'(image[H_RESULT][7:0] + shift);
    if (image[H_RESULT][16]) begin
      image[H_RESULT][15:8] = 8'(image[H_RESULT][15:8] + shift);
      image[H_PHASE] = (image[H_PHASE] + shift) % 256;
    end
    image[H_TABLE] = image[H_TABLE] | 32'(shift) << 8;
    $display("case %s: table phases moved by %0d", case_name, shift);
  endtask

  function automatic logic [3:0] sample_value(input int index);
    return image[H_SAMPLES + index / 8][4 * (index % 8) +: 4];
  endfunction

  function automatic int dwell_search();
    return image[H_CONFIG][3:0] == 0 ? 1 : int'(image[H_CONFIG][3:0]);
  endfunction

  function automatic int dwell_verify();
    return image[H_CONFIG][7:4] == 0 ? 1 : int'(image[H_CONFIG][7:4]);
  endfunction

  // TABLE LOAD
  function automatic int group_chips(input int group);
    int count;
    count = int'(image[H_GROUP_CHIPS + group / 2][16 * (group % 2) +: 16]);
    return count == 0 ? int'(image[H_CHIPS]) : count;
  endfunction

  // A case image can ask for fewer chips in the groups that its verification periods never read.
  // The table then counts as loaded only up to the smallest group, so a later case of the same
  // table that needs more loads it again.
  task automatic load_table(input bit always_load = 1'b0);
    int chips;
    int every;
    chips = image[H_CHIPS];
    every = chips;
    for (int group = 0; group < 8; group++)
      if (group_chips(group) < every)
        every = group_chips(group);
    if (always_load || table_id_loaded != image[H_TABLE] || table_chips_loaded < chips) begin
      /* verilator unroll_disable */
      for (int group = 0; group < 8; group++)
        for (int chip = 0; chip < group_chips(group); chip++)
          apb_write(code_address(group, chip), image[H_CODE + group * chips + chip]);
      /* verilator unroll_disable */
      for (int group = 0; group < 8; group++) begin
        int chip;
        chip = (group * 13 + 1) % group_chips(group);
        expect_register(code_address(group, chip), image[H_CODE + group * chips + chip], '1,
                        $sformatf("CODE[%0d][%0d] read back", group, chip));
      end
      table_id_loaded = image[H_TABLE];
      table_chips_loaded = every;
    end
    apb_write(REG_TABLE, 32'h1);
  endtask

  // TRACKING DRIVER
  int pace_gap_min = 20;        // cycles from one sample to the next
  int pace_gap_max = 28;
  int pace_epoch_pause = 0;     // extra cycles after an epoch sample
  int pace_pause_period = -1;   // the one stream period whose epoch pauses, or -1 for every one
  int pace_burst = 0;           // verification samples sent back to back
  int pace_burst_gap = 0;
  bit pace_nominal = 1'b0;      // evenly spaced at 3.08 Mchips/s
  real pace_slot = 0.0;
  bit pace_junk = 1'b1;         // random strobes while trk_sample_valid is low
  int burst_count = 0;
  longint driver_cycle = 0;
  longint last_sample_cycle = 0;
  longint epoch_edge = -1;
  longint samples_sent = 0;

  function automatic real nominal_spacing();
    return 1.0e9 / (2.0 * 3.08e6) / core_period;
  endfunction

  // The driver runs SKEW after a rising edge of core_clk.
  task automatic driver_step();
    trk_sample_valid = 1'b0;
    if (pace_junk) begin
      trk_sample = 4'($urandom);
      trk_chip_strobe = ($urandom % 3) == 0;
      trk_epoch_strobe = ($urandom % 5) == 0;
    end else begin
      trk_chip_strobe = 1'b0;
      trk_epoch_strobe = 1'b0;
    end
    @(posedge core_clk);
    #(SKEW);
    driver_cycle++;
  endtask

  task automatic driver_sync();
    trk_sample_valid = 1'b0;
    trk_chip_strobe = 1'b0;
    trk_epoch_strobe = 1'b0;
    @(posedge core_clk);
    #(SKEW);
    driver_cycle++;
  endtask

  task automatic drive_sample(input logic [3:0] value, input bit chip, input bit epoch);
    trk_sample = value;
    trk_sample_valid = 1'b1;
    trk_chip_strobe = chip;
    trk_epoch_strobe = epoch;
    @(posedge core_clk);
    if (chip && epoch)
      epoch_edge = core_cycles;
    #(SKEW);
    driver_cycle++;
    last_sample_cycle = driver_cycle;
    samples_sent++;
    trk_sample_valid = 1'b0;
    trk_chip_strobe = 1'b0;
    trk_epoch_strobe = 1'b0;
  endtask

  // Waits out the gap to the next sample; the caller is right after a rising edge.
  task automatic pace_wait(input bit verifying);
    longint target;
    if (pace_nominal) begin
      pace_slot += nominal_spacing();
      target = longint'(pace_slot + 0.5);
    end else if (verifying && pace_burst > 0) begin
      burst_count++;
      target = last_sample_cycle + ((burst_count % pace_burst) == 0 ? pace_burst_gap : 1);
    end else begin
      target = last_sample_cycle + $urandom_range(pace_gap_max, pace_gap_min);
    end
    while (driver_cycle < target - 1)
      driver_step();
  endtask

  task automatic pace_restart();
    pace_slot = real'(driver_cycle);
    last_sample_cycle = driver_cycle;
  endtask

  // Gaps of 18 to 20 cycles average 19, just slower than the 18.67 of 3.08 Mchips/s.
  task automatic pace_near_nominal();
    pace_gap_min = 18;
    pace_gap_max = 20;
  endtask

  task automatic send_sample(input int index, input bit chip, input bit epoch, input bit verifying,
                             input bit pause = 1'b1);
    pace_wait(verifying);
    drive_sample(sample_value(index), chip, epoch);
    if (epoch && pause && pace_epoch_pause > 0) begin
      repeat (pace_epoch_pause)
        driver_step();
      pace_restart();
    end
  endtask

  task automatic send_pre();
    for (int k = 0; k < image[H_PRE]; k++)
      send_sample(k, k % 2 == 0, 1'b0, 1'b0);
  endtask

  // Sends samples first to last - 1 of stream period n.
  task automatic send_part(input int n, input int first, input int last);
    int verify_first;
    bit verifying;
    verify_first = image[H_RUN_START] + dwell_search();
    verifying = n >= verify_first && n < verify_first + dwell_verify();
    for (int k = first; k < last; k++)
      send_sample(period_offset[n] + k, k % 2 == 0, k == 0, verifying,
                  pace_pause_period < 0 || n == pace_pause_period);
  endtask

  task automatic send_periods(input int first, input int last);
    for (int n = first; n <= last; n++)
      send_part(n, 0, 2 * image[H_PERIOD_CHIPS + n]);
  endtask

  // BACKGROUND STREAM
  // The bench uses no fork, because the sign-off build splits long processes and loses a
  // fork's join there. A stream that runs beside other work is posted to this process.
  localparam int STREAM_PERIODS = 0;
  localparam int STREAM_PART = 1;
  localparam int STREAM_TO_DECISION = 2;
  bit stream_busy = 1'b0;
  int stream_kind = 0;
  int stream_period = 0;
  int stream_first = 0;
  int stream_last = 0;

  task automatic stream_post(input int kind, input int period, input int first, input int last);
    wait (!stream_busy);
    stream_kind = kind;
    stream_period = period;
    stream_first = first;
    stream_last = last;
    stream_busy = 1'b1;
  endtask

  task automatic stream_wait();
    wait (!stream_busy);
  endtask

  initial begin : stream_driver
    forever begin
      wait (stream_busy);
      case (stream_kind)
        STREAM_PERIODS:     send_periods(stream_first, stream_last);
        STREAM_PART:        send_part(stream_period, stream_first, stream_last);
        STREAM_TO_DECISION: stream_to_decision();
        default:            note_error("unknown stream request");
      endcase
      stream_busy = 1'b0;
    end
  end

  // RESET AGENT
  // Asserts the chosen resets (or raises bist_start) DELAY after apb_penable rises, or STEP
  // falling edges of core_clk after the next rising edge of apb_clk, beside a transfer that
  // the caller makes.
  bit agent_armed = 1'b0;
  bit agent_bist = 1'b0;        // raise bist_start instead of a reset
  bit agent_after_enable = 1'b0;
  bit agent_core = 1'b0;
  bit agent_apb = 1'b0;
  real agent_delay = 0.0;
  int agent_step = 0;
  realtime reset_time = 0.0;
  realtime agent_edge_time = 0.0;

  task automatic agent_arm(input bit after_enable, input bit core, input bit apb, input real delay_ns,
                           input int step);
    agent_after_enable = after_enable;
    agent_core = core;
    agent_apb = apb;
    agent_delay = delay_ns;
    agent_step = step;
    agent_armed = 1'b1;
  endtask

  initial begin : reset_agent
    forever begin
      wait (agent_armed);
      if (agent_after_enable) begin
        wait (apb_penable === 1'b1);
        #(agent_delay);
        check(apb_pready !== 1'b1, "the access ended before the reset could meet it");
      end else begin
        @(posedge apb_clk);
        agent_edge_time = $realtime;
        @(negedge core_clk);
        repeat (agent_step)
          @(negedge core_clk);
        #(agent_delay);
      end
      reset_time = $realtime;
      if (agent_core)
        core_rst_n = 1'b0;
      if (agent_apb)
        apb_rst_n = 1'b0;
      if (agent_bist) begin
        bist_start = 1'b1;
        #(100.0);
        bist_start = 1'b0;
      end
      agent_armed = 1'b0;
    end
  end

  // HANDOVER MONITOR
  // An epoch sampled on the edge that raises trk_phase_valid is the handover epoch. valid_rise
  // counts the falling edge after that edge, so such an epoch has epoch_edge = valid_rise - 1.
  bit handover_expected = 1'b0;
  logic [7:0] handover_phase = '0;
  string handover_context = "";     // what the bench is doing, for the message of an unexpected rise
  int handover_rises = 0;
  int handover_falls = 0;
  longint valid_rise = -1;
  bit late_reported = 1'b0;
  logic seen_valid = 1'b0;
  logic seen_lock = 1'b0;
  logic [7:0] seen_phase = '0;

  always @(negedge core_clk) begin
    longint after;
    core_cycles = core_cycles + 1;
    after = core_cycles - epoch_edge - 1;
    if (monitor_on && !finished) begin
      if (core_rst_n === 1'b0) begin
        if ({trk_phase, trk_phase_valid, trk_lock} !== 10'h0)
          note_error($sformatf("tracking outputs %b %b %02h while core_rst_n is asserted",
                               trk_phase_valid, trk_lock, trk_phase));
      end else begin
        if ($isunknown({trk_phase, trk_phase_valid, trk_lock}))
          note_error("tracking outputs unknown");
        if (trk_phase_valid === 1'b1 && trk_lock === 1'b1)
          note_error("trk_phase_valid and trk_lock high together");
        if (!seen_valid && trk_phase_valid === 1'b1) begin
          handover_rises++;
          valid_rise = core_cycles;
          late_reported = 1'b0;
          checks++;
          if (!handover_expected)
            note_error($sformatf("trk_phase_valid rose with phase %0d, but no confirmed decision is due%s",
                                 trk_phase, handover_context));
          else if (trk_phase !== handover_phase)
            note_error($sformatf("trk_phase %0d at trk_phase_valid, expected %0d", trk_phase,
                                 handover_phase));
        end
        if (seen_valid && trk_phase_valid === 1'b1 && trk_phase !== seen_phase)
          note_error("trk_phase changed while trk_phase_valid was high");
        if (seen_valid && trk_phase_valid === 1'b0 && !monitor_clear) begin
          handover_falls++;
          checks++;
          if (epoch_edge < valid_rise - 1)
            note_error("trk_phase_valid fell before an epoch strobe");
          else if (after > 4)
            note_error($sformatf("trk_phase_valid fell %0d cycles after the epoch edge", after));
          else if (trk_lock !== 1'b1)
            note_error("trk_lock did not rise on the edge where trk_phase_valid fell");
        end
        if (trk_phase_valid === 1'b1 && valid_rise >= 0 && epoch_edge >= valid_rise - 1 && after >= 4
            && !late_reported) begin
          late_reported = 1'b1;
          note_error("trk_phase_valid still high 4 cycles after the epoch edge");
        end
        if (!seen_lock && trk_lock === 1'b1 && !seen_valid)
          note_error("trk_lock rose without trk_phase_valid");
        if (seen_lock && trk_lock === 1'b0 && !monitor_clear)
          note_error("trk_lock fell with no start or reset");
        if (seen_lock && trk_lock === 1'b1 && trk_phase !== seen_phase)
          note_error("trk_phase changed while trk_lock was high");
      end
    end
    seen_valid = trk_phase_valid === 1'b1;
    seen_lock = trk_lock === 1'b1;
    seen_phase = trk_phase;
  end

  // irq is an apb_clk register: it must never be unknown once apb_rst_n has acted.
  always @(posedge apb_clk) begin
    if (monitor_on && !finished) begin
      if (apb_rst_n === 1'b0 && irq !== 1'b0)
        note_error("irq high while apb_rst_n is asserted");
      if (apb_rst_n === 1'b0 && apb_pready !== 1'b0)
        note_error("apb_pready high while apb_rst_n is asserted");
      if ($isunknown({irq, apb_pready}))
        note_error("irq or apb_pready unknown");
    end
  end

  // RUN STEPS
  task automatic begin_run(input bit research = 1'b0);
    logic [31:0] value;
    apb_write(REG_IRQ_STATUS, IRQ_ALL | IRQ_HANDOVER);
    apb_write(REG_IRQ_ENABLE, IRQ_ALL);
    apb_write(REG_CONFIG, image[H_CONFIG]);
    monitor_clear = 1'b1;
    apb_write(REG_CTRL, research ? CTRL_START | CTRL_RESEARCH : CTRL_START);
    wait_state(ST_WAIT, 50, "start");
    monitor_clear = 1'b0;
    handover_expected = 1'b0;
    check_value("tracking outputs after a start", {trk_phase, trk_phase_valid, trk_lock}, 32'h0);
    expect_register(REG_RESULT, 32'h0, '1, "RESULT cleared by the start");
    expect_register(REG_SAMPLES, 32'h0, '1, "SAMPLES cleared by the start");
    expect_register(REG_PERIOD, 32'h0, 32'hFF, "PERIOD cleared by the start");
    expect_register(REG_QUEUE, 32'h0, 32'h3F3F, "QUEUE cleared by the start");
    expect_register(REG_IRQ_STATUS, 32'h0, IRQ_ALL | IRQ_HANDOVER, "IRQ_STATUS after the start");
    /* verilator unroll_disable */
    for (int i = 0; i < 4; i++) begin
      expect_register(REG_CAND + 4 * i, 32'h0, 32'hFF, $sformatf("CAND%0d cleared by the start", i));
      expect_register(REG_VENERGY + 4 * i, 32'h0, '1, $sformatf("VENERGY%0d cleared by the start", i));
    end
  endtask

  task automatic wait_handover(input int limit_cycles);
    int waited;
    waited = 0;
    while (trk_phase_valid !== 1'b1 && waited < limit_cycles) begin
      driver_sync();
      waited++;
    end
    check(trk_phase_valid === 1'b1,
          $sformatf("no trk_phase_valid within %0d cycles of the decision period's last sample",
                    limit_cycles));
  endtask

  // Every hypothesis, or the candidates and every 37th when time is short.
  task automatic check_energies(input bit all = 1'b1);
    logic [31:0] value;
    int wrong;
    wrong = 0;
    for (int h = 0; h < 256; h++) begin
      if (!all && h % 37 != 0 && h != image[H_CANDS] && h != image[H_CANDS + 1]
          && h != image[H_CANDS + 2] && h != image[H_CANDS + 3])
        continue;
      apb_read(REG_ENERGY + 16'(4 * h), value);
      checks++;
      if (value !== image[H_ENERGY + h]) begin
        wrong++;
        if (wrong <= 4)
          note_error($sformatf("ENERGY[%0d] (case %s): expected %0d, got %0d", h, case_name,
                               image[H_ENERGY + h], value));
      end
    end
    if (wrong > 4)
      $display("ENERGY: %0d of 256 wrong in case %s", wrong, case_name);
  endtask

  // Checks every result of a finished run against the case image.
  task automatic check_results(input logic [31:0] result, input bit confirmed, input bit energies = 1'b1);
    logic [31:0] value;
    longint low;
    longint high;
    expect_register(REG_IRQ_STATUS, IRQ_DONE | (confirmed ? IRQ_HANDOVER : 32'h0), IRQ_ALL | IRQ_HANDOVER,
                    {"IRQ_STATUS after ", case_name});
    apb_wait(4);
    check_value("irq with DONE set and enabled", irq, 1'b1);
    expect_register(REG_RESULT, result, 32'h3FFFF, {"RESULT of ", case_name});
    /* verilator unroll_disable */
    for (int i = 0; i < 4; i++) begin
      expect_register(REG_CAND + 4 * i, image[H_CANDS + i], 32'hFF, $sformatf("CAND%0d of %s", i, case_name));
      expect_register(REG_VENERGY + 4 * i, image[H_VENERGY + i], '1,
                      $sformatf("VENERGY%0d of %s", i, case_name));
    end
    expect_register(REG_STATUS, STATUS_TABLE_VALID | (confirmed ? STATUS_LOCK : 0), 32'h7F,
                    {"STATUS after ", case_name});
    apb_read(REG_SAMPLES, value);
    low = image[H_RUN_SAMPLES];
    high = low + 2 * image[H_PERIOD_CHIPS + image[H_HANDOVER] - 1];
    check_range({"SAMPLES after ", case_name}, value, low, high);
    apb_read(REG_QUEUE, value);
    check_value("QUEUE occupancy after the run", value & 32'h3F, 32'h0);
    check_range("QUEUE peak", value[13:8], 1, QUEUE_DEPTH - 1);
    check_energies(energies);
    apb_write(REG_IRQ_STATUS, IRQ_DONE);
    expect_register(REG_IRQ_STATUS, confirmed ? IRQ_HANDOVER : 32'h0, IRQ_ALL | IRQ_HANDOVER,
                    "IRQ_STATUS after DONE is cleared");
    apb_wait(4);
    check_value("irq after DONE is cleared", irq, 1'b0);
  endtask

  // One whole run of the loaded case: start, stream, handover and every result.
  int disturbance = 0;          // a background action during the stream, by number
  int disturb_after = 0;        // samples sent before it starts
  logic [31:0] run_result = '0;
  bit run_confirmed = 1'b0;

  task automatic prepare_run(input logic [31:0] config_word = 32'h0);
    run_confirmed = (image[H_FLAGS] & FLAG_CONFIRMED) != 0;
    run_result = image[H_RESULT];
    if (config_word != 0) begin
      image[H_CONFIG] = config_word;
      run_confirmed = image[H_ALT_RESULT][16];
      run_result = image[H_ALT_RESULT];
    end
    load_table();
    begin_run((image[H_FLAGS] & FLAG_RESEARCH) != 0);
    driver_sync();
    pace_restart();
  endtask

  task automatic stream_to_decision();
    int run_start;
    run_start = image[H_RUN_START];
    send_pre();
    if ((image[H_FLAGS] & FLAG_RESEARCH) != 0) begin
      send_periods(0, run_start - 1);
      wait_state(ST_WAIT, 100, "search again after no confirmation");
      expect_register(REG_IRQ_STATUS, 32'h0, IRQ_ALL | IRQ_HANDOVER, "IRQ_STATUS while searching again");
      expect_register(REG_RESULT, 32'h0, '1, "RESULT while searching again");
      expect_register(REG_PERIOD, 32'h0, 32'hFF, "PERIOD while searching again");
    end
    handover_expected = run_confirmed;
    handover_phase = 8'(image[H_PHASE]);
    send_periods(run_start, image[H_HANDOVER] - 1);
  endtask

  task automatic conclude_run(input bit energies = 1'b1);
    if (run_confirmed) begin
      wait_handover(20000);
      check_value("trk_phase before the handover epoch", trk_phase, image[H_PHASE]);
      check_value("trk_lock before the handover epoch", trk_lock, 1'b0);
      expect_register(REG_PERIOD, image[H_RUN_PERIODS], 32'hFF, "PERIOD at the decision");
      expect_register(REG_RESULT, run_result, 32'h3FFFF, "RESULT at the decision");
    end else begin
      wait_irq_status(IRQ_DONE, 200, {"decision of ", case_name});
    end
    wait_state(ST_IDLE, 100, {"end of ", case_name});
    driver_sync();
    pace_restart();
    send_periods(image[H_HANDOVER], image[H_PERIODS] - 1);
    core_wait(8);
    if (run_confirmed) begin
      check(handover_rises > 0 && handover_falls > 0, "the handover did not complete");
      check_value("trk_lock after the handover", trk_lock, 1'b1);
      check_value("trk_phase after the handover", trk_phase, image[H_PHASE]);
    end else begin
      check_value("tracking outputs with no confirmation", {trk_phase, trk_phase_valid, trk_lock}, 0);
    end
    check_results(run_result, run_confirmed, energies);
    handover_rises = 0;
    handover_falls = 0;
  endtask

  bit run_request = 1'b0;
  bit run_energies = 1'b1;
  logic [31:0] run_config = '0;

  task automatic run_loaded(input bit energies = 1'b1, input logic [31:0] config_word = 32'h0);
    run_energies = energies;
    run_config = config_word;
    run_request = 1'b1;
    wait (!run_request);
  endtask

  initial begin : run_server
    forever begin
      wait (run_request);
      run_body(run_energies, run_config);
      run_request = 1'b0;
    end
  end

  task automatic run_body(input bit energies, input logic [31:0] config_word);
    prepare_run(config_word);
    if (disturbance == 0) begin
      stream_to_decision();
    end else begin
      stream_post(STREAM_TO_DECISION, 0, 0, 0);
      while (samples_sent < disturb_after)
        @(posedge core_clk);
      disturb(disturbance);
      stream_wait();
    end
    conclude_run(energies);
  endtask

  task automatic run_case(input string name, input bit energies = 1'b1);
    load_case(name);
    run_loaded(energies);
  endtask
