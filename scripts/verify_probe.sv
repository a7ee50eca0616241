// Prints every tile, lane and entry place that verification reached: loaded, written and dumped.
module verify_probe;

  // A lane's place is marked when the lane's own select writes its entry after a load, and printed
  // when the lane's word of a verification dump leaves the dump unit. Between a load and the dump
  // the tile runs only verification samples, so no search update can mark it. The word's own entry
  // field is not used, because only search words need it.
`define VERIFY_PLACES(TILE, PATH) \
  reg [3:0] written_``TILE = 4'd0; \
  always @(posedge crenel_lcr_tb.core_clk) begin \
    for (int lane = 0; lane < 4; lane++) begin \
      if (PATH.word_valid && PATH.head_verify && PATH.word_lane == lane && written_``TILE[lane]) \
        $display("VPLACE tile %0d lane %0d entry %0d", TILE, lane, PATH.lane_entries[6 * lane +: 6]); \
      if (PATH.clear || PATH.vf_valid_q) \
        written_``TILE[lane] <= 1'b0; \
      else if (PATH.selects[64 * lane + PATH.lane_entries[6 * lane +: 6]]) \
        written_``TILE[lane] <= 1'b1; \
    end \
  end

  `VERIFY_PLACES(0, crenel_lcr_tb.dut.u_tile0)
  `VERIFY_PLACES(1, crenel_lcr_tb.dut.u_tile1)
  `VERIFY_PLACES(2, crenel_lcr_tb.dut.u_tile2)
  `VERIFY_PLACES(3, crenel_lcr_tb.dut.u_tile3)

endmodule
