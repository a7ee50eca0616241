// Run control: search, best four, verification loading and the decision.
module search (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  // Commands
  input  wire         start_cmd,         // accepted START
  input  wire         access,            // any access from the crossing
  input  wire         abort_cmd,
  input  wire         bist_cmd,          // synchronized bist_start edge
  input  wire         research,
  input  wire [3:0]   config_search,
  input  wire [3:0]   config_verify,
  input  wire [7:0]   ratio,
  input  wire         bist_finished,

  // Tracking
  input  wire         first_epoch,
  input  wire         error,
  input  wire [7:0]   period,
  input  wire         period_step,

  // Bank
  input  wire [7:0]   next_period,
  input  wire         bank_open,
  input  wire         dump_issue,
  input  wire [7:0]   dump_period,
  input  wire         credits_full,
  input  wire         clear_sent,
  input  wire         energy_busy,
  output wire         period_grant,

  // Energies
  input  wire         sort_valid,
  input  wire [7:0]   sort_hyp,
  input  wire [31:0]  sort_energy,
  input  wire [127:0] venergy,

  // Verification entries
  output reg          vf_load,
  output reg  [1:0]   vf_load_lane,
  output reg  [5:0]   vf_load_entry,
  output reg  [3:0]   vf_load_active,

  // State and results
  output reg  [2:0]   state,
  output reg  [3:0]   dwell_search,
  output wire         run_start,
  output wire         start_window,      // every cycle that can start a run, for clock gates
  output wire         bist_go,
  output reg  [7:0]   winner,
  output reg  [7:0]   phase,
  output reg          confirmed,
  output reg          decided,
  output wire [31:0]  candidates,
  output reg          done_event,
  output wire         handover,
  output wire [7:0]   handover_phase
);

  localparam [2:0] IDLE = 3'd0;
  localparam [2:0] CLEAR = 3'd1;
  localparam [2:0] WAIT = 3'd2;
  localparam [2:0] SEARCH = 3'd3;
  localparam [2:0] SORT = 3'd4;
  localparam [2:0] VERIFY = 3'd5;
  localparam [2:0] DECIDE = 3'd6;
  localparam [2:0] BIST = 3'd7;

  integer i;

  // RUN LENGTH
  reg  [3:0] dwell_verify;

  wire [7:0] last_search = {4'd0, dwell_search} - 8'd1;
  wire [7:0] last_verify = {4'd0, dwell_search} + {4'd0, dwell_verify} - 8'd1;

  wire in_run = (state == WAIT) || (state == SEARCH) || (state == SORT) || (state == VERIFY) || (state == DECIDE);
  wire leave = in_run && (error || abort_cmd);
  wire quiet = credits_full && !energy_busy && !bank_open;

  // DECISION SEQUENCE
  // Step 0 reads VENERGY0, steps 1 to 4 rank the four energies as each is read, 5 to 12 form
  // RATIO x E2 by shift and add, step 13 compares and step 14 ends the run. RATIO is taken
  // once as the sequence starts, because software may write it while the steps read it.
  reg        deciding;
  reg [7:0]  decide_ratio;
  reg [3:0]  step;
  reg [31:0] best;
  reg [31:0] second;
  reg [1:0]  best_index;
  reg [39:0] product;
  reg [31:0] step_energy;
  reg [1:0]  step_index;
  reg        confirm;

  wire        decide_end = deciding && (step == 4'd14);
  wire        restart = decide_end && !leave && !confirm && research;

  assign run_start = (state == IDLE && start_cmd) || restart;

  // A START is an access, and a restart comes only at the decision's end. The gates take this
  // short superset, because run_start passes the whole register decode.
  assign start_window = (state == IDLE && access) || decide_end;
  assign bist_go = (state == IDLE) && !start_cmd && bist_cmd;

  // VERIFICATION LOADING
  reg       loading;
  reg [1:0] load_lane;
  reg       loaded;
  reg [7:0] loaded_period;

  wire need_load = ((state == SORT) || (state == VERIFY)) && quiet && !loading && !(loaded && loaded_period == next_period) && (next_period <= last_verify);

  assign period_grant = (state == SEARCH) || ((state == VERIFY) && loaded && (loaded_period == next_period));

  // BEST FOUR
  reg [7:0]  cand_hyp [0:3];
  reg [31:0] cand_energy [0:3];
  reg [3:0]  cand_valid;
  reg [3:0]  beats;
  wire [3:0] beats_before = {beats[2:0], 1'b0};

  always @(*) begin
    for (i = 0; i < 4; i = i + 1) begin
      beats[i] = !cand_valid[i] || (sort_energy > cand_energy[i]) || ((sort_energy == cand_energy[i]) && (sort_hyp < cand_hyp[i]));
    end
  end

  assign candidates = {cand_hyp[3], cand_hyp[2], cand_hyp[1], cand_hyp[0]};

  // The list is sorted, so the new word goes in at the first entry it beats.
  // A gate in front of registers with a reset also opens while the reset is asserted. A
  // simulation that starts with the reset already low sees no reset edge, and such registers
  // then take their reset value from a clock edge.
  wire list_change = start_window || sort_valid || !rst_n;
  wire list_clk;

  clock_gate u_list_gate (
    .clk         (clk),
    .enable      (list_change),
    .test_enable (scan_en),
    .gated_clk   (list_clk)
  );

  always @(posedge list_clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_valid <= 4'd0;
      for (i = 0; i < 4; i = i + 1) begin
        cand_hyp[i] <= 8'd0;
        cand_energy[i] <= 32'd0;
      end
    end else if (run_start) begin
      cand_valid <= 4'd0;
      for (i = 0; i < 4; i = i + 1) begin
        cand_hyp[i] <= 8'd0;
        cand_energy[i] <= 32'd0;
      end
    end else if (sort_valid) begin
      if (beats[0]) begin
        cand_hyp[0] <= sort_hyp;
        cand_energy[0] <= sort_energy;
        cand_valid[0] <= 1'b1;
      end
      for (i = 1; i < 4; i = i + 1) begin
        if (beats_before[i]) begin
          cand_hyp[i] <= cand_hyp[i-1];
          cand_energy[i] <= cand_energy[i-1];
          cand_valid[i] <= cand_valid[i-1];
        end else if (beats[i]) begin
          cand_hyp[i] <= sort_hyp;
          cand_energy[i] <= sort_energy;
          cand_valid[i] <= 1'b1;
        end
      end
    end
  end

  // STATE
  reg run_pending;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      run_pending <= 1'b0;
      dwell_search <= 4'd1;
      dwell_verify <= 4'd1;
    end else begin
      case (state)
        IDLE: begin
          if (start_cmd) begin
            state <= CLEAR;
            run_pending <= 1'b1;
            dwell_search <= config_search;
            dwell_verify <= config_verify;
          end else if (bist_cmd) begin
            state <= BIST;
          end
        end
        CLEAR: begin
          if (abort_cmd) begin
            run_pending <= 1'b0;
          end
          if (clear_sent && credits_full && !energy_busy) begin
            state <= (run_pending && !abort_cmd) ? WAIT : IDLE;
          end
        end
        WAIT: begin
          if (leave) begin
            state <= CLEAR;
            run_pending <= 1'b0;
          end else if (first_epoch) begin
            state <= SEARCH;
          end
        end
        SEARCH: begin
          if (leave) begin
            state <= CLEAR;
            run_pending <= 1'b0;
          end else if (dump_issue && dump_period == last_search) begin
            state <= SORT;
          end
        end
        SORT: begin
          if (leave) begin
            state <= CLEAR;
            run_pending <= 1'b0;
          end else if (loading && load_lane == 2'd3) begin
            state <= VERIFY;
          end
        end
        VERIFY: begin
          if (leave) begin
            state <= CLEAR;
            run_pending <= 1'b0;
          end else if (dump_issue && dump_period == last_verify) begin
            state <= DECIDE;
          end
        end
        DECIDE: begin
          if (leave) begin
            state <= CLEAR;
            run_pending <= 1'b0;
          end else if (decide_end) begin
            state <= CLEAR;
            run_pending <= restart;
            dwell_search <= config_search;
            dwell_verify <= config_verify;
          end
        end
        default: begin
          if (bist_finished) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // CANDIDATE LOADING
  // Candidate i of period n sits at phase h + n: tile p[7:6], entry p[5:0], lane i.
  wire [7:0] load_phase = cand_hyp[load_lane] + next_period;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loading <= 1'b0;
      load_lane <= 2'd0;
      loaded <= 1'b0;
      loaded_period <= 8'd0;
      vf_load <= 1'b0;
      vf_load_lane <= 2'd0;
      vf_load_entry <= 6'd0;
      vf_load_active <= 4'd0;
    end else begin
      vf_load <= loading && !leave;
      vf_load_lane <= load_lane;
      vf_load_entry <= load_phase[5:0];
      vf_load_active <= 4'd1 << load_phase[7:6];
      if (!in_run || leave) begin
        loading <= 1'b0;
        load_lane <= 2'd0;
        loaded <= 1'b0;
      end else if (need_load) begin
        loading <= 1'b1;
        load_lane <= 2'd0;
      end else if (loading) begin
        load_lane <= load_lane + 2'd1;
        if (load_lane == 2'd3) begin
          loading <= 1'b0;
          loaded <= 1'b1;
          loaded_period <= next_period;
        end
      end
    end
  end

  // DECISION
  // Outside DECIDE the sequence is cleared, and it stays clear while deciding is low, so its
  // clock runs only in DECIDE and in the cycle that clears it.
  wire decide_active = (state == DECIDE) || deciding || !rst_n;
  wire decide_clk;

  clock_gate u_decide_gate (
    .clk         (clk),
    .enable      (decide_active),
    .test_enable (scan_en),
    .gated_clk   (decide_clk)
  );

  always @(posedge decide_clk or negedge rst_n) begin
    if (!rst_n) begin
      deciding <= 1'b0;
      step <= 4'd0;
      best <= 32'd0;
      second <= 32'd0;
      best_index <= 2'd0;
      product <= 40'd0;
      step_energy <= 32'd0;
      step_index <= 2'd0;
      confirm <= 1'b0;
      decide_ratio <= 8'd0;
    end else if (state != DECIDE || leave || decide_end) begin
      deciding <= 1'b0;
      step <= 4'd0;
      best <= 32'd0;
      second <= 32'd0;
      best_index <= 2'd0;
      product <= 40'd0;
    end else if (!deciding) begin
      deciding <= quiet;
      decide_ratio <= ratio;
    end else begin
      step <= step + 4'd1;
      step_energy <= venergy[32*step[1:0] +: 32];
      step_index <= step[1:0];
      if (step >= 4'd1 && step <= 4'd4) begin
        if (step_energy > best) begin
          best <= step_energy;
          second <= best;
          best_index <= step_index;
        end else if (step_energy > second) begin
          second <= step_energy;
        end
      end else if (step >= 4'd5 && step <= 4'd12) begin
        product <= {product[38:0], 1'b0} + (decide_ratio[3'd4 - step[2:0]] ? {8'd0, second} : 40'd0);
      end else if (step == 4'd13) begin
        confirm <= (best > second) && ({4'd0, best, 4'd0} >= product);
      end
    end
  end

  // RESULTS
  // n_next counts the epoch that arrives in the deciding cycle, since tracking sampled it before the decision.
  wire [7:0] winner_hyp = cand_hyp[best_index];
  wire [7:0] next_phase = winner_hyp + period + {7'd0, period_step} + 8'd1;
  wire       finish = decide_end && !leave;

  assign handover = finish && confirm;
  assign handover_phase = next_phase;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_event <= 1'b0;
    end else begin
      done_event <= finish && !restart;
    end
  end

  wire result_change = start_window || !rst_n;
  wire result_clk;

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (result_change),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      winner <= 8'd0;
      phase <= 8'd0;
      confirmed <= 1'b0;
      decided <= 1'b0;
    end else if (run_start) begin
      winner <= 8'd0;
      phase <= 8'd0;
      confirmed <= 1'b0;
      decided <= 1'b0;
    end else if (finish) begin
      winner <= winner_hyp;
      phase <= confirm ? next_phase : 8'd0;
      confirmed <= confirm;
      decided <= 1'b1;
    end
  end

  // CHECKS
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(vf_load && !credits_full));
      assert (!(run_start && !start_window)); // start gates
      assert (!(sort_valid && state != SORT && state != CLEAR));
      assert (deciding || (step == 4'd0 && best == 32'd0 && second == 32'd0 && best_index == 2'd0 && product == 40'd0)); // decision gate
    end
  end

endmodule
