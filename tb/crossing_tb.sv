`timescale 1ns / 1ps

module crossing_tb;

  crenel_lcr_tb bench ();

  initial bench.crossing_probe_on = 1'b1;

  // DELAYED CAPTURES
  // Two core_clk registers take the request through 0.5 ns and 3 ns of path, as two registers of
  // the core domain at different distances would. They must agree at every edge.
  logic near_path;
  logic far_path;
  logic near_taken;
  logic far_taken;

  always @(bench.dut.core_req) begin
    near_path <= #0.5 bench.dut.core_req;
    far_path <= #3.0 bench.dut.core_req;
  end

  always @(posedge bench.core_clk) begin
    near_taken <= near_path;
    far_taken <= far_path;
  end

  // OFFSETS MET
  // For each APB reset of the sweep in a cycle with the request high, its offset before the edge
  // that ends that cycle, in steps of the sweep.
  realtime cycle_start = 0.0;
  realtime reset_seen = 0.0;
  bit request_high = 1'b0;
  bit met [1:bench.CROSSING_STEPS];
  int resets = 0;
  int resets_met = 0;

  always @(posedge bench.core_clk) begin
    cycle_start = $realtime;
    #0.05;
    request_high = bench.dut.core_req === 1'b1;
  end

  always @(negedge bench.apb_rst_n) begin
    real offset;
    int step;
    reset_seen = $realtime;
    if (bench.crossing_sweep) begin
      resets++;
      bench.checks++;
      if (request_high) begin
        offset = cycle_start + bench.core_period_seen - $realtime;
        step = int'(offset / bench.CROSSING_STEP_NS);
        if (step >= 1 && step <= bench.CROSSING_STEPS)
          met[step] = 1'b1;
        resets_met++;
      end
    end
  end

  always @(negedge bench.crossing_sweep) begin
    int count;
    count = 0;
    foreach (met[step])
      count += met[step];
    $display("crossing probe: %0d APB resets, %0d in a cycle with the request high, %0d of %0d offsets met", resets,
             resets_met, count, bench.CROSSING_STEPS);
    bench.check(count == bench.CROSSING_STEPS,
                $sformatf("the APB resets met a cycle with the request high at %0d of %0d offsets", count,
                          bench.CROSSING_STEPS));
  end

  // CHECKS
  always @(negedge bench.core_clk) begin
    if (bench.monitor_on && !$isunknown({near_taken, far_taken})) begin
      if (near_taken !== far_taken)
        bench.note_error($sformatf("an APB reset %0.1f ns before a core_clk edge split the request: %s",
                                   bench.last_core_rise - reset_seen,
                                   $sformatf("%b through 0.5 ns, %b through 3 ns", near_taken, far_taken)));
      if (bench.crossing_idle && (near_taken || far_taken))
        bench.note_error("a request was taken after an APB reset while idle");
    end
  end

endmodule
