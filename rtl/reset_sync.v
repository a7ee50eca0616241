// Reset synchronizer: releases through two flops, and asserts at once or, with ASYNC_ASSERT = 0, through the same two flops.
module reset_sync #(
  parameter ASYNC_ASSERT = 1
) (
  input  wire clk,
  input  wire rst_in_n,
  input  wire scan_mode,
  output wire rst_out_n
);

  reg stage1;
  reg stage2;

  wire clear_n = ASYNC_ASSERT ? rst_in_n : 1'b1;
  wire release_n = ASYNC_ASSERT ? 1'b1 : rst_in_n;

  always @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= release_n;
      stage2 <= stage1;
    end
  end

  // Test mode hands the raw reset to the flops so the tester controls it.
  assign rst_out_n = scan_mode ? rst_in_n : stage2;

endmodule
