// Long-code feeder: eight table SRAMs, their read registers and the chip select.
module feeder (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  // Run
  input  wire         fetch_enable,
  input  wire         invalidate,
  input  wire         head_valid,
  input  wire [9:0]   head_chip,
  output wire         code_ready,
  output wire [255:0] code,

  // Table access
  input  wire         table_req,
  input  wire         table_write,
  input  wire [2:0]   table_group,
  input  wire [9:0]   table_chip,
  input  wire [31:0]  table_wdata,
  input  wire [3:0]   table_strb,
  output reg          table_done,
  output wire         table_commit,      // the table write enters its SRAM on this edge
  output reg  [31:0]  table_rdata,

  // BIST
  input  wire         bist_active,
  input  wire         bist_en,
  input  wire         bist_men,
  input  wire         bist_wen,
  input  wire         bist_ren,
  input  wire [8:0]   bist_addr,
  input  wire         bist_data,
  input  wire         bist_check,
  input  wire         bist_expect,
  input  wire         bist_clear,
  output reg  [7:0]   bist_fail
);

  genvar g;

  // READ REGISTER STATE
  reg [511:0] read_data;                 // one 64-bit word per SRAM, at its pins
  reg [8:0]   read_tag;
  reg         read_valid;
  reg [8:0]   out_tag;                   // the pair that A_DOUT holds
  reg         out_valid;
  reg [8:0]   sram_addr;
  reg         fetch_pending;             // sram_addr holds a run read

  // FETCH DECISION
  // A pair is wanted when the head needs it and it is neither loaded nor on its way.
  // Once the head is on the second chip of a loaded pair, the next pair is read ahead.
  wire [8:0] need = head_chip[9:1];
  wire [8:0] ahead = need + 9'd1;

  wire read_has_need = read_valid && (read_tag == need);
  wire out_has_need = out_valid && (out_tag == need);
  wire pending_need = fetch_pending && (sram_addr == need);
  wire out_has_ahead = out_valid && (out_tag == ahead);
  wire pending_ahead = fetch_pending && (sram_addr == ahead);

  wire running = fetch_enable && head_valid && !table_req && !invalidate;
  wire fetch_need = running && !read_has_need && !out_has_need && !pending_need;
  wire fetch_ahead = running && read_has_need && head_chip[0] && !out_has_ahead && !pending_ahead;
  wire load_need = running && !read_has_need && out_has_need;
  wire fetch = fetch_need || fetch_ahead;

  assign code_ready = head_valid && read_has_need;

  // TABLE ACCESS PIPELINE
  reg table_stage1;
  reg table_stage2;
  reg table_stage3;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_stage1 <= 1'b0;
      table_stage2 <= 1'b0;
      table_stage3 <= 1'b0;
      table_done <= 1'b0;
    end else begin
      table_stage1 <= table_req;
      table_stage2 <= table_stage1;
      table_stage3 <= table_stage2;
      table_done <= table_stage3;
    end
  end

  // READ REGISTER LOADS
  // The read register's gates open on a superset of its loads, which leaves out the table and
  // start terms of running to stay short. The exact condition stays on the registers.
  wire load_data = load_need || table_stage2 || bist_active;
  wire load_window = (fetch_enable && head_valid && !read_has_need && out_has_need) || table_stage2 || bist_active;

  // SRAM INPUT REGISTERS
  reg [7:0]  sram_men;
  reg        sram_wen;
  reg        sram_ren;
  reg [31:0] sram_din;
  reg [7:0]  sram_byte_mask;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_men <= 8'd0;
      sram_wen <= 1'b0;
      sram_ren <= 1'b0;
      fetch_pending <= 1'b0;
    end else begin
      fetch_pending <= fetch;
      if (table_req) begin
        sram_men <= 8'd1 << table_group;
        sram_wen <= table_write;
        sram_ren <= !table_write;
      end else if (fetch) begin
        sram_men <= 8'hff;
        sram_wen <= 1'b0;
        sram_ren <= 1'b1;
      end else begin
        sram_men <= 8'd0;
        sram_wen <= 1'b0;
        sram_ren <= 1'b0;
      end
    end
  end

  // Address, data and mask count only with an enable, so they need no reset.
  always @(posedge clk) begin
    if (table_req) begin
      sram_addr <= table_chip[9:1];
    end else if (fetch) begin
      sram_addr <= fetch_need ? need : ahead;
    end
  end

  wire write_clk;

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (table_req),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always @(posedge write_clk) begin
    sram_din <= table_wdata;
    sram_byte_mask <= table_chip[0] ? {table_strb, 4'd0} : {4'd0, table_strb};
  end

  assign table_commit = sram_wen;

  wire [63:0] sram_bm;

  generate
    for (g = 0; g < 8; g = g + 1) begin : g_mask
      assign sram_bm[8*g +: 8] = {8{sram_byte_mask[g]}};
    end
  endgenerate

  // TAGS
  // Every start, table access and BIST drops the tags, so a run never uses code left from an older table.
  wire drop_tags = invalidate || table_req || bist_active;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      read_valid <= 1'b0;
    end else if (drop_tags) begin
      out_valid <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      if (fetch_pending) begin
        out_valid <= 1'b1;
      end
      if (load_need) begin
        read_valid <= 1'b1;
      end
    end
  end

  // A gate in front of registers with a reset also opens while the reset is asserted. A
  // simulation that starts with the reset already low sees no reset edge, and such registers
  // then take their reset value from a clock edge.
  wire tag_load = fetch_pending || load_window || !rst_n;
  wire tag_clk;

  clock_gate u_tag_gate (
    .clk         (clk),
    .enable      (tag_load),
    .test_enable (scan_en),
    .gated_clk   (tag_clk)
  );

  always @(posedge tag_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_tag <= 9'd0;
      read_tag <= 9'd0;
    end else if (!drop_tags) begin
      if (fetch_pending) begin
        out_tag <= sram_addr;
      end
      if (load_need) begin
        read_tag <= need;
      end
    end
  end

  // SRAMS
  wire [511:0] sram_dout;

  generate
    for (g = 0; g < 8; g = g + 1) begin : g_sram
      sram_512x64 u_sram (
        .clk       (clk),
        .men       (sram_men[g]),
        .wen       (sram_wen),
        .ren       (sram_ren),
        .addr      (sram_addr),
        .din       ({sram_din, sram_din}),
        .bm        (sram_bm),
        .dout      (sram_dout[64*g +: 64]),
        .bist_en   (bist_en),
        .bist_men  (bist_men),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_din  ({64{bist_data}}),
        .bist_bm   ({64{1'b1}})
      );

      // A_DOUT goes straight into this register, placed at the macro's pins with its own gate.
      // It is data behind read_valid and needs no reset.
      wire data_clk;

      clock_gate u_data_gate (
        .clk         (clk),
        .enable      (load_window),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
      );

      always @(posedge data_clk) begin
        if (load_data) begin
          read_data[64*g +: 64] <= sram_dout[64*g +: 64];
        end
      end

      // BIST comparator beside the SRAM
      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          bist_fail[g] <= 1'b0;
        end else if (bist_clear) begin
          bist_fail[g] <= 1'b0;
        end else if (bist_check && (read_data[64*g +: 64] != {64{bist_expect}})) begin
          bist_fail[g] <= 1'b1;
        end
      end

      // Chip select
      assign code[32*g +: 32] = head_chip[0] ? read_data[64*g+32 +: 32] : read_data[64*g +: 32];
    end
  endgenerate

  // TABLE READ DATA
  wire [63:0] table_word = read_data[64*table_group +: 64];

  // Taken by the crossing only with table_done.
  wire table_clk;

  clock_gate u_table_gate (
    .clk         (clk),
    .enable      (table_stage3),
    .test_enable (scan_en),
    .gated_clk   (table_clk)
  );

  always @(posedge table_clk) begin
    table_rdata <= table_chip[0] ? table_word[63:32] : table_word[31:0];
  end

  // CHECKS
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(table_req && fetch_enable));
    end
  end

endmodule
