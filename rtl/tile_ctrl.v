// Command sequencer of the tile: walks the lanes through a sample and hands dumps and clears on.
module tile_ctrl #(
  parameter LANES = 5
) (
  input  wire       core_clk,
  input  wire       core_rst_n,

  // Command in progress
  input  wire       head_valid,
  input  wire [1:0] head_command,
  input  wire       head_verify,
  output wire       pop,

  // Lanes
  output wire       issue_search,
  output wire       issue_verify,
  output reg  [3:0] step,

  // Dump unit
  output wire       dump_start,
  output wire       clear,
  input  wire       dump_busy,
  input  wire       dump_done
);

  localparam integer LAST = (64 + LANES - 1) / LANES - 1;
  localparam [3:0] LAST_STEP = LAST[3:0];

  localparam [1:0] COMMAND_SAMPLE = 2'd0;
  localparam [1:0] COMMAND_DUMP = 2'd1;
  localparam [1:0] COMMAND_CLEAR = 2'd2;

  // DECODE
  // Command 3 never reaches the window.
  wire is_sample = head_valid && (head_command == COMMAND_SAMPLE);
  wire is_dump = head_valid && (head_command == COMMAND_DUMP);

  assign issue_search = is_sample && !head_verify;
  assign issue_verify = is_sample && head_verify;
  assign clear = head_valid && (head_command == COMMAND_CLEAR);

  // SEARCH STEPS
  wire last_step = (step == LAST_STEP);

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      step <= 4'd0;
    end else if (issue_search) begin
      step <= last_step ? 4'd0 : step + 4'd1;
    end
  end

  // DUMP HANDOFF
  assign dump_start = is_dump && !dump_busy;

  // COMPLETION
  // A sample or clear ends on its last issue, a dump once its last word has been taken.
  assign pop = (issue_search && last_step) || issue_verify || clear || (is_dump && dump_done);

endmodule
