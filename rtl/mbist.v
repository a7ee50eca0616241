// March C- BIST over the nine SRAMs through their BIST ports.
module mbist (
  input  wire       clk,
  input  wire       rst_n,
  input  wire       scan_en,
  input  wire       start,
  input  wire       request,             // a BIST start may be due, for the clock gate

  // SRAM BIST ports, shared by all nine
  output reg        bist_en,
  output reg        bist_men,
  output reg        bist_wen,
  output reg        bist_ren,
  output reg  [8:0] bist_addr,
  output reg        bist_data,

  // Comparators
  output reg        check,
  output reg        check_energy,
  output reg        expect_data,
  output wire       clear,
  input  wire [8:0] fail,

  // Status
  output wire       running,
  output reg        finished,
  output reg        bist_done,
  output reg        bist_fail
);

  // March C-: up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0.
  localparam [2:0] PHASE_IDLE = 3'd0;
  localparam [2:0] PHASE_QUIET = 3'd1;   // both enables low before A_BIST_EN rises
  localparam [2:0] PHASE_ENABLE = 3'd2;  // A_BIST_EN high, enables still low
  localparam [2:0] PHASE_MARCH = 3'd3;
  localparam [2:0] PHASE_DRAIN = 3'd4;   // enables low, last reads compared
  localparam [2:0] PHASE_DISABLE = 3'd5; // A_BIST_EN low, enables still low

  reg [2:0] phase;
  reg [1:0] wait_count;
  reg [2:0] element;
  reg       operation;                   // 0 read, 1 write, within a read-write pair
  reg [8:0] address;

  assign clear = start;
  assign running = (phase != PHASE_IDLE);

  // CLOCK
  // Every register of the BIST holds while it is idle and finished is low, so the whole unit
  // runs on a gated clock. The port and compare pipelines have drained by then. The gate takes
  // the bist_start edge in place of start, which would bring the register decode into it. It
  // also opens during the reset, so that a simulation that starts with the reset already low
  // applies it by a clock edge.
  wire active = running || request || finished || !rst_n;
  wire bist_clk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (active),
    .test_enable (scan_en),
    .gated_clk   (bist_clk)
  );

  // ELEMENT DECODE
  wire down = (element == 3'd3) || (element == 3'd4);
  wire write_only = (element == 3'd0);
  wire read_only = (element == 3'd5);
  wire read_value = (element == 3'd2) || (element == 3'd4);
  wire write_value = (element == 3'd1) || (element == 3'd3);
  wire is_write = write_only || (!read_only && operation);
  wire last_op = write_only || read_only || operation;
  wire last_address = down ? (address == 9'd0) : (address == 9'd511);

  // SEQUENCE
  always @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      wait_count <= 2'd0;
      element <= 3'd0;
      operation <= 1'b0;
      address <= 9'd0;
      finished <= 1'b0;
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
    end else begin
      finished <= 1'b0;
      case (phase)
        PHASE_IDLE: begin
          if (start) begin
            phase <= PHASE_QUIET;
            wait_count <= 2'd0;
            bist_done <= 1'b0;
            bist_fail <= 1'b0;
          end
        end
        PHASE_QUIET: begin
          wait_count <= wait_count + 2'd1;
          if (wait_count == 2'd1) begin
            phase <= PHASE_ENABLE;
          end
        end
        PHASE_ENABLE: begin
          phase <= PHASE_MARCH;
          element <= 3'd0;
          operation <= 1'b0;
          address <= 9'd0;
        end
        PHASE_MARCH: begin
          if (!last_op) begin
            operation <= 1'b1;
          end else begin
            operation <= 1'b0;
            if (!last_address) begin
              address <= down ? address - 9'd1 : address + 9'd1;
            end else if (element == 3'd5) begin
              phase <= PHASE_DRAIN;
              wait_count <= 2'd0;
            end else begin
              element <= element + 3'd1;
              address <= (element == 3'd2 || element == 3'd3) ? 9'd511 : 9'd0;
            end
          end
        end
        PHASE_DRAIN: begin
          wait_count <= wait_count + 2'd1;
          if (wait_count == 2'd3) begin
            phase <= PHASE_DISABLE;
          end
        end
        default: begin
          phase <= PHASE_IDLE;
          finished <= 1'b1;
          bist_done <= 1'b1;
          bist_fail <= |fail;
        end
      endcase
    end
  end

  // BIST PORT REGISTERS
  // The address and data are only used with an enable and need no reset.
  wire march = (phase == PHASE_MARCH);

  always @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en <= 1'b0;
      bist_men <= 1'b0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
    end else begin
      bist_en <= (phase == PHASE_ENABLE) || march || (phase == PHASE_DRAIN);
      bist_men <= march;
      bist_wen <= march && is_write;
      bist_ren <= march && !is_write;
    end
  end

  always @(posedge bist_clk) begin
    bist_addr <= address;
    bist_data <= write_value;
  end

  // COMPARE PIPELINE
  // A read set up at one edge is done by the SRAM at the next, lands in the read register
  // at the one after, and is compared in the cycle that follows.
  reg       read1;
  reg       read2;
  reg       energy1;
  reg       energy2;
  reg       expect1;
  reg       expect2;

  always @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      read1 <= 1'b0;
      read2 <= 1'b0;
      check <= 1'b0;
      energy1 <= 1'b0;
      energy2 <= 1'b0;
      check_energy <= 1'b0;
    end else begin
      read1 <= march && !is_write;
      read2 <= read1;
      check <= read2;
      energy1 <= march && !is_write && !address[8];
      energy2 <= energy1;
      check_energy <= energy2;
    end
  end

  // Expected data is read only with check.
  always @(posedge bist_clk) begin
    expect1 <= read_value;
    expect2 <= expect1;
    expect_data <= expect2;
  end

  // CHECKS
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(start && !request));
      assert (active || !(bist_en || bist_men || bist_wen || bist_ren));
      assert (active || !(read1 || read2 || check || energy1 || energy2 || check_energy));
    end
  end

endmodule
