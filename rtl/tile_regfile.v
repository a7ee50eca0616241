// Register file of the tile's 64 sums, one read and write port per lane plus the dump port.
module tile_regfile #(
  parameter LANES = 5
) (
  input  wire                       core_clk,
  input  wire                       core_rst_n,
  input  wire                       scan_en,
  input  wire [(LANES + 1)*64-1:0]  select,      // one-hot per port, dump port last
  input  wire [LANES*16-1:0]        write_data,  // lane ports
  input  wire [LANES-1:0]           far_write,   // a lane writes outside its search span
  output wire [(LANES + 1)*16-1:0]  read_data
);

  localparam PORTS = LANES + 1;
  localparam SPAN = (64 + LANES - 1) / LANES;

  wire [64*16-1:0] values;                       // entry e at [16e +: 16]
  wire [16*64-1:0] columns;                      // bit b of every entry at [64b +: 64]
  wire [16*LANES-1:0] write_bits;                // bit b of every lane's write data at [LANES*b +: LANES]
  wire [16*LANES-1:0] far_bits;                  // the same, held at zero outside verification writes

  genvar entry;
  genvar port;
  genvar bit_index;

  // TRANSPOSES
  generate
    for (bit_index = 0; bit_index < 16; bit_index = bit_index + 1) begin : g_transpose
      for (entry = 0; entry < 64; entry = entry + 1) begin : g_column
        assign columns[64*bit_index + entry] = values[16*entry + bit_index];
      end
      for (port = 0; port < LANES; port = port + 1) begin : g_write_bit
        assign write_bits[LANES*bit_index + port] = write_data[16*port + bit_index];
        assign far_bits[LANES*bit_index + port] = write_data[16*port + bit_index] && far_write[port];
      end
    end
  endgenerate

  // READ MUXES
  // Every read bit is an AND-OR tree over the 64 entries, steered by the port's one-hot select.
  generate
    for (port = 0; port < PORTS; port = port + 1) begin : g_read
      for (bit_index = 0; bit_index < 16; bit_index = bit_index + 1) begin : g_bit
        assign read_data[16*port + bit_index] = |(select[64*port +: 64] & columns[64*bit_index +: 64]);
      end
    end
  endgenerate

  // ENTRIES
  // The dump port writes zero, so only the lane ports reach the data mux. A clear selects all
  // 64 entries on the dump port at once.
  generate
    for (entry = 0; entry < 64; entry = entry + 1) begin : g_entry
      wire [LANES-1:0] lane_hits;
      wire [PORTS-1:0] port_hits;
      wire [15:0]      next_value;
      wire             write_enable;
      wire             entry_clk;
      reg  [15:0]      value;

      for (port = 0; port < PORTS; port = port + 1) begin : g_hit
        assign port_hits[port] = select[64*port + entry];
      end
      assign lane_hits = port_hits[LANES-1:0];
      assign write_enable = |port_hits;

      // WRITE DATA
      // A lane's sum changes every cycle of a sample, so it reaches only the entries of its own
      // search span directly. The other entries see it through far_bits, which stay at zero
      // during search.
      wire [16*LANES-1:0] entry_bits;

      for (port = 0; port < LANES; port = port + 1) begin : g_source
        for (bit_index = 0; bit_index < 16; bit_index = bit_index + 1) begin : g_bit
          if ((entry >= port * SPAN) && (entry < (port + 1) * SPAN)) begin : g_near
            assign entry_bits[LANES*bit_index + port] = write_bits[LANES*bit_index + port];
          end else begin : g_far
            assign entry_bits[LANES*bit_index + port] = far_bits[LANES*bit_index + port];
          end
        end
      end

      for (bit_index = 0; bit_index < 16; bit_index = bit_index + 1) begin : g_write
        assign next_value[bit_index] = |(lane_hits & entry_bits[LANES*bit_index +: LANES]);
      end

      clock_gate u_gate (
        .clk         (core_clk),
        .enable      (write_enable),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
          value <= 16'd0;
        end else begin
          value <= next_value;
        end
      end

      assign values[16*entry +: 16] = value;

      // Two lanes on one entry would OR their sums, so the top must load distinct entries.
      always @(posedge core_clk or negedge core_rst_n) begin
        if (core_rst_n) begin
          assert ((port_hits & (port_hits - 1'b1)) == {PORTS{1'b0}});
        end
      end
    end
  endgenerate

endmodule
