// Core-domain register map behind the APB crossing.
module control_regs (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  // Access from the crossing
  input  wire         req,
  input  wire         write,
  input  wire [13:0]  addr,              // word address, paddr[15:2]
  input  wire [15:0]  wdata,
  input  wire [1:0]   strb,
  output reg          done,
  output reg          err,
  output reg  [31:0]  rdata,

  // Code table and energy store
  output wire         table_req,
  input  wire         table_done,
  input  wire [31:0]  table_rdata,
  output wire         energy_req,
  input  wire         energy_done,
  input  wire [31:0]  energy_rdata,

  // Control
  output wire         start_cmd,
  output wire         abort_cmd,
  output reg          research,
  output reg  [3:0]   dwell_search,
  output reg  [3:0]   dwell_verify,
  output reg  [7:0]   ratio,

  // Status
  input  wire [2:0]   state,
  input  wire         lock,
  input  wire         bist_done,
  input  wire         bist_fail,
  input  wire         event_done,
  input  wire         event_overflow,
  input  wire         event_long,
  input  wire         event_protocol,
  input  wire         event_handover,
  input  wire [31:0]  samples,
  input  wire [5:0]   occupancy,
  input  wire [5:0]   peak,
  input  wire [7:0]   period,
  input  wire [7:0]   winner,
  input  wire [7:0]   phase,
  input  wire         confirmed,
  input  wire         decided,
  input  wire [31:0]  candidates,
  input  wire [127:0] venergy,
  output reg          irq_level
);

  localparam [2:0] IDLE = 3'd0;
  localparam [2:0] BIST = 3'd7;

  reg table_valid;

  // DECODE
  wire idle = (state == IDLE);
  wire in_code = addr[13];
  wire in_energy = (addr[13:8] == 6'b000100);
  wire in_regs = (addr[13:5] == 9'd0);
  wire [4:0] index = addr[4:0];
  wire reg_mapped = in_regs && (index <= 5'h09 || (index >= 5'h0c && index <= 5'h13));
  wire memory = in_code || in_energy;

  wire refused = memory && !idle;
  wire unmapped = !memory && !reg_mapped;

  // The table takes reads and writes; ENERGY is read-only, so a write there ends at once.
  assign table_req = req && in_code && idle;
  assign energy_req = req && in_energy && idle && !write;

  wire reg_write = req && write && reg_mapped;
  wire reg_end = req && (refused || unmapped || !memory || (in_energy && write));


  // CONTROL
  wire ctrl_write = reg_write && (index == 5'h00) && strb[0];

  assign abort_cmd = ctrl_write && wdata[1];

  wire start_write = ctrl_write && wdata[0] && !wdata[1];

  assign start_cmd = start_write && idle && table_valid;

  wire start_refused = start_write && !(idle && table_valid);

  // CONFIG
  // A DWELL of 0 is kept as 1 and a RATIO under 17 as 17, so the register reads what acts.
  // The gate also opens while the reset is asserted. A simulation that starts with the reset
  // already low sees no reset edge, and these registers then take their reset value from a
  // clock edge.
  wire config_change = req || (state == BIST) || !rst_n;
  wire config_clk;

  clock_gate u_config_gate (
    .clk         (clk),
    .enable      (config_change),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      research <= 1'b0;
      dwell_search <= 4'd1;
      dwell_verify <= 4'd1;
      ratio <= 8'd48;
      table_valid <= 1'b0;
    end else begin
      if (ctrl_write) begin
        research <= wdata[4];
      end
      if (reg_write && (index == 5'h01) && strb[0]) begin
        dwell_search <= (wdata[3:0] == 4'd0) ? 4'd1 : wdata[3:0];
        dwell_verify <= (wdata[7:4] == 4'd0) ? 4'd1 : wdata[7:4];
      end
      if (reg_write && (index == 5'h01) && strb[1]) begin
        ratio <= (wdata[15:8] < 8'd17) ? 8'd17 : wdata[15:8];
      end
      if (state == BIST) begin
        table_valid <= 1'b0;
      end else if (reg_write && (index == 5'h05) && strb[0]) begin
        table_valid <= wdata[0];
      end
    end
  end

  // INTERRUPTS
  reg [5:0] irq_status;
  reg [5:0] irq_enable;

  wire [5:0] events = {event_handover, start_refused, event_protocol, event_long, event_overflow, event_done};
  wire [5:0] clear_bits = (reg_write && (index == 5'h03) && strb[0]) ? wdata[5:0] : 6'd0;

  // irq_level follows the next state of both registers, so it changes on the same edge as the bit.
  wire [5:0] status_next = (irq_status & ~clear_bits) | events;
  wire [5:0] enable_next = (reg_write && (index == 5'h04) && strb[0]) ? wdata[5:0] : irq_enable;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= 6'd0;
      irq_enable <= 6'd0;
      irq_level <= 1'b0;
    end else begin
      irq_status <= status_next;
      irq_enable <= enable_next;
      irq_level <= |(status_next & enable_next);
    end
  end

  // READ DATA
  reg [31:0] reg_data;

  always @(*) begin
    case (index)
      5'h00: reg_data = {27'd0, research, 4'd0};
      5'h01: reg_data = {16'd0, ratio, dwell_verify, dwell_search};
      5'h02: reg_data = {23'd0, bist_fail, bist_done, (state == BIST), lock, table_valid, !idle, state};
      5'h03: reg_data = {26'd0, irq_status};
      5'h04: reg_data = {26'd0, irq_enable};
      5'h05: reg_data = {31'd0, table_valid};
      5'h06: reg_data = samples;
      5'h07: reg_data = {18'd0, peak, 2'd0, occupancy};
      5'h08: reg_data = {14'd0, decided, confirmed, phase, winner};
      5'h09: reg_data = {24'd0, period};
      5'h0c: reg_data = {24'd0, candidates[7:0]};
      5'h0d: reg_data = {24'd0, candidates[15:8]};
      5'h0e: reg_data = {24'd0, candidates[23:16]};
      5'h0f: reg_data = {24'd0, candidates[31:24]};
      5'h10: reg_data = venergy[31:0];
      5'h11: reg_data = venergy[63:32];
      5'h12: reg_data = venergy[95:64];
      5'h13: reg_data = venergy[127:96];
      default: reg_data = 32'd0;
    endcase
  end

  // RESPONSE
  // Registered, and cleared by the core reset, so an access caught by that reset never reports done.
  wire reg_err = refused || unmapped;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
      err <= 1'b0;
    end else begin
      done <= reg_end || table_done || energy_done;
      if (reg_end || table_done || energy_done) begin
        err <= reg_end && reg_err;
      end
    end
  end

  // Read data needs no reset: the crossing takes it only with done.
  wire read_change = req || table_done || energy_done;
  wire read_clk;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_change),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always @(posedge read_clk) begin
    if (table_done) begin
      rdata <= table_rdata;
    end else if (energy_done) begin
      rdata <= energy_rdata;
    end else if (reg_end) begin
      rdata <= (reg_err || write) ? 32'd0 : reg_data;
    end
  end

endmodule
