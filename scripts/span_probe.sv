// Prints the times at which the workload run's span starts and ends, for the power window.
module span_probe;

  int lead;
  int span;
  bit started;
  bit ended;

  always @(posedge crenel_lcr_tb.core_clk) begin
    lead = 2 * int'(crenel_lcr_tb.image[crenel_lcr_tb.H_SPAN_CHIP]);
    span = 2 * int'(crenel_lcr_tb.image[crenel_lcr_tb.H_SPAN_CHIPS]);
    if (span > 0 && !started && crenel_lcr_tb.dut.u_bcast.samples == 32'(lead + 1)) begin
      started = 1'b1;
      $display("SPAN first_sample_ns %0d", $time);
    end
    if (span > 0 && started && !ended && crenel_lcr_tb.dut.u_bcast.samples == 32'(lead + span)) begin
      ended = 1'b1;
      $display("SPAN last_sample_ns %0d", $time);
    end
  end

endmodule
