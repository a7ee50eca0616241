// Prints every tile, lane and entry place that verification reached: loaded, sampled and dumped.
module verify_probe;

  // A lane's entry is marked once it takes a verification sample and printed when the lane's word
  // of a verification dump leaves the dump unit. The word's own entry field is not used, because
  // only search words need it.
`define VERIFY_PLACES(TILE, PATH) \
  reg [3:0] sampled_``TILE = 4'd0; \
  always @(posedge crenel_lcr_tb.core_clk) begin \
    for (int lane = 0; lane < 4; lane++) begin \
      if (PATH.word_valid && PATH.head_verify && PATH.word_lane == lane && sampled_``TILE[lane]) \
        $display("VPLACE tile %0d lane %0d entry %0d", TILE, lane, PATH.lane_entries[6 * lane +: 6]); \
    end \
    if (PATH.clear || PATH.vf_valid_q) \
      sampled_``TILE <= 4'd0; \
    else if (PATH.issue_verify) \
      sampled_``TILE <= sampled_``TILE | PATH.lane_active[3:0]; \
  end

  `VERIFY_PLACES(0, crenel_lcr_tb.dut.u_tile0)
  `VERIFY_PLACES(1, crenel_lcr_tb.dut.u_tile1)
  `VERIFY_PLACES(2, crenel_lcr_tb.dut.u_tile2)
  `VERIFY_PLACES(3, crenel_lcr_tb.dut.u_tile3)

endmodule
