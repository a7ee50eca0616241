// Sample broadcast: credit-based issue to the four tiles through the spine and pin registers.
module bcast #(
  parameter LANES = 5
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  // Control
  input  wire         run_issue,         // search, sort or verification
  input  wire         clear_mode,        // send one clear, then wait for the credits
  input  wire         run_start,
  input  wire         start_window,      // a superset of run_start
  input  wire         period_grant,      // the next period may start
  input  wire [3:0]   dwell_search,

  // Queue head and code
  input  wire         head_valid,
  input  wire         head_epoch,
  input  wire [3:0]   head_sample,
  input  wire         code_ready,
  input  wire [255:0] code,
  output wire         pop,

  // Bank state
  output reg  [7:0]   next_period,
  output reg          bank_open,
  output wire         dump_issue,
  output reg  [7:0]   open_period,
  output reg          open_verify,
  output reg          clear_sent,
  output wire         credits_full,
  output reg  [31:0]  samples,

  // Verification entries, registered by the search unit
  input  wire         vf_load,
  input  wire [1:0]   vf_load_lane,
  input  wire [5:0]   vf_load_entry,
  input  wire [3:0]   vf_load_active,

  // Tile pins
  output reg  [3:0]   bc_valid,
  output reg  [7:0]   bc_cmd,
  output reg  [3:0]   bc_verify,
  output reg  [15:0]  bc_sample,
  output reg  [255:0] bc_code,
  input  wire [3:0]   bc_credit,
  output reg  [3:0]   vf_valid,
  output wire [11:0]  vf_lane,            // candidates use lanes 0 to 3 only
  output reg  [23:0]  vf_entry,
  output reg  [3:0]   vf_active
);

  localparam integer SPACING = (64 + LANES - 1) / LANES;

  localparam [1:0] COMMAND_SAMPLE = 2'd0;
  localparam [1:0] COMMAND_DUMP = 2'd1;
  localparam [1:0] COMMAND_CLEAR = 2'd2;

  integer t;

  // CREDITS
  reg [3:0] credit_in;                   // bc_credit registered beside each tile
  reg [1:0] credits [0:3];

  wire [3:0] tile_has_credit;
  wire [3:0] tile_full;

  genvar g;

  generate
    for (g = 0; g < 4; g = g + 1) begin : g_credit
      assign tile_has_credit[g] = (credits[g] != 2'd0);
      assign tile_full[g] = (credits[g] == 2'd2);
    end
  endgenerate

  wire credit_ok = &tile_has_credit;

  assign credits_full = &tile_full;

  // ISSUE
  // A dump closes the open period when the next epoch sample reaches the head; that
  // sample then waits for the grant of its period.
  wire dump_due = run_issue && head_valid && head_epoch && bank_open;
  wire start_due = run_issue && head_valid && head_epoch && !bank_open && period_grant && code_ready;
  wire sample_due = run_issue && head_valid && !head_epoch && bank_open && code_ready;
  wire clear_due = clear_mode && !clear_sent;

  wire issue_sample = credit_ok && (start_due || sample_due);
  wire issue_clear = credit_ok && clear_due;
  wire issue = issue_sample || issue_clear || dump_issue;

  assign dump_issue = credit_ok && dump_due;
  assign pop = issue_sample;

  wire       start_verify = (next_period >= {4'd0, dwell_search});
  wire       issue_verify = start_due ? start_verify : (open_verify && !issue_clear);
  wire [1:0] issue_command = issue_clear ? COMMAND_CLEAR : (dump_issue ? COMMAND_DUMP : COMMAND_SAMPLE);

  // BANK STATE
  // A gate in front of registers with a reset also opens while the reset is asserted. A
  // simulation that starts with the reset already low sees no reset edge, and such registers
  // then take their reset value from a clock edge.
  wire bank_change = clear_mode || (issue_sample && start_due) || dump_issue || !rst_n;
  wire bank_clk;

  clock_gate u_bank_gate (
    .clk         (clk),
    .enable      (bank_change),
    .test_enable (scan_en),
    .gated_clk   (bank_clk)
  );

  always @(posedge bank_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_period <= 8'd0;
      bank_open <= 1'b0;
      open_period <= 8'd0;
      open_verify <= 1'b0;
    end else begin
      if (clear_mode) begin
        next_period <= 8'd0;
        bank_open <= 1'b0;
      end else if (issue_sample && start_due) begin
        next_period <= next_period + 8'd1;
        bank_open <= 1'b1;
        open_period <= next_period;
        open_verify <= start_verify;
      end else begin
        bank_open <= 1'b0;               // dump_issue, the gate's last term
      end
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_sent <= 1'b0;
    end else if (!clear_mode) begin
      clear_sent <= 1'b0;
    end else if (issue_clear) begin
      clear_sent <= 1'b1;
    end
  end

  // SAMPLE COUNT
  wire count_step = start_window || issue_sample || !rst_n;
  wire count_clk;

  clock_gate u_count_gate (
    .clk         (clk),
    .enable      (count_step),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      samples <= 32'd0;
    end else if (run_start) begin
      samples <= 32'd0;
    end else if (issue_sample) begin
      samples <= samples + 32'd1;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_in <= 4'd0;
      for (t = 0; t < 4; t = t + 1) begin
        credits[t] <= 2'd2;
      end
    end else begin
      credit_in <= bc_credit;
      for (t = 0; t < 4; t = t + 1) begin
        credits[t] <= credits[t] - {1'b0, issue} + {1'b0, credit_in[t]};
      end
    end
  end

  // SPINE STAGE
  reg         spine_valid;
  reg [1:0]   spine_cmd;
  reg         spine_verify;
  reg [3:0]   spine_sample;              // data, read only with spine_valid
  reg [255:0] spine_code;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spine_valid <= 1'b0;
      spine_cmd <= 2'd0;
      spine_verify <= 1'b0;
    end else begin
      spine_valid <= issue;
      spine_cmd <= issue_command;
      spine_verify <= issue_verify;
    end
  end

  wire spine_clk;

  clock_gate u_spine_gate (
    .clk         (clk),
    .enable      (issue_sample),
    .test_enable (scan_en),
    .gated_clk   (spine_clk)
  );

  always @(posedge spine_clk) begin
    spine_sample <= head_sample;
    spine_code <= code;
  end

  // PIN STAGE
  reg [7:0] vf_lane_low;

  assign vf_lane = {1'b0, vf_lane_low[7:6], 1'b0, vf_lane_low[5:4], 1'b0, vf_lane_low[3:2], 1'b0, vf_lane_low[1:0]};

  // One register per tile beside its pins, loaded from the spine in the same cycle for all four.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bc_valid <= 4'd0;
      bc_cmd <= 8'd0;
      bc_verify <= 4'd0;
      vf_valid <= 4'd0;
      vf_lane_low <= 8'd0;
      vf_entry <= 24'd0;
      vf_active <= 4'd0;
    end else begin
      bc_valid <= {4{spine_valid}};
      bc_cmd <= {4{spine_cmd}};
      bc_verify <= {4{spine_verify}};
      vf_valid <= {4{vf_load}};
      vf_lane_low <= {4{vf_load_lane}};
      vf_entry <= {4{vf_load_entry}};
      vf_active <= vf_load_active;
    end
  end

  // Sample and code are data, read by the tiles only with bc_valid. Each tile's share has its
  // own gate beside the tile.
  generate
    for (g = 0; g < 4; g = g + 1) begin : g_pin
      wire pin_clk;

      clock_gate u_pin_gate (
        .clk         (clk),
        .enable      (spine_valid),
        .test_enable (scan_en),
        .gated_clk   (pin_clk)
      );

      always @(posedge pin_clk) begin
        bc_sample[4*g +: 4] <= spine_sample;
        bc_code[64*g +: 64] <= spine_code[64*g +: 64];
      end
    end
  endgenerate

  // ISSUE SPACING
  // A credit-bound issue waited for its credit with a sample ready, so it takes place as the
  // command issued two before it ends. When two such issues come in a row and that older
  // command was a search sample, the tiles spent exactly SPACING cycles on it, so the two
  // issues are SPACING apart. That holds only if the older command had reached the tiles'
  // windows by the cycle in which the command ahead of it ended. A command reaches the window
  // three cycles after its issue, and a credit is taken three cycles after its pop, so the older
  // command must have been issued at least ROUND_TRIP cycles before the last one. Otherwise
  // the tiles sit idle in between and the spacing grows by the difference.
  localparam integer ROUND_TRIP = 6;

  reg       blocked;                     // a search sample waited for credits last cycle
  reg       last_bound;                  // the last issue was credit-bound
  reg       last_search;                 // the last issue was a search sample
  reg       older_search;                // and the one before it
  reg       last_spaced;                 // the last issue came ROUND_TRIP or more after the one before
  reg [7:0] gap;

  wire search_ready = (sample_due || start_due) && !issue_verify;
  wire search_issue = issue_sample && !issue_verify;
  wire bound_issue = search_issue && blocked;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blocked <= 1'b0;
      last_bound <= 1'b0;
      last_search <= 1'b0;
      older_search <= 1'b0;
      last_spaced <= 1'b0;
      gap <= 8'd0;
    end else begin
      blocked <= search_ready && !credit_ok;
      if (issue) begin
        last_bound <= bound_issue;
        last_search <= search_issue;
        older_search <= last_search;
        last_spaced <= (gap >= ROUND_TRIP[7:0]);
        gap <= 8'd1;
      end else begin
        gap <= (gap == 8'hff) ? gap : gap + 8'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n && bound_issue && last_bound && older_search && last_spaced) begin
      assert (gap == SPACING[7:0]);
    end
  end

  // CHECKS
  always @(posedge clk) begin
    if (rst_n) begin
      for (t = 0; t < 4; t = t + 1) begin
        assert (!(credit_in[t] && tile_full[t]));
      end
      assert (!(issue_clear && (dump_issue || issue_sample)));
    end
  end

endmodule
