// Energy store: takes the tiles' dumps round robin and adds them into the energy SRAM.
module energy (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  // Control
  input  wire         writes_on,
  input  wire         run_start,
  input  wire         start_window,      // a superset of run_start
  input  wire         dump_issue,
  input  wire [7:0]   dump_period,
  input  wire         dump_verify,
  input  wire [3:0]   dwell_search,
  output wire         busy,

  // Tile pins
  input  wire [3:0]   dp_valid,
  input  wire [23:0]  dp_entry,
  input  wire [11:0]  dp_lane,
  input  wire [63:0]  dp_mag,
  output reg  [3:0]   dp_ready,

  // Results
  output reg          sort_valid,
  output reg  [7:0]   sort_hyp,
  output reg  [31:0]  sort_energy,
  output wire [127:0] venergy,

  // Energy read
  input  wire         energy_req,
  input  wire [7:0]   energy_hyp,
  output reg          energy_done,
  output reg  [31:0]  energy_rdata,

  // BIST
  input  wire         bist_active,
  input  wire         bist_en,
  input  wire         bist_men,
  input  wire         bist_wen,
  input  wire         bist_ren,
  input  wire [7:0]   bist_addr,
  input  wire         bist_data,
  input  wire         bist_check,
  input  wire         bist_expect,
  input  wire         bist_clear,
  output reg          bist_fail
);

  integer t;

  genvar g;

  // DUMP TAG
  // Latched when the dump is issued. Every word of the previous dump has been taken by
  // then, because the tiles return a dump's credit only after its last word.
  reg [7:0] tag_period;
  reg       tag_verify;
  reg       tag_first;
  reg       tag_sort;
  wire      tag_load = dump_issue || !rst_n;
  wire      tag_clk;

  // A gate in front of registers with a reset also opens while the reset is asserted. A
  // simulation that starts with the reset already low sees no reset edge, and such registers
  // then take their reset value from a clock edge.
  clock_gate u_tag_gate (
    .clk         (clk),
    .enable      (tag_load),
    .test_enable (scan_en),
    .gated_clk   (tag_clk)
  );

  always @(posedge tag_clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_period <= 8'd0;
      tag_verify <= 1'b0;
      tag_first <= 1'b0;
      tag_sort <= 1'b0;
    end else begin
      tag_period <= dump_period;
      tag_verify <= dump_verify;
      tag_first <= (dump_period == 8'd0);
      tag_sort <= !dump_verify && (dump_period == {4'd0, dwell_search} - 8'd1);
    end
  end

  // HOLDING REGISTERS
  // One per tile, beside its pins; the tile sends its next word only after dp_ready.
  reg [3:0]  hold_valid;
  reg [5:0]  hold_entry [0:3];
  reg [1:0]  hold_lane [0:3];
  reg [15:0] hold_mag [0:3];

  // ROUND ROBIN
  // Words are taken in the read slot only, so a read and a write alternate on the SRAM.
  reg       slot;
  reg [1:0] turn;
  reg [1:0] pick;
  reg       found;
  reg [1:0] index;

  always @(*) begin
    pick = 2'd0;
    found = 1'b0;
    for (t = 0; t < 4; t = t + 1) begin
      index = turn + t[1:0];
      if (!found && hold_valid[index]) begin
        pick = index;
        found = 1'b1;
      end
    end
  end

  wire       take = found && !slot;
  wire [7:0] phase = {pick, hold_entry[pick]};
  wire [7:0] hyp = phase - tag_period;
  wire       take_search = take && writes_on && !tag_verify;
  wire       take_verify = take && writes_on && tag_verify;
  reg        verify1;                    // a verification word waits in stage 1
  reg [1:0]  stage1_lane;
  reg [15:0] stage1_mag;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= 1'b0;
      turn <= 2'd0;
      hold_valid <= 4'd0;
      dp_ready <= 4'd0;
    end else begin
      slot <= !slot;
      if (take) begin
        turn <= pick + 2'd1;
      end
      for (t = 0; t < 4; t = t + 1) begin
        dp_ready[t] <= take && (pick == t[1:0]);
        if (dp_valid[t]) begin
          hold_valid[t] <= 1'b1;
        end else if (take && (pick == t[1:0])) begin
          hold_valid[t] <= 1'b0;
        end
      end
    end
  end

  // Word fields are data behind hold_valid, each tile's behind a gate of its own.
  generate
    for (g = 0; g < 4; g = g + 1) begin : g_hold
      wire hold_clk;

      clock_gate u_hold_gate (
        .clk         (clk),
        .enable      (dp_valid[g]),
        .test_enable (scan_en),
        .gated_clk   (hold_clk)
      );

      always @(posedge hold_clk) begin
        hold_entry[g] <= dp_entry[6*g +: 6];
        hold_lane[g] <= dp_lane[3*g +: 2];
        hold_mag[g] <= dp_mag[16*g +: 16];
      end
    end
  endgenerate

  // VERIFICATION ENERGIES
  // One adder per candidate, so the lane only picks the enable and no read mux sits before the add.
  reg [31:0] verify_sum [0:3];

  wire verify_change = start_window || (verify1 && writes_on) || !rst_n;
  wire verify_clk;

  clock_gate u_verify_gate (
    .clk         (clk),
    .enable      (verify_change),
    .test_enable (scan_en),
    .gated_clk   (verify_clk)
  );

  always @(posedge verify_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (t = 0; t < 4; t = t + 1) begin
        verify_sum[t] <= 32'd0;
      end
    end else if (run_start) begin
      for (t = 0; t < 4; t = t + 1) begin
        verify_sum[t] <= 32'd0;
      end
    end else begin
      for (t = 0; t < 4; t = t + 1) begin
        if (verify1 && writes_on && stage1_lane == t[1:0]) begin
          verify_sum[t] <= verify_sum[t] + {16'd0, stage1_mag};
        end
      end
    end
  end

  assign venergy = {verify_sum[3], verify_sum[2], verify_sum[1], verify_sum[0]};

  // READ, ADD, WRITE PIPELINE
  // Stage 1 holds the read in the SRAM input registers, stage 2 waits for A_DOUT, stage 3
  // adds the read register and the magnitude and sets up the write.
  reg        stage1;
  reg        stage2;
  reg        stage3;
  reg        stage1_first;
  reg        stage2_first;
  reg        stage3_first;
  reg        stage1_sort;
  reg        stage2_sort;
  reg        stage3_sort;
  reg [7:0]  stage1_hyp;
  reg [7:0]  stage2_hyp;
  reg [7:0]  stage3_hyp;
  reg [15:0] stage2_mag;
  reg [15:0] stage3_mag;
  reg        read1;
  reg        read2;
  reg        read3;
  reg [31:0] read_data;                  // A_DOUT goes straight into this register
  wire [31:0] sram_dout;

  wire [31:0] sum = stage3_first ? {16'd0, stage3_mag} : read_data + {16'd0, stage3_mag};
  wire        write_now = stage3 && writes_on;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
      stage3 <= 1'b0;
      read1 <= 1'b0;
      read2 <= 1'b0;
      read3 <= 1'b0;
      verify1 <= 1'b0;
      energy_done <= 1'b0;
      sort_valid <= 1'b0;
    end else begin
      stage1 <= take_search;
      verify1 <= take_verify;
      stage2 <= stage1;
      stage3 <= stage2;
      read1 <= energy_req;
      read2 <= read1;
      read3 <= read2;
      energy_done <= read3;
      sort_valid <= write_now && stage3_sort;
    end
  end

  // Pipeline fields are data behind the stage flags, so each stage loads only when a word
  // enters it. Stage 1 loads on every take, also one that is dropped while writes_on is low.
  wire stage1_clk;
  wire stage2_clk;
  wire stage3_clk;

  clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (stage1),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  clock_gate u_stage3_gate (
    .clk         (clk),
    .enable      (stage2),
    .test_enable (scan_en),
    .gated_clk   (stage3_clk)
  );

  always @(posedge stage1_clk) begin
    stage1_first <= tag_first;
    stage1_sort <= tag_sort;
    stage1_hyp <= hyp;
    stage1_mag <= hold_mag[pick];
    stage1_lane <= hold_lane[pick];
  end

  always @(posedge stage2_clk) begin
    stage2_first <= stage1_first;
    stage2_sort <= stage1_sort;
    stage2_hyp <= stage1_hyp;
    stage2_mag <= stage1_mag;
  end

  always @(posedge stage3_clk) begin
    stage3_first <= stage2_first;
    stage3_sort <= stage2_sort;
    stage3_hyp <= stage2_hyp;
    stage3_mag <= stage2_mag;
  end

  // READ AND RESULT REGISTERS
  wire read_load = stage2 || read2 || bist_active;
  wire read_clk;
  wire sort_clk;
  wire rdata_clk;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_load),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  clock_gate u_sort_gate (
    .clk         (clk),
    .enable      (write_now),
    .test_enable (scan_en),
    .gated_clk   (sort_clk)
  );

  clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (read3),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always @(posedge read_clk) begin
    read_data <= sram_dout;
  end

  always @(posedge sort_clk) begin
    sort_hyp <= stage3_hyp;
    sort_energy <= sum;
  end

  always @(posedge rdata_clk) begin
    energy_rdata <= read_data;
  end

  // SRAM INPUT REGISTERS
  reg        sram_men;
  reg        sram_wen;
  reg        sram_ren;
  reg [7:0]  sram_addr;
  reg [31:0] sram_din;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_men <= 1'b0;
      sram_wen <= 1'b0;
      sram_ren <= 1'b0;
    end else begin
      sram_men <= take_search || write_now || energy_req;
      sram_wen <= write_now;
      sram_ren <= take_search || energy_req;
    end
  end

  // Address and data count only with an enable, so they need no reset.
  wire sram_load = write_now || take_search || energy_req;
  wire sram_clk;

  clock_gate u_sram_gate (
    .clk         (clk),
    .enable      (sram_load),
    .test_enable (scan_en),
    .gated_clk   (sram_clk)
  );

  always @(posedge sram_clk) begin
    if (write_now) begin
      sram_addr <= stage3_hyp;
      sram_din <= sum;
    end else if (take_search) begin
      sram_addr <= hyp;
    end else begin
      sram_addr <= energy_hyp;           // energy_req, the gate's last term
    end
  end

  assign busy = (hold_valid != 4'd0) || stage1 || verify1 || stage2 || stage3 || sram_men;

  // SRAM
  sram_256x32 u_sram (
    .clk       (clk),
    .men       (sram_men),
    .wen       (sram_wen),
    .ren       (sram_ren),
    .addr      (sram_addr),
    .din       (sram_din),
    .bm        ({32{1'b1}}),
    .dout      (sram_dout),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  ({32{bist_data}}),
    .bist_bm   ({32{1'b1}})
  );

  // BIST comparator beside the SRAM
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else if (bist_clear) begin
      bist_fail <= 1'b0;
    end else if (bist_check && (read_data != {32{bist_expect}})) begin
      bist_fail <= 1'b1;
    end
  end

  // CHECKS
  always @(posedge clk) begin
    if (rst_n) begin
      for (t = 0; t < 4; t = t + 1) begin
        assert (!(dp_valid[t] && hold_valid[t]));
      end
      assert (!(write_now && take_search));
      assert (!(energy_req && (stage1 || stage2 || stage3)));
    end
  end

endmodule
