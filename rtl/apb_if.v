// APB4 slave and the request and acknowledge crossing into the core domain.
module apb_if (
  // APB domain
  input  wire        apb_clk,
  input  wire        apb_rst_n,          // synchronized into apb_clk
  input  wire        apb_psel,
  // verilator lint_off UNUSEDSIGNAL
  input  wire        apb_penable,       // an access starts in its setup phase
  // verilator lint_on UNUSEDSIGNAL
  input  wire        apb_pwrite,
  input  wire [15:2] apb_paddr,
  input  wire [31:0] apb_pwdata,
  input  wire [3:0]  apb_pstrb,
  output wire [31:0] apb_prdata,
  output reg         apb_pready,
  output reg         apb_pslverr,
  input  wire        irq_level,          // core domain
  output reg         irq,

  // Core domain
  input  wire        core_clk,
  input  wire        core_apb_rst_n,     // the APB reset, asserted and released on core_clk edges
  input  wire        core_rst_n,         // the core reset, synchronized
  output wire        core_req,
  output wire        core_write,
  output wire [13:0] core_addr,
  output wire [31:0] core_wdata,
  output wire [3:0]  core_strb,
  input  wire        core_done,
  input  wire        core_err,
  input  wire        core_commit,        // a table write enters its SRAM on this edge
  input  wire [31:0] core_rdata,

  // Test
  input  wire        scan_en             // scan shift opens the gates
);

  // HELD ACCESS
  // Loaded when an access starts and stable until its acknowledge returns, so the core
  // domain reads them without synchronizers. They have no reset because the request
  // toggle alone says when they are valid.
  reg [13:0] held_addr;
  reg [31:0] held_wdata;
  reg [3:0]  held_strb;
  reg        held_write;

  // APB SIDE
  reg  request;
  reg  pending;
  wire ack_synced;

  wire start = apb_psel && !pending && !apb_pready;
  wire finish = pending && (ack_synced == request);

  wire held_clk;

  clock_gate u_held_gate (
    .clk         (apb_clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always @(posedge held_clk) begin
    held_addr <= apb_paddr;
    held_wdata <= apb_pwdata;
    held_strb <= apb_pstrb;
    held_write <= apb_pwrite;
  end

  // Response registers: the core side holds them stable from its acknowledge on.
  reg        response_err;
  reg [31:0] response_data;
  reg [31:0] read_data;

  assign apb_prdata = apb_pslverr ? 32'd0 : read_data;

  always @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      request <= 1'b0;
      pending <= 1'b0;
      apb_pready <= 1'b0;
    end else begin
      apb_pready <= finish;
      if (start) begin
        request <= !request;
        pending <= 1'b1;
      end else if (finish) begin
        pending <= 1'b0;
      end
    end
  end

  // The response is loaded with finish and cleared in the next cycle, while pready is high.
  // In every other cycle both are already clear. The gate also opens while the reset is
  // asserted, because a simulation that starts with the reset already low sees no reset edge.
  wire response_change = finish || apb_pready || !apb_rst_n;
  wire response_clk;

  clock_gate u_response_gate (
    .clk         (apb_clk),
    .enable      (response_change),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always @(posedge response_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      apb_pslverr <= 1'b0;
      read_data <= 32'd0;
    end else if (finish) begin
      apb_pslverr <= response_err;
      read_data <= response_err ? 32'd0 : response_data;
    end else begin
      apb_pslverr <= 1'b0;
      read_data <= 32'd0;
    end
  end

  // CORE SIDE
  // Reset by the APB reset alone, so the toggles stay equal when only the core is reset. That
  // reset reaches these flops on a core_clk edge and clears them synchronously, so core_req
  // changes on an edge only and the core domain takes an access whole or not at all. The
  // toggle's return to 0 under an APB reset passes one flop more than the reset itself and is
  // never taken for a request.
  //
  // While the core is in reset an access is answered with an error. The core's reset state and
  // its done strobe can change at any time during a reset, so each enters through a flop of its
  // own before it steers the handshake. A table write that has reached its SRAM counts as
  // answered, so a core reset after that point still ends it without an error.
  wire request_stage;
  wire core_running;
  reg  request_synced;
  reg  done_seen;
  reg  err_seen;
  reg  commit_seen;
  reg  ack;
  reg  busy;

  sync_2ff u_request_sync (
    .clk   (core_clk),
    .rst_n (core_apb_rst_n),
    .d     (request),
    .q     (request_stage)
  );

  sync_2ff u_core_running_sync (
    .clk   (core_clk),
    .rst_n (core_apb_rst_n),
    .d     (core_rst_n),
    .q     (core_running)
  );

  wire new_access = (request_synced != ack) && !busy && core_apb_rst_n;
  wire answer = busy && (done_seen || !core_running);

  assign core_req = new_access && core_running;
  assign core_write = held_write;
  assign core_addr = held_addr;
  assign core_wdata = held_wdata;
  assign core_strb = held_strb;

  always @(posedge core_clk) begin
    if (!core_apb_rst_n) begin
      request_synced <= 1'b0;
      done_seen <= 1'b0;
      err_seen <= 1'b0;
      commit_seen <= 1'b0;
      ack <= 1'b0;
      busy <= 1'b0;
      response_err <= 1'b0;
    end else begin
      request_synced <= request_stage;
      done_seen <= core_done;
      err_seen <= core_err;
      if (new_access && !core_running) begin
        ack <= !ack;
        response_err <= 1'b1;
      end else if (new_access) begin
        busy <= 1'b1;
        commit_seen <= 1'b0;
      end else if (answer) begin
        ack <= !ack;
        busy <= 1'b0;
        response_err <= done_seen ? err_seen : !commit_seen;
      end
      if (busy && core_commit) begin
        commit_seen <= 1'b1;
      end
    end
  end

  // Read data is held with the acknowledge and read only after it has crossed.
  wire answer_clk;

  clock_gate u_answer_gate (
    .clk         (core_clk),
    .enable      (answer),
    .test_enable (scan_en),
    .gated_clk   (answer_clk)
  );

  always @(posedge answer_clk) begin
    response_data <= core_rdata;
  end

  sync_2ff u_ack_sync (
    .clk   (apb_clk),
    .rst_n (apb_rst_n),
    .d     (ack),
    .q     (ack_synced)
  );

  // INTERRUPT
  wire irq_synced;

  sync_2ff u_irq_sync (
    .clk   (apb_clk),
    .rst_n (apb_rst_n),
    .d     (irq_level),
    .q     (irq_synced)
  );

  always @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= irq_synced;
    end
  end

  // CHECKS
  always @(posedge apb_clk) begin
    if (apb_rst_n && !apb_pready) begin
      assert (!apb_pslverr && read_data == 32'd0); // response gate
    end
  end

endmodule
