`timescale 1ns / 1ps

module crenel_lcr_tb;

  // CLOCKS AND RESETS
  real core_period = 8.695;
  real apb_period = 25.0;
  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic apb_rst_n = 1'b1;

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

  `include "tb_common.svh"
  `include "tb_tests.svh"
  `include "tb_handover.svh"
  `include "tb_decision_edges.svh"
  `include "tb_crossing.svh"

  // The APB clock starts at an odd offset so that its edges never line up with core_clk.
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #7.3;
    forever #(apb_period / 2.0) apb_clk = ~apb_clk;
  end

  // WATCHDOG
  initial begin
    #(watchdog_ms * 1.0e6);
    fail_now($sformatf("watchdog: no verdict after %0.1f ms", watchdog_ms));
  end

  // RUN DISPATCH
  // Each run has a process of its own, which keeps the generated code of each one small.
  int run_index = -1;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "none";
    $display("run %s, core_clk %0.3f ns, apb_clk %0.1f ns", test_name, core_period, apb_period);
    case (test_name)
      "search":       run_index = 0;
      "dwell":        run_index = 1;
      "same_tile":    run_index = 2;
      "reset_core":   run_index = 3;
      "reset_apb":    run_index = 4;
      "reset_both":   run_index = 5;
      "errors":       run_index = 6;
      "apb":          run_index = 7;
      "bist":         run_index = 8;
      "decision":     run_index = 9;
      "stale_table":  run_index = 10;
      "workload":     run_index = 11;
      default:
        fail_now({"unknown run ", test_name});
    endcase
  end

  initial begin wait (run_index == 0); test_search();       finish_run(); end
  initial begin wait (run_index == 1); test_dwell();        finish_run(); end
  initial begin wait (run_index == 2); test_same_tile();    finish_run(); end
  initial begin wait (run_index == 3); test_reset_core();   finish_run(); end
  initial begin wait (run_index == 4); test_reset_apb();    finish_run(); end
  initial begin wait (run_index == 5); test_reset_both();   finish_run(); end
  initial begin wait (run_index == 6); test_errors();       finish_run(); end
  initial begin wait (run_index == 7); test_apb();          finish_run(); end
  initial begin wait (run_index == 8); test_bist();         finish_run(); end
  initial begin wait (run_index == 9); test_decision();     finish_run(); end
  initial begin wait (run_index == 10); test_stale_table();  finish_run(); end
  initial begin wait (run_index == 11); test_workload();     finish_run(); end

endmodule
