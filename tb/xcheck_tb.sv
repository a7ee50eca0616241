`timescale 1ns / 1ps

module xcheck_tb;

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

  // CONTROL OUTPUTS
  wire [35:0] control = {trk_phase_valid, trk_lock, apb_pready, apb_pslverr, irq, bist_done, bist_fail, scan_out};
  bit checking = 1'b0;
  int samples = 0;
  int unknown = 0;

  task automatic look(input string clock);
    samples++;
    if ($isunknown(control)) begin
      unknown++;
      if (unknown <= 5)
        $error("unknown control output on %s at %0.1f ns: valid %b lock %b pready %b pslverr %b irq %b bist %b%b scan_out %b",
               clock, $realtime, trk_phase_valid, trk_lock, apb_pready, apb_pslverr, irq, bist_done,
               bist_fail, scan_out);
    end
  endtask

  always @(negedge core_clk)
    if (checking)
      look("core_clk");

  always @(negedge apb_clk)
    if (checking)
      look("apb_clk");

  // APB ACCESS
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
    if (apb_pready !== 1'b1)
      $error("APB access at 0x%04h did not end", address);
    @(posedge apb_clk);
    #1.0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // SEQUENCE
  initial begin
    #20.0;
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    #30.0;
    checking = 1'b1;
    #180.0;
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    repeat (300) @(posedge core_clk);
    access(1'b1, 16'h0010, 32'h1F);
    access(1'b0, 16'h0008, 32'h0);
    access(1'b0, 16'h1000, 32'h0);
    repeat (300) @(posedge core_clk);
    if (unknown == 0 && samples > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d of %0d looks found a control output unknown", unknown, samples);
    $finish;
  end

endmodule
