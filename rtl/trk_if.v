// Tracking input registers, protocol checks and the 48-entry sample queue.
module trk_if (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,

  // Tracking pins
  input  wire [3:0]  trk_sample,
  input  wire        trk_sample_valid,
  input  wire        trk_chip_strobe,
  input  wire        trk_epoch_strobe,

  // Control
  input  wire        accept,             // a run state that takes samples
  input  wire        flush,
  input  wire        run_start,
  input  wire        start_window,       // a superset of run_start

  // Queue head
  input  wire        pop,
  output wire        head_valid,
  output wire [3:0]  head_sample,
  output wire [9:0]  head_chip,
  output wire        head_epoch,

  // Events
  output wire        epoch_event,        // any qualified epoch strobe, for the handover
  output wire        period_step,        // an epoch of the run counted this cycle
  output reg         first_epoch,
  output wire        fault,              // any error, in the cycle it is found
  output reg         err_overflow,
  output reg         err_long,
  output reg         err_protocol,

  // Status
  output reg  [5:0]  occupancy,
  output reg  [5:0]  peak,
  output reg  [7:0]  period
);

  localparam [5:0] DEPTH = 6'd48;

  // INPUT REGISTERS
  // The sample is data and needs no reset; it is only read with the valid flag.
  reg [3:0] sample_in;
  reg       valid_in;
  reg       chip_in;
  reg       epoch_in;

  always @(posedge clk) begin
    sample_in <= trk_sample;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_in <= 1'b0;
      chip_in <= 1'b0;
      epoch_in <= 1'b0;
    end else begin
      valid_in <= trk_sample_valid;
      chip_in <= trk_chip_strobe;
      epoch_in <= trk_epoch_strobe;
    end
  end

  assign epoch_event = valid_in && chip_in && epoch_in;

  // PROTOCOL
  reg       started;
  reg       second_due;
  reg [9:0] chip;

  wire taking = accept && started;
  wire arrive = taking && valid_in;
  wire start_now = accept && !started && epoch_event && !flush;

  wire bad_first = !second_due && !chip_in;
  wire bad_second = second_due && chip_in;
  wire bad_epoch = epoch_in && !chip_in;
  wire protocol_fault = arrive && (bad_first || bad_second || bad_epoch);
  wire long_fault = arrive && chip_in && !epoch_in && (chip == 10'd1023);
  wire overflow_fault = arrive && (occupancy == DEPTH);

  wire       push = (arrive && !overflow_fault) || start_now;
  wire       push_epoch = epoch_event;
  wire [9:0] push_chip = epoch_event ? 10'd0 : (chip_in ? chip + 10'd1 : chip);

  assign period_step = arrive && epoch_event;

  // The run leaves on the fault itself, so that an error found in a decision's last cycle
  // stops that decision. The registered flags set the interrupt bits a cycle later.
  assign fault = protocol_fault || long_fault || overflow_fault;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
      first_epoch <= 1'b0;
      err_overflow <= 1'b0;
      err_long <= 1'b0;
      err_protocol <= 1'b0;
    end else begin
      first_epoch <= start_now;
      err_overflow <= overflow_fault;
      err_long <= long_fault;
      err_protocol <= protocol_fault;
      if (flush || !accept) begin
        started <= 1'b0;
      end else if (start_now) begin
        started <= 1'b1;
      end
    end
  end

  // CHIP AND PERIOD COUNTS
  // A gate in front of registers with a reset also opens while the reset is asserted. A
  // simulation that starts with the reset already low sees no reset edge, and such registers
  // then take their reset value from a clock edge.
  wire count_step = arrive || start_now || start_window || !rst_n;
  wire count_clk;

  clock_gate u_count_gate (
    .clk         (clk),
    .enable      (count_step),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      second_due <= 1'b0;
      chip <= 10'd0;
      period <= 8'd0;
    end else begin
      if (arrive || start_now) begin
        second_due <= !second_due || start_now;
        chip <= push_chip;
      end
      if (run_start || start_now) begin
        period <= 8'd0;
      end else if (period_step) begin
        period <= period + 8'd1;
      end
    end
  end

  // QUEUE STORAGE
  // Three banks of 16 entries. A pointer is {bank, slot}, so no read goes past an entry.
  // Entries are data behind the pointers and need no reset.
  reg [14:0] bank0 [0:15];
  reg [14:0] bank1 [0:15];
  reg [14:0] bank2 [0:15];
  reg [1:0]  write_bank;
  reg [3:0]  write_slot;
  reg [1:0]  read_bank;
  reg [3:0]  read_slot;

  wire [14:0] push_entry = {push_epoch, push_chip, sample_in};

  // A bank's clock runs only for a push into it. A gate per entry would save little more and
  // cost 48 gates.
  wire [2:0] bank_write;
  wire [2:0] bank_clk;

  assign bank_write[0] = push && (write_bank == 2'd0);
  assign bank_write[1] = push && (write_bank == 2'd1);
  assign bank_write[2] = push && (write_bank == 2'd2);

  clock_gate u_bank0_gate (
    .clk         (clk),
    .enable      (bank_write[0]),
    .test_enable (scan_en),
    .gated_clk   (bank_clk[0])
  );

  clock_gate u_bank1_gate (
    .clk         (clk),
    .enable      (bank_write[1]),
    .test_enable (scan_en),
    .gated_clk   (bank_clk[1])
  );

  clock_gate u_bank2_gate (
    .clk         (clk),
    .enable      (bank_write[2]),
    .test_enable (scan_en),
    .gated_clk   (bank_clk[2])
  );

  always @(posedge bank_clk[0]) begin
    bank0[write_slot] <= push_entry;
  end

  always @(posedge bank_clk[1]) begin
    bank1[write_slot] <= push_entry;
  end

  always @(posedge bank_clk[2]) begin
    bank2[write_slot] <= push_entry;
  end

  // HEAD REGISTER
  // The head is read into a register so the feeder and the broadcast start from flops. After
  // a pop or a push into an empty queue it is stale for one cycle, which costs nothing because
  // issues are credit-bound at least that far apart. It is data behind head_ok.
  // It is reloaded only while head_ok is low and the queue holds an entry. While head_ok is
  // set, the head already holds the entry at the read pointer, and no push can write that entry.
  reg [14:0] head;
  reg        head_ok;

  wire head_load = !head_ok && (occupancy != 6'd0);
  wire head_clk;

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always @(posedge head_clk) begin
    case (read_bank)
      2'd0: head <= bank0[read_slot];
      2'd1: head <= bank1[read_slot];
      default: head <= bank2[read_slot];
    endcase
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_ok <= 1'b0;
    end else begin
      head_ok <= (occupancy != 6'd0) && !pop && !flush;
    end
  end

  assign head_valid = head_ok;
  assign head_epoch = head[14];
  assign head_chip = head[13:4];
  assign head_sample = head[3:0];

  // POINTERS
  wire [5:0] occupancy_next = occupancy + {5'd0, push} - {5'd0, pop};
  wire       write_wrap = (write_slot == 4'd15);
  wire       read_wrap = (read_slot == 4'd15);

  wire pointer_move = push || pop || flush || !rst_n;
  wire pointer_clk;

  clock_gate u_pointer_gate (
    .clk         (clk),
    .enable      (pointer_move),
    .test_enable (scan_en),
    .gated_clk   (pointer_clk)
  );

  always @(posedge pointer_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_bank <= 2'd0;
      write_slot <= 4'd0;
      read_bank <= 2'd0;
      read_slot <= 4'd0;
      occupancy <= 6'd0;
    end else if (flush) begin
      write_bank <= 2'd0;
      write_slot <= 4'd0;
      read_bank <= 2'd0;
      read_slot <= 4'd0;
      occupancy <= 6'd0;
    end else begin
      if (push) begin
        write_slot <= write_slot + 4'd1;
        if (write_wrap) begin
          write_bank <= (write_bank == 2'd2) ? 2'd0 : write_bank + 2'd1;
        end
      end
      if (pop) begin
        read_slot <= read_slot + 4'd1;
        if (read_wrap) begin
          read_bank <= (read_bank == 2'd2) ? 2'd0 : read_bank + 2'd1;
        end
      end
      occupancy <= occupancy_next;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak <= 6'd0;
    end else if (run_start) begin
      peak <= 6'd0;
    end else if (!flush && occupancy_next > peak) begin
      peak <= occupancy_next;
    end
  end

  // CHECKS
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(pop && !head_valid));
      assert (occupancy <= DEPTH);
      assert (!(push && head_ok && write_bank == read_bank && write_slot == read_slot)); // head gate
    end
  end

endmodule
