// Dump and clear unit: sends each sum's magnitude to the top and zeroes the entry behind it.
module tile_dump #(
  parameter LANES = 5
) (
  input  wire             core_clk,
  input  wire             core_rst_n,
  input  wire             scan_en,

  // From the sequencer
  input  wire             start,
  input  wire             verify,
  input  wire             clear,
  output reg              busy,
  output wire             done,

  // Lane entries for verification
  input  wire [LANES*6-1:0] lane_entries,
  input  wire [LANES-1:0] lane_active,

  // Register-file port
  output reg  [63:0]      select,
  input  wire [15:0]      read_data,

  // Word to the pin registers
  input  wire             ready,
  output reg              word_valid,
  output reg  [5:0]       word_entry,
  output reg  [2:0]       word_lane,
  output wire [15:0]      word_magnitude
);

  // SEQUENCE
  // In search the index walks the 64 entries, in verification the lanes.
  reg       verify_q;
  reg [6:0] index;
  reg       credit;                              // one word may be sent

  localparam integer LANE_TOTAL = LANES;
  localparam [6:0] LANE_COUNT = LANE_TOTAL[6:0];

  wire [47:0] entries_padded = {{(8 - LANES)*6{1'b0}}, lane_entries};
  wire [7:0]  active_padded = {{(8 - LANES){1'b0}}, lane_active};

  wire [6:0] count = verify_q ? LANE_COUNT : 7'd64;
  wire       at_end = (index == count);
  wire [2:0] lane = index[2:0];
  wire [5:0] lane_entry = entries_padded[6*lane +: 6];
  wire       lane_skip = verify_q && !active_padded[lane];
  wire       issue = busy && !at_end && credit && !lane_skip;
  wire       step = busy && !at_end && (credit || lane_skip);
  wire [5:0] target = verify_q ? lane_entry : index[5:0];

  assign done = busy && at_end && credit;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      busy <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
    end else if (done) begin
      busy <= 1'b0;
    end
  end

  // DUMP CLOCK
  // The index, select and word fields change only in a dump and on a clear. A clear leaves all
  // ones in the select for one cycle, so select[0] keeps the gate open to zero it again.
  wire dump_enable = start || busy || clear || select[0];
  wire dump_clk;

  clock_gate u_gate (
    .clk         (core_clk),
    .enable      (dump_enable || !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (dump_clk)
  );

  always @(posedge dump_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      verify_q <= 1'b0;
      index <= 7'd0;
    end else if (start) begin
      verify_q <= verify;
      index <= 7'd0;
    end else if (step) begin
      index <= index + 7'd1;
    end
  end

  // DUMP CREDIT
  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      credit <= 1'b1;
    end else if (issue) begin
      credit <= 1'b0;
    end else if (ready) begin
      credit <= 1'b1;
    end
  end

  // REGISTER-FILE SELECT
  // A clear sets the select of every entry, so all 64 are written to zero in one cycle and the
  // read is not used.
  always @(posedge dump_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      select <= 64'd0;
    end else if (clear) begin
      select <= {64{1'b1}};
    end else if (issue) begin
      select <= 64'd1 << target;
    end else begin
      select <= 64'd0;
    end
  end

  // WORD
  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= issue;
    end
  end

  always @(posedge dump_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      word_entry <= 6'd0;
      word_lane <= 3'd0;
    end else if (issue) begin
      word_entry <= target;
      word_lane <= verify_q ? lane : 3'd0;
    end
  end

  assign word_magnitude = read_data[15] ? -read_data : read_data;

  // CHECKS
  always @(posedge core_clk or negedge core_rst_n) begin
    if (core_rst_n) begin
      assert (!(ready && credit));
      assert (!(start && busy));
      assert (dump_enable || (select == 64'd0));
    end
  end

endmodule
