// Correlator lane that adds the signed sample into one register-file entry a cycle.
module tile_lane #(
  parameter LANES = 5,
  parameter LANE  = 0
) (
  input  wire        core_clk,
  input  wire        core_rst_n,
  input  wire        scan_en,
  input  wire        entry_clk,          // runs only with a load or a clear

  // Sequencing
  input  wire        issue_search,
  input  wire [3:0]  step,
  input  wire        issue_verify,
  input  wire [3:0]  sample,
  input  wire [63:0] code,

  // Verification entry
  input  wire        load,
  input  wire [5:0]  load_entry,
  input  wire        load_active,
  input  wire        clear,
  output reg  [5:0]  entry,
  output reg         active,

  // Register-file port
  output wire [63:0] select,
  output wire        far_write,          // select holds an entry outside the search span
  input  wire [15:0] read_data,
  output wire [15:0] write_data
);

  localparam integer SPAN = (64 + LANES - 1) / LANES;    // entries per lane in search
  localparam integer FIRST = LANE * SPAN;
  localparam [6:0] FIRST_ENTRY = FIRST[6:0];
  localparam integer CANDIDATES = 4;                     // lanes that verification loads
  localparam [63:0] NEAR_MASK = ((64'd1 << SPAN) - 64'd1) << FIRST;

  // VERIFICATION ENTRY
  always @(posedge entry_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      entry <= 6'd0;
      active <= 1'b0;
    end else if (clear) begin
      active <= 1'b0;
    end else if (load) begin
      entry <= load_entry;
      active <= load_active;
    end
  end

  // ENTRY FOR THIS CYCLE
  wire [6:0] search_entry = FIRST_ENTRY + {3'd0, step};
  wire       search_hit   = issue_search && (search_entry < 7'd64);
  wire       verify_hit   = issue_verify && active;
  wire [5:0] target       = issue_verify ? entry : search_entry[5:0];
  wire       hit          = search_hit || verify_hit;

  // ADDEND
  // A code chip of one negates the sample. The addend spans -8 to +8, so it needs five bits.
  wire signed [4:0] sample_wide = {sample[3], sample};
  wire              negate      = code[target];
  wire signed [4:0] addend      = negate ? -sample_wide : sample_wide;

  // ADDEND REGISTER
  // The addend and the select bits of the lane's own span stay on the free clock. They launch the
  // register-file loop on every search cycle, and a gate's delay would come off that loop's margin.
  reg signed [4:0] addend_q;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      addend_q <= 5'sd0;
    end else begin
      addend_q <= addend;
    end
  end

  // FAR SELECT BITS
  // Search only reaches the lane's own span of entries, so the select bits outside it change only
  // in verification. They sit behind a gate that opens for a verification hit outside the span and
  // for the cycle after it, which clears the bit again. The top loads its four candidates into lanes
  // 0 to 3, so a lane above them has no far bits at all.
  wire [63:0] select_next = hit ? (64'd1 << target) : 64'd0;
  wire        far_clk;

  genvar index;

  generate
    if (LANE < CANDIDATES) begin : g_far_gate
      wire far_hit = verify_hit && ((entry < FIRST_ENTRY[5:0]) || ({1'b0, entry} >= FIRST_ENTRY + SPAN[6:0]));
      reg  far_selected;

      always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
          far_selected <= 1'b0;
        end else begin
          far_selected <= far_hit;
        end
      end

      assign far_write = far_selected;

      clock_gate u_far_gate (
        .clk         (core_clk),
        .enable      (far_hit || far_write || !core_rst_n),
        .test_enable (scan_en),
        .gated_clk   (far_clk)
      );
    end else begin : g_no_far
      assign far_write = 1'b0;
    end

    for (index = 0; index < 64; index = index + 1) begin : g_select
      if (NEAR_MASK[index]) begin : g_near
        reg select_bit;

        always @(posedge core_clk or negedge core_rst_n) begin
          if (!core_rst_n) begin
            select_bit <= 1'b0;
          end else begin
            select_bit <= select_next[index];
          end
        end

        assign select[index] = select_bit;
      end else if (LANE < CANDIDATES) begin : g_far
        reg select_bit;

        always @(posedge far_clk or negedge core_rst_n) begin
          if (!core_rst_n) begin
            select_bit <= 1'b0;
          end else begin
            select_bit <= select_next[index];
          end
        end

        assign select[index] = select_bit;
      end else begin : g_none
        assign select[index] = 1'b0;
      end
    end
  endgenerate

  // Every far bit is clear unless far_write is set, so the gate never holds a bit that should fall.
  always @(posedge core_clk) begin
    if (core_rst_n && !far_write) begin
      assert ((select & ~NEAR_MASK) == 64'd0);
    end
  end

  // UPDATE
  assign write_data = read_data + {{11{addend_q[4]}}, addend_q};

endmodule
