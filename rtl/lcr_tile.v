// Correlator tile of 64 phases, hardened once and placed four times under the top.
module lcr_tile #(
  parameter LANES = 5
) (
  input  wire        core_clk,
  input  wire        core_rst_n,

  // Test
  input  wire        scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  wire        scan_mode,                  // no reset synchronizer inside the tile
  input  wire [4:0]  scan_in,                    // chains are stitched after placement
  // verilator lint_on UNUSEDSIGNAL
  output wire [4:0]  scan_out,

  // Commands
  input  wire        bc_valid,
  input  wire [1:0]  bc_cmd,
  input  wire        bc_verify,
  input  wire [3:0]  bc_sample,
  input  wire [63:0] bc_code,
  output reg         bc_credit,

  // Verification entries
  input  wire        vf_valid,
  input  wire [2:0]  vf_lane,
  input  wire [5:0]  vf_entry,
  input  wire        vf_active,

  // Dump
  output reg         dp_valid,
  output reg  [5:0]  dp_entry,
  output reg  [2:0]  dp_lane,
  output reg  [15:0] dp_mag,
  input  wire        dp_ready
);

  localparam PORTS = LANES + 1;

  assign scan_out = 5'd0;

  // INPUT PIN REGISTERS
  reg        bc_valid_q;
  reg [1:0]  bc_cmd_q;
  reg        bc_verify_q;
  reg [3:0]  bc_sample_q;
  reg [63:0] bc_code_q;
  reg        vf_valid_q;
  reg [2:0]  vf_lane_q;
  reg [5:0]  vf_entry_q;
  reg        vf_active_q;
  reg        dp_ready_q;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bc_valid_q <= 1'b0;
      vf_valid_q <= 1'b0;
      dp_ready_q <= 1'b0;
    end else begin
      bc_valid_q <= bc_valid;
      vf_valid_q <= vf_valid;
      dp_ready_q <= dp_ready;
    end
  end

  // Command and verification fields are read only with their valid flags and load only with them.
  // Each gate takes its valid pin directly, because an input pin has only half the period. Every
  // gate of the tile also opens while the reset is asserted, because a simulation that starts with
  // the reset already low sees no reset edge, and the flops behind a shut gate would keep their
  // start values.
  wire command_clk;
  wire load_clk;

  clock_gate u_command_gate (
    .clk         (core_clk),
    .enable      (bc_valid || !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always @(posedge command_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bc_cmd_q <= 2'd0;
      bc_verify_q <= 1'b0;
      bc_sample_q <= 4'd0;
      bc_code_q <= 64'd0;
    end else begin
      bc_cmd_q <= bc_cmd;
      bc_verify_q <= bc_verify;
      bc_sample_q <= bc_sample;
      bc_code_q <= bc_code;
    end
  end

  clock_gate u_load_gate (
    .clk         (core_clk),
    .enable      (vf_valid || !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (load_clk)
  );

  always @(posedge load_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      vf_lane_q <= 3'd0;
      vf_entry_q <= 6'd0;
      vf_active_q <= 1'b0;
    end else begin
      vf_lane_q <= vf_lane;
      vf_entry_q <= vf_entry;
      vf_active_q <= vf_active;
    end
  end

  // COMMAND WINDOW
  wire        push = bc_valid_q && (bc_cmd_q != 2'd3);
  wire        pop;
  wire        head_valid;
  wire [1:0]  head_command;
  wire        head_verify;
  wire [3:0]  head_sample;
  wire [63:0] head_code;

  tile_window u_window (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .scan_en      (scan_en),
    .push         (push),
    .push_command (bc_cmd_q),
    .push_verify  (bc_verify_q),
    .push_sample  (bc_sample_q),
    .push_code    (bc_code_q),
    .pop          (pop),
    .head_valid   (head_valid),
    .head_command (head_command),
    .head_verify  (head_verify),
    .head_sample  (head_sample),
    .head_code    (head_code)
  );

  // SEQUENCER
  wire       issue_search;
  wire       issue_verify;
  wire [3:0] step;
  wire       dump_start;
  wire       clear;
  wire       dump_busy;
  wire       dump_done;

  tile_ctrl #(
    .LANES (LANES)
  ) u_ctrl (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .head_valid   (head_valid),
    .head_command (head_command),
    .head_verify  (head_verify),
    .pop          (pop),
    .issue_search (issue_search),
    .issue_verify (issue_verify),
    .step         (step),
    .dump_start   (dump_start),
    .clear        (clear),
    .dump_busy    (dump_busy),
    .dump_done    (dump_done)
  );

  // LANES
  wire [PORTS*64-1:0] selects;
  wire [PORTS*16-1:0] read_data;
  wire [LANES*16-1:0] write_data;
  wire [LANES*6-1:0]  lane_entries;
  wire [LANES-1:0]    lane_active;
  wire [LANES-1:0]    far_writes;
  wire                lane_entry_clk;

  // One gate serves the verification entries of all five lanes, which change only with a load or
  // a clear.
  clock_gate u_lane_gate (
    .clk         (core_clk),
    .enable      (vf_valid_q || clear || !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (lane_entry_clk)
  );

  genvar lane;

  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
      tile_lane #(
        .LANES (LANES),
        .LANE  (lane)
      ) u_lane (
        .core_clk     (core_clk),
        .core_rst_n   (core_rst_n),
        .scan_en      (scan_en),
        .entry_clk    (lane_entry_clk),
        .issue_search (issue_search),
        .step         (step),
        .issue_verify (issue_verify),
        .sample       (head_sample),
        .code         (head_code),
        .load         (vf_valid_q && (vf_lane_q == lane)),
        .load_entry   (vf_entry_q),
        .load_active  (vf_active_q),
        .clear        (clear),
        .entry        (lane_entries[6*lane +: 6]),
        .active       (lane_active[lane]),
        .select       (selects[64*lane +: 64]),
        .far_write    (far_writes[lane]),
        .read_data    (read_data[16*lane +: 16]),
        .write_data   (write_data[16*lane +: 16])
      );
    end
  endgenerate

  // DUMP AND CLEAR
  wire        word_valid;
  wire [5:0]  word_entry;
  wire [2:0]  word_lane;
  wire [15:0] word_magnitude;

  tile_dump #(
    .LANES (LANES)
  ) u_dump (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .start          (dump_start),
    .verify         (head_verify),
    .clear          (clear),
    .busy           (dump_busy),
    .done           (dump_done),
    .lane_entries   (lane_entries),
    .lane_active    (lane_active),
    .select         (selects[64*LANES +: 64]),
    .read_data      (read_data[16*LANES +: 16]),
    .ready          (dp_ready_q),
    .word_valid     (word_valid),
    .word_entry     (word_entry),
    .word_lane      (word_lane),
    .word_magnitude (word_magnitude)
  );

  // REGISTER FILE
  tile_regfile #(
    .LANES (LANES)
  ) u_regfile (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .scan_en    (scan_en),
    .select     (selects),
    .write_data (write_data),
    .far_write  (far_writes),
    .read_data  (read_data)
  );

  // OUTPUT PIN REGISTERS
  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bc_credit <= 1'b0;
      dp_valid <= 1'b0;
    end else begin
      bc_credit <= pop;
      dp_valid <= word_valid;
    end
  end

  // The word fields load only with the word. dp_mag then keeps the last magnitude while dp_valid
  // is low instead of following the idle dump port, and the top reads the fields only with
  // dp_valid.
  wire word_clk;

  clock_gate u_word_gate (
    .clk         (core_clk),
    .enable      (word_valid || !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always @(posedge word_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      dp_entry <= 6'd0;
      dp_lane <= 3'd0;
      dp_mag <= 16'd0;
    end else begin
      dp_entry <= word_entry;
      dp_lane <= word_lane;
      dp_mag <= word_magnitude;
    end
  end

endmodule
