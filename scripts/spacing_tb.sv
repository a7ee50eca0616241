`timescale 1ns / 1ps

module spacing_tb;

  // CLOCKS AND RESETS
  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic apb_rst_n = 1'b1;

  initial forever #4.3475 core_clk = ~core_clk;

  initial begin
    #7.3;
    forever #12.5 apb_clk = ~apb_clk;
  end

  // PORTS
  logic [3:0] trk_sample = '0;
  logic trk_sample_valid = 1'b0;
  logic trk_chip_strobe = 1'b0;
  logic trk_epoch_strobe = 1'b0;
  wire [7:0] trk_phase;
  wire trk_phase_valid;
  wire trk_lock;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [15:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0] apb_pstrb = '0;
  logic [2:0] apb_pprot = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire irq;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [28:0] scan_in = '0;
  wire [28:0] scan_out;
  logic bist_start = 1'b0;
  wire bist_done;
  wire bist_fail;

  crenel_lcr dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .apb_clk          (apb_clk),
    .apb_rst_n        (apb_rst_n),
    .trk_sample       (trk_sample),
    .trk_sample_valid (trk_sample_valid),
    .trk_chip_strobe  (trk_chip_strobe),
    .trk_epoch_strobe (trk_epoch_strobe),
    .trk_phase        (trk_phase),
    .trk_phase_valid  (trk_phase_valid),
    .trk_lock         (trk_lock),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_pstrb        (apb_pstrb),
    .apb_pprot        (apb_pprot),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .irq              (irq),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .bist_start       (bist_start),
    .bist_done        (bist_done),
    .bist_fail        (bist_fail)
  );

  // SETTINGS
  localparam int CHIPS = 128;                // chips a period, and chips loaded in the table
  localparam int DWELL_SEARCH = 15;
  localparam int DWELL_VERIFY = 1;
  localparam int RUNS = 4;
  localparam int BURST_PERCENT [RUNS] = '{10, 15, 20, 25};
  localparam int EPOCH_PAUSE = 300;

  localparam logic [15:0] REG_CTRL = 16'h0000;
  localparam logic [15:0] REG_CONFIG = 16'h0004;
  localparam logic [15:0] REG_STATUS = 16'h0008;
  localparam logic [15:0] REG_IRQ_STATUS = 16'h000C;
  localparam logic [15:0] REG_TABLE = 16'h0014;
  localparam logic [15:0] REG_SAMPLES = 16'h0018;
  localparam logic [15:0] REG_QUEUE = 16'h001C;
  localparam logic [15:0] REG_RESULT = 16'h0020;

  localparam logic [31:0] IRQ_DONE = 32'h01;
  localparam logic [31:0] IRQ_ERRORS = 32'h1E;   // overflow, long period, protocol, start refused

  int failures = 0;

  task automatic fail(input string what);
    failures++;
    $display("BENCH FAIL %s at %0.1f ns", what, $realtime);
  endtask

  // APB ACCESS
  logic [31:0] read_data;
  logic read_error;

  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data);
    int waited;
    @(posedge apb_clk);
    #1.0;
    apb_psel = 1'b1;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    apb_pstrb = write ? 4'hF : 4'h0;
    @(posedge apb_clk);
    #1.0;
    apb_penable = 1'b1;
    waited = 0;
    do begin
      @(negedge apb_clk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < 200);
    read_data = apb_prdata;
    read_error = apb_pslverr;
    if (apb_pready !== 1'b1)
      fail($sformatf("APB access at 0x%04h did not end", address));
    else if (read_error !== 1'b0)
      fail($sformatf("APB access at 0x%04h ended with an error", address));
    @(posedge apb_clk);
    #1.0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic wait_state(input logic [2:0] state);
    int polls;
    polls = 0;
    do begin
      access(1'b0, REG_STATUS, 32'h0);
      polls++;
    end while (read_data[2:0] !== state && polls < 2000);
    if (read_data[2:0] !== state)
      fail($sformatf("STATE %0d not reached, STATUS 0x%08h", state, read_data));
  endtask

  // TRACKING DRIVER
  // Inputs change 1 ns after the rising edge.
  int burst_left = 0;
  int burst_percent = 0;

  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(posedge core_clk);
      #1.0;
    end
  endtask

  task automatic send(input bit chip, input bit epoch);
    trk_sample = 4'($urandom);
    trk_sample_valid = 1'b1;
    trk_chip_strobe = chip;
    trk_epoch_strobe = epoch;
    @(posedge core_clk);
    #1.0;
    trk_sample_valid = 1'b0;
    trk_chip_strobe = 1'b0;
    trk_epoch_strobe = 1'b0;
  endtask

  // Mostly single samples 4 to 40 cycles apart, and now and then a burst of one to three more at
  // 1 to 3 cycles apart.
  function automatic int next_gap();
    if (burst_left > 0) begin
      burst_left--;
      return $urandom_range(3, 1);
    end
    if ($urandom_range(99, 0) < burst_percent)
      burst_left = $urandom_range(3, 1);
    return $urandom_range(40, 4);
  endfunction

  // The driver holds off for EPOCH_PAUSE cycles after each epoch sample. The dump stalls the bank
  // for about 560 cycles, and bursts in that time would overflow the queue.
  task automatic send_periods(input int periods);
    for (int n = 0; n < periods; n++)
      for (int k = 0; k < 2 * CHIPS; k++) begin
        idle(next_gap() - 1);
        send(k % 2 == 0, k == 0);
        if (k == 0)
          idle(EPOCH_PAUSE);
      end
    idle(next_gap() - 1);
    send(1'b1, 1'b1);
    idle(1);
    send(1'b0, 1'b0);
  endtask

  // SEQUENCE
  initial begin
    logic [31:0] processed;
    int peak;

    #20.0;
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    #250.0;
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    idle(20);

    for (int group = 0; group < 8; group++)
      for (int chip = 0; chip < CHIPS; chip++)
        access(1'b1, 16'(32'h8000 + 32'h1000 * group + 4 * chip), $urandom);
    access(1'b1, REG_TABLE, 32'h1);
    $display("table: %0d chips in 8 groups", CHIPS);

    for (int run = 0; run < RUNS; run++) begin
      burst_percent = BURST_PERCENT[run];
      access(1'b1, REG_IRQ_STATUS, 32'h3F);
      access(1'b1, REG_CONFIG, 32'h3000 | (DWELL_VERIFY << 4) | DWELL_SEARCH);
      access(1'b1, REG_CTRL, 32'h1);
      wait_state(3'd2);
      send_periods(DWELL_SEARCH + DWELL_VERIFY);

      wait_state(3'd0);
      access(1'b0, REG_IRQ_STATUS, 32'h0);
      if ((read_data & IRQ_DONE) == 0 || (read_data & IRQ_ERRORS) != 0)
        fail($sformatf("run %0d ended with IRQ_STATUS 0x%08h", run, read_data));
      access(1'b0, REG_SAMPLES, 32'h0);
      processed = read_data;
      access(1'b0, REG_QUEUE, 32'h0);
      peak = read_data[13:8];
      access(1'b0, REG_RESULT, 32'h0);
      $display("run %0d: bursts %0d%%, %0d samples processed, queue peak %0d, RESULT 0x%08h", run,
               burst_percent, processed, peak, read_data);
      if (processed != (DWELL_SEARCH + DWELL_VERIFY) * 2 * CHIPS)
        fail($sformatf("run %0d processed %0d samples", run, processed));
    end

    if (failures == 0)
      $display("BENCH PASS");
    $finish;
  end

  // WATCHDOG
  initial begin
    #5.0e6;
    fail("watchdog: no end after 5 ms");
    $finish;
  end

endmodule
