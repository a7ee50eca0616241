// Crenel-LCR top: tracking interface, feeder, broadcast, energy store, run control and four tiles.
module crenel_lcr (
  input  wire        core_clk,
  input  wire        core_rst_n,

  // West: tracking
  input  wire [3:0]  trk_sample,
  input  wire        trk_sample_valid,
  input  wire        trk_chip_strobe,
  input  wire        trk_epoch_strobe,
  output wire [7:0]  trk_phase,
  output wire        trk_phase_valid,
  output wire        trk_lock,

  // North: APB4 and interrupt
  input  wire        apb_clk,
  input  wire        apb_rst_n,
  input  wire        apb_psel,
  input  wire        apb_penable,
  input  wire        apb_pwrite,
  // verilator lint_off UNUSEDSIGNAL
  input  wire [15:0] apb_paddr,          // bits 1:0 ignored
  // verilator lint_on UNUSEDSIGNAL
  input  wire [31:0] apb_pwdata,
  input  wire [3:0]  apb_pstrb,
  // verilator lint_off UNUSEDSIGNAL
  input  wire [2:0]  apb_pprot,          // ignored
  // verilator lint_on UNUSEDSIGNAL
  output wire [31:0] apb_prdata,
  output wire        apb_pready,
  output wire        apb_pslverr,
  output wire        irq,

  // South: scan and BIST
  input  wire        scan_en,
  input  wire        scan_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  wire [28:0] scan_in,            // top chains are stitched after placement
  // verilator lint_on UNUSEDSIGNAL
  output wire [28:0] scan_out,
  input  wire        bist_start,
  output wire        bist_done,
  output wire        bist_fail
);

  localparam integer LANES = 5;               // must match lcr_tile

  localparam [2:0] CLEAR = 3'd1;
  localparam [2:0] WAIT = 3'd2;
  localparam [2:0] SEARCH = 3'd3;
  localparam [2:0] SORT = 3'd4;
  localparam [2:0] VERIFY = 3'd5;
  localparam [2:0] DECIDE = 3'd6;

  // RESETS
  wire rst_n;                            // core reset, synchronized
  wire apb_reset_n;                      // APB reset, synchronized into apb_clk
  wire core_apb_rst_n;                   // APB reset, synchronized into core_clk on both edges

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_n)
  );

  reset_sync u_apb_reset (
    .clk       (apb_clk),
    .rst_in_n  (apb_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (apb_reset_n)
  );

  // The crossing's core side must see the APB reset on a core_clk edge, never between two.
  reset_sync #(
    .ASYNC_ASSERT (0)
  ) u_apb_reset_core (
    .clk       (core_clk),
    .rst_in_n  (apb_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_apb_rst_n)
  );

  // RUN STATE
  wire [2:0] state;
  wire       run_start;
  wire       start_window;
  wire       bist_go;

  wire in_run = (state == WAIT) || (state == SEARCH) || (state == SORT) || (state == VERIFY) || (state == DECIDE);
  wire run_issue = (state == SEARCH) || (state == SORT) || (state == VERIFY);
  wire clear_mode = (state == CLEAR);

  // APB SLAVE AND CROSSING
  wire        core_req;
  wire        core_write;
  wire [13:0] core_addr;
  wire [31:0] core_wdata;
  wire [3:0]  core_strb;
  wire        core_done;
  wire        core_err;
  wire        table_commit;
  wire [31:0] core_rdata;
  wire        irq_level;

  apb_if u_apb_if (
    .apb_clk        (apb_clk),
    .apb_rst_n      (apb_reset_n),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr[15:2]),
    .apb_pwdata     (apb_pwdata),
    .apb_pstrb      (apb_pstrb),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .irq_level      (irq_level),
    .irq            (irq),
    .core_clk       (core_clk),
    .core_apb_rst_n (core_apb_rst_n),
    .core_rst_n     (rst_n),
    .core_req       (core_req),
    .core_write     (core_write),
    .core_addr      (core_addr),
    .core_wdata     (core_wdata),
    .core_strb      (core_strb),
    .core_done      (core_done),
    .core_err       (core_err),
    .core_commit    (table_commit),
    .core_rdata     (core_rdata),
    .scan_en        (scan_en)
  );

  // REGISTERS
  wire         table_req;
  wire         table_done;
  wire [31:0]  table_rdata;
  wire         energy_req;
  wire         energy_done;
  wire [31:0]  energy_rdata;
  wire         start_cmd;
  wire         abort_cmd;
  wire         research;
  wire [3:0]   config_search;
  wire [3:0]   config_verify;
  wire [7:0]   ratio;
  wire         done_event;
  wire         err_overflow;
  wire         err_long;
  wire         err_protocol;
  wire [31:0]  samples;
  wire [5:0]   occupancy;
  wire [5:0]   peak;
  wire [7:0]   period;
  wire [7:0]   winner;
  wire [7:0]   phase;
  wire         confirmed;
  wire         decided;
  wire [31:0]  candidates;
  wire [127:0] venergy;
  wire         lock_rise;

  control_regs u_regs (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .req            (core_req),
    .write          (core_write),
    .addr           (core_addr),
    .wdata          (core_wdata[15:0]),
    .strb           (core_strb[1:0]),
    .done           (core_done),
    .err            (core_err),
    .rdata          (core_rdata),
    .table_req      (table_req),
    .table_done     (table_done),
    .table_rdata    (table_rdata),
    .energy_req     (energy_req),
    .energy_done    (energy_done),
    .energy_rdata   (energy_rdata),
    .start_cmd      (start_cmd),
    .abort_cmd      (abort_cmd),
    .research       (research),
    .dwell_search   (config_search),
    .dwell_verify   (config_verify),
    .ratio          (ratio),
    .state          (state),
    .lock           (trk_lock),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail),
    .event_done     (done_event),
    .event_overflow (err_overflow),
    .event_long     (err_long),
    .event_protocol (err_protocol),
    .event_handover (lock_rise),
    .samples        (samples),
    .occupancy      (occupancy),
    .peak           (peak),
    .period         (period),
    .winner         (winner),
    .phase          (phase),
    .confirmed      (confirmed),
    .decided        (decided),
    .candidates     (candidates),
    .venergy        (venergy),
    .irq_level      (irq_level)
  );

  // TRACKING INTERFACE
  wire       pop;
  wire       head_valid;
  wire [3:0] head_sample;
  wire [9:0] head_chip;
  wire       head_epoch;
  wire       epoch_event;
  wire       period_step;
  wire       first_epoch;
  wire       trk_fault;

  trk_if u_trk_if (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .trk_sample       (trk_sample),
    .trk_sample_valid (trk_sample_valid),
    .trk_chip_strobe  (trk_chip_strobe),
    .trk_epoch_strobe (trk_epoch_strobe),
    .accept           (in_run),
    .flush            (clear_mode),
    .run_start        (run_start),
    .start_window     (start_window),
    .pop              (pop),
    .head_valid       (head_valid),
    .head_sample      (head_sample),
    .head_chip        (head_chip),
    .head_epoch       (head_epoch),
    .epoch_event      (epoch_event),
    .period_step      (period_step),
    .first_epoch      (first_epoch),
    .fault            (trk_fault),
    .err_overflow     (err_overflow),
    .err_long         (err_long),
    .err_protocol     (err_protocol),
    .occupancy        (occupancy),
    .peak             (peak),
    .period           (period)
  );

  // BIST
  wire       bist_active;
  wire       bist_en;
  wire       bist_men;
  wire       bist_wen;
  wire       bist_ren;
  wire [8:0] bist_addr;
  wire       bist_data;
  wire       bist_check;
  wire       bist_check_energy;
  wire       bist_expect;
  wire       bist_clear;
  wire [8:0] bist_fails;
  wire       bist_finished;
  wire       bist_start_synced;
  reg        bist_start_seen;

  sync_2ff u_bist_start_sync (
    .clk   (core_clk),
    .rst_n (rst_n),
    .d     (bist_start),
    .q     (bist_start_synced)
  );

  always @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_start_seen <= 1'b0;
    end else begin
      bist_start_seen <= bist_start_synced;
    end
  end

  wire bist_edge = bist_start_synced && !bist_start_seen;

  mbist u_mbist (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .start        (bist_go),
    .request      (bist_edge),
    .bist_en      (bist_en),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .check        (bist_check),
    .check_energy (bist_check_energy),
    .expect_data  (bist_expect),
    .clear        (bist_clear),
    .fail         (bist_fails),
    .running      (bist_active),
    .finished     (bist_finished),
    .bist_done    (bist_done),
    .bist_fail    (bist_fail)
  );

  // FEEDER
  wire         code_ready;
  wire [255:0] code;

  feeder u_feeder (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .fetch_enable (in_run),
    .invalidate   (run_start || bist_go),
    .head_valid   (head_valid),
    .head_chip    (head_chip),
    .code_ready   (code_ready),
    .code         (code),
    .table_req    (table_req),
    .table_write  (core_write),
    .table_group  (core_addr[12:10]),
    .table_chip   (core_addr[9:0]),
    .table_wdata  (core_wdata),
    .table_strb   (core_strb),
    .table_done   (table_done),
    .table_commit (table_commit),
    .table_rdata  (table_rdata),
    .bist_active  (bist_active),
    .bist_en      (bist_en),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_check   (bist_check),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fails[7:0])
  );

  // BROADCAST
  wire         period_grant;
  wire [7:0]   next_period;
  wire         bank_open;
  wire         dump_issue;
  wire [7:0]   open_period;
  wire         open_verify;
  wire         clear_sent;
  wire         credits_full;
  wire         vf_load;
  wire [1:0]   vf_load_lane;
  wire [5:0]   vf_load_entry;
  wire [3:0]   vf_load_active;
  wire [3:0]   dwell_search;
  wire [3:0]   bc_valid;
  wire [7:0]   bc_cmd;
  wire [3:0]   bc_verify;
  wire [15:0]  bc_sample;
  wire [255:0] bc_code;
  wire [3:0]   bc_credit;
  wire [3:0]   vf_valid;
  wire [11:0]  vf_lane;
  wire [23:0]  vf_entry;
  wire [3:0]   vf_active;

  bcast #(
    .LANES (LANES)
  ) u_bcast (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .run_issue      (run_issue),
    .clear_mode     (clear_mode),
    .run_start      (run_start),
    .start_window   (start_window),
    .period_grant   (period_grant),
    .dwell_search   (dwell_search),
    .head_valid     (head_valid),
    .head_epoch     (head_epoch),
    .head_sample    (head_sample),
    .code_ready     (code_ready),
    .code           (code),
    .pop            (pop),
    .next_period    (next_period),
    .bank_open      (bank_open),
    .dump_issue     (dump_issue),
    .open_period    (open_period),
    .open_verify    (open_verify),
    .clear_sent     (clear_sent),
    .credits_full   (credits_full),
    .samples        (samples),
    .vf_load        (vf_load),
    .vf_load_lane   (vf_load_lane),
    .vf_load_entry  (vf_load_entry),
    .vf_load_active (vf_load_active),
    .bc_valid       (bc_valid),
    .bc_cmd         (bc_cmd),
    .bc_verify      (bc_verify),
    .bc_sample      (bc_sample),
    .bc_code        (bc_code),
    .bc_credit      (bc_credit),
    .vf_valid       (vf_valid),
    .vf_lane        (vf_lane),
    .vf_entry       (vf_entry),
    .vf_active      (vf_active)
  );

  // ENERGY STORE
  wire         energy_busy;
  wire [3:0]   dp_valid;
  wire [23:0]  dp_entry;
  wire [11:0]  dp_lane;
  wire [63:0]  dp_mag;
  wire [3:0]   dp_ready;
  wire         sort_valid;
  wire [7:0]   sort_hyp;
  wire [31:0]  sort_energy;

  energy u_energy (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .writes_on    (in_run),
    .run_start    (run_start),
    .start_window (start_window),
    .dump_issue   (dump_issue),
    .dump_period  (open_period),
    .dump_verify  (open_verify),
    .dwell_search (dwell_search),
    .busy         (energy_busy),
    .dp_valid     (dp_valid),
    .dp_entry     (dp_entry),
    .dp_lane      (dp_lane),
    .dp_mag       (dp_mag),
    .dp_ready     (dp_ready),
    .sort_valid   (sort_valid),
    .sort_hyp     (sort_hyp),
    .sort_energy  (sort_energy),
    .venergy      (venergy),
    .energy_req   (energy_req),
    .energy_hyp   (core_addr[7:0]),
    .energy_done  (energy_done),
    .energy_rdata (energy_rdata),
    .bist_active  (bist_active),
    .bist_en      (bist_en),
    .bist_men     (bist_men && !bist_addr[8]),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr[7:0]),
    .bist_data    (bist_data),
    .bist_check   (bist_check_energy),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fails[8])
  );

  // RUN CONTROL
  wire       handover_go;
  wire [7:0] handover_phase;

  search u_search (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .start_cmd      (start_cmd),
    .access         (core_req),
    .abort_cmd      (abort_cmd),
    .bist_cmd       (bist_edge),
    .research       (research),
    .config_search  (config_search),
    .config_verify  (config_verify),
    .ratio          (ratio),
    .bist_finished  (bist_finished),
    .first_epoch    (first_epoch),
    .error          (trk_fault),
    .period         (period),
    .period_step    (period_step),
    .next_period    (next_period),
    .bank_open      (bank_open),
    .dump_issue     (dump_issue),
    .dump_period    (open_period),
    .credits_full   (credits_full),
    .clear_sent     (clear_sent),
    .energy_busy    (energy_busy),
    .period_grant   (period_grant),
    .sort_valid     (sort_valid),
    .sort_hyp       (sort_hyp),
    .sort_energy    (sort_energy),
    .venergy        (venergy),
    .vf_load        (vf_load),
    .vf_load_lane   (vf_load_lane),
    .vf_load_entry  (vf_load_entry),
    .vf_load_active (vf_load_active),
    .state          (state),
    .dwell_search   (dwell_search),
    .run_start      (run_start),
    .start_window   (start_window),
    .bist_go        (bist_go),
    .winner         (winner),
    .phase          (phase),
    .confirmed      (confirmed),
    .decided        (decided),
    .candidates     (candidates),
    .done_event     (done_event),
    .handover       (handover_go),
    .handover_phase (handover_phase)
  );

  // HANDOVER
  handover u_handover (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .run_start       (run_start),
    .confirm         (handover_go),
    .confirm_phase   (handover_phase),
    .epoch_event     (epoch_event),
    .trk_phase       (trk_phase),
    .trk_phase_valid (trk_phase_valid),
    .trk_lock        (trk_lock),
    .lock_rise       (lock_rise)
  );

  // TILES
  // Tile t owns phases 64t to 64t+63 and scan chains 5t to 5t+4.
  lcr_tile u_tile0 (
    .core_clk   (core_clk),
    .core_rst_n (rst_n),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[4:0]),
    .scan_out   (scan_out[4:0]),
    .bc_valid   (bc_valid[0]),
    .bc_cmd     (bc_cmd[1:0]),
    .bc_verify  (bc_verify[0]),
    .bc_sample  (bc_sample[3:0]),
    .bc_code    (bc_code[63:0]),
    .bc_credit  (bc_credit[0]),
    .vf_valid   (vf_valid[0]),
    .vf_lane    (vf_lane[2:0]),
    .vf_entry   (vf_entry[5:0]),
    .vf_active  (vf_active[0]),
    .dp_valid   (dp_valid[0]),
    .dp_entry   (dp_entry[5:0]),
    .dp_lane    (dp_lane[2:0]),
    .dp_mag     (dp_mag[15:0]),
    .dp_ready   (dp_ready[0])
  );

  lcr_tile u_tile1 (
    .core_clk   (core_clk),
    .core_rst_n (rst_n),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[9:5]),
    .scan_out   (scan_out[9:5]),
    .bc_valid   (bc_valid[1]),
    .bc_cmd     (bc_cmd[3:2]),
    .bc_verify  (bc_verify[1]),
    .bc_sample  (bc_sample[7:4]),
    .bc_code    (bc_code[127:64]),
    .bc_credit  (bc_credit[1]),
    .vf_valid   (vf_valid[1]),
    .vf_lane    (vf_lane[5:3]),
    .vf_entry   (vf_entry[11:6]),
    .vf_active  (vf_active[1]),
    .dp_valid   (dp_valid[1]),
    .dp_entry   (dp_entry[11:6]),
    .dp_lane    (dp_lane[5:3]),
    .dp_mag     (dp_mag[31:16]),
    .dp_ready   (dp_ready[1])
  );

  lcr_tile u_tile2 (
    .core_clk   (core_clk),
    .core_rst_n (rst_n),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[14:10]),
    .scan_out   (scan_out[14:10]),
    .bc_valid   (bc_valid[2]),
    .bc_cmd     (bc_cmd[5:4]),
    .bc_verify  (bc_verify[2]),
    .bc_sample  (bc_sample[11:8]),
    .bc_code    (bc_code[191:128]),
    .bc_credit  (bc_credit[2]),
    .vf_valid   (vf_valid[2]),
    .vf_lane    (vf_lane[8:6]),
    .vf_entry   (vf_entry[17:12]),
    .vf_active  (vf_active[2]),
    .dp_valid   (dp_valid[2]),
    .dp_entry   (dp_entry[17:12]),
    .dp_lane    (dp_lane[8:6]),
    .dp_mag     (dp_mag[47:32]),
    .dp_ready   (dp_ready[2])
  );

  lcr_tile u_tile3 (
    .core_clk   (core_clk),
    .core_rst_n (rst_n),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[19:15]),
    .scan_out   (scan_out[19:15]),
    .bc_valid   (bc_valid[3]),
    .bc_cmd     (bc_cmd[7:6]),
    .bc_verify  (bc_verify[3]),
    .bc_sample  (bc_sample[15:12]),
    .bc_code    (bc_code[255:192]),
    .bc_credit  (bc_credit[3]),
    .vf_valid   (vf_valid[3]),
    .vf_lane    (vf_lane[11:9]),
    .vf_entry   (vf_entry[23:18]),
    .vf_active  (vf_active[3]),
    .dp_valid   (dp_valid[3]),
    .dp_entry   (dp_entry[23:18]),
    .dp_lane    (dp_lane[11:9]),
    .dp_mag     (dp_mag[63:48]),
    .dp_ready   (dp_ready[3])
  );

  // Top chains are stitched after placement.
  assign scan_out[28:20] = 9'd0;

endmodule
