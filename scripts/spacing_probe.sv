module spacing_probe;

  localparam int DEPTH = 16;                 // commands kept, far more than the tiles hold

  longint cycle = 0;
  longint issues = 0;
  longint pushes = 0;
  longint pops [4] = '{0, 0, 0, 0};
  longint pairs = 0;

  longint issue_at [DEPTH];
  bit     issue_search [DEPTH];
  bit     issue_bound [DEPTH];
  longint push_at [DEPTH];
  longint pop_at [4][DEPTH];

  bit waiting = 1'b0;                        // a search sample waited for credits last cycle

  wire       rst_n = spacing_tb.dut.u_bcast.rst_n;
  wire       issue = spacing_tb.dut.u_bcast.issue;
  wire       issue_sample = spacing_tb.dut.u_bcast.issue_sample;
  wire       issue_verify = spacing_tb.dut.u_bcast.issue_verify;
  wire       credit_ok = spacing_tb.dut.u_bcast.credit_ok;
  wire       sample_ready = spacing_tb.dut.u_bcast.sample_due || spacing_tb.dut.u_bcast.start_due;
  wire       push = spacing_tb.dut.u_tile0.push;
  wire [3:0] pop = {spacing_tb.dut.u_tile3.pop, spacing_tb.dut.u_tile2.pop, spacing_tb.dut.u_tile1.pop,
                    spacing_tb.dut.u_tile0.pop};

  initial $display("PROBE spacing %0d", spacing_tb.dut.u_bcast.SPACING);

  // Values are taken at the rising edge, before it updates them, so each belongs to the cycle that
  // the edge ends.
  always @(posedge spacing_tb.core_clk) begin
    longint n;
    longint ahead_pop;
    bit search;

    cycle++;
    if (rst_n === 1'b1) begin

      // TILE SIDE
      if (push === 1'b1) begin
        push_at[pushes % DEPTH] = cycle;
        pushes++;
      end
      for (int t = 0; t < 4; t++)
        if (pop[t] === 1'b1) begin
          pop_at[t][pops[t] % DEPTH] = cycle;
          pops[t]++;
        end

      // ISSUES
      if (issue === 1'b1) begin
        n = issues;
        search = issue_sample === 1'b1 && issue_verify === 1'b0;
        issue_at[n % DEPTH] = cycle;
        issue_search[n % DEPTH] = search;
        issue_bound[n % DEPTH] = search && waiting;
        issues++;

        // Pair n-1, n behind search sample n-2, which followed command n-3 into the window.
        if (n >= 3 && issue_bound[n % DEPTH] && issue_bound[(n - 1) % DEPTH] && issue_search[(n - 2) % DEPTH]) begin
          if (pushes < n - 1 || pops[0] < n - 2 || pops[1] < n - 2 || pops[2] < n - 2 || pops[3] < n - 2)
            $display("PROBE lost the commands at cycle %0d: %0d issued, %0d pushed, pops %0d %0d %0d %0d",
                     cycle, n + 1, pushes, pops[0], pops[1], pops[2], pops[3]);
          ahead_pop = 0;
          for (int t = 0; t < 4; t++)
            if (pop_at[t][(n - 3) % DEPTH] > ahead_pop)
              ahead_pop = pop_at[t][(n - 3) % DEPTH];
          pairs++;
          $display("PAIR cycle %0d gap %0d spacing %0d late %0d", cycle,
                   issue_at[(n - 1) % DEPTH] - issue_at[(n - 2) % DEPTH],
                   cycle - issue_at[(n - 1) % DEPTH],
                   push_at[(n - 2) % DEPTH] - ahead_pop);
        end
      end

      waiting = sample_ready === 1'b1 && issue_verify === 1'b0 && credit_ok === 1'b0;
    end
  end

  final $display("PROBE end: %0d cycles, %0d issues, %0d pairs", cycle, issues, pairs);

endmodule
