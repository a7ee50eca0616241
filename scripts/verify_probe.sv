// Prints the tile, lane and entry of every verification load, for the bench notes' survivor reasons.
module verify_probe;

  always @(posedge crenel_lcr_tb.core_clk) begin
    if (crenel_lcr_tb.dut.u_search.vf_load) begin
      $display("VLOAD tile %0d lane %0d entry %0d", $clog2(crenel_lcr_tb.dut.u_search.vf_load_active),
               crenel_lcr_tb.dut.u_search.vf_load_lane, crenel_lcr_tb.dut.u_search.vf_load_entry);
    end
  end

endmodule
