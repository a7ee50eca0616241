// Correlator lane that adds the signed sample into one register-file entry a cycle.
module tile_lane #(
  parameter LANES = 5,
  parameter LANE  = 0
) (
  input  wire        core_clk,
  input  wire        core_rst_n,
  input  wire        entry_clk,                  // runs only with a load or a clear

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
  output reg  [63:0] select,
  input  wire [15:0] read_data,
  output wire [15:0] write_data
);

  localparam integer SPAN = (64 + LANES - 1) / LANES;    // entries per lane in search
  localparam integer FIRST = LANE * SPAN;
  localparam [6:0] FIRST_ENTRY = FIRST[6:0];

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

  // SELECT AND ADDEND REGISTERS
  // Both stay on the free clock. They launch the register-file loop, and a gate's delay would come
  // off that loop's margin.
  reg signed [4:0] addend_q;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      select <= 64'd0;
      addend_q <= 5'sd0;
    end else begin
      select <= hit ? (64'd1 << target) : 64'd0;
      addend_q <= addend;
    end
  end

  // UPDATE
  assign write_data = read_data + {{11{addend_q[4]}}, addend_q};

endmodule
