// Two-slot command window: the command in progress and the one waiting behind it.
module tile_window (
  input  wire        core_clk,
  input  wire        core_rst_n,
  input  wire        scan_en,

  // From the pin registers
  input  wire        push,
  input  wire [1:0]  push_command,
  input  wire        push_verify,
  input  wire [3:0]  push_sample,
  input  wire [63:0] push_code,

  // Command in progress
  input  wire        pop,
  output reg         head_valid,
  output reg  [1:0]  head_command,
  output reg         head_verify,
  output reg  [3:0]  head_sample,
  output reg  [63:0] head_code
);

  // WAITING SLOT
  reg        next_valid;
  reg [1:0]  next_command;
  reg        next_verify;
  reg [3:0]  next_sample;
  reg [63:0] next_code;

  // The head always holds the older command, so a pop shifts the waiting slot forward.
  wire head_free = !head_valid || pop;
  wire head_take_next = head_free && next_valid;
  wire head_take_push = head_free && !next_valid && push;
  wire head_load = head_take_next || head_take_push;
  wire next_take_push = push && !head_take_push;

  // HEAD SLOT
  wire head_clk;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      head_valid <= 1'b0;
    end else if (head_load) begin
      head_valid <= 1'b1;
    end else if (pop) begin
      head_valid <= 1'b0;
    end
  end

  clock_gate u_head_gate (
    .clk         (core_clk),
    .enable      (head_load || !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always @(posedge head_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      head_command <= 2'd0;
      head_verify <= 1'b0;
      head_sample <= 4'd0;
      head_code <= 64'd0;
    end else if (next_valid) begin
      head_command <= next_command;
      head_verify <= next_verify;
      head_sample <= next_sample;
      head_code <= next_code;
    end else begin
      head_command <= push_command;
      head_verify <= push_verify;
      head_sample <= push_sample;
      head_code <= push_code;
    end
  end

  // NEXT SLOT
  wire next_clk;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      next_valid <= 1'b0;
    end else if (next_take_push) begin
      next_valid <= 1'b1;
    end else if (head_take_next) begin
      next_valid <= 1'b0;
    end
  end

  clock_gate u_next_gate (
    .clk         (core_clk),
    .enable      (next_take_push || !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (next_clk)
  );

  always @(posedge next_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      next_command <= 2'd0;
      next_verify <= 1'b0;
      next_sample <= 4'd0;
      next_code <= 64'd0;
    end else begin
      next_command <= push_command;
      next_verify <= push_verify;
      next_sample <= push_sample;
      next_code <= push_code;
    end
  end

  // CREDIT CHECK
  // The top holds two credits, so a push never meets two full slots.
  always @(posedge core_clk or negedge core_rst_n) begin
    if (core_rst_n) begin
      assert (!(push && head_valid && next_valid && !pop));
    end
  end

endmodule
