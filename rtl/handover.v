// Handover of the confirmed phase to tracking at the next epoch.
module handover (
  input  wire       clk,
  input  wire       rst_n,
  input  wire       run_start,
  input  wire       confirm,
  input  wire [7:0] confirm_phase,
  input  wire       epoch_event,
  output reg  [7:0] trk_phase,
  output reg        trk_phase_valid,
  output reg        trk_lock,
  output wire       lock_rise
);

  // High in the cycle whose edge raises trk_lock, for the HANDOVER interrupt bit.
  assign lock_rise = !run_start && !confirm && trk_phase_valid && epoch_event;

  // Output registers are placed at the west pins.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trk_phase <= 8'd0;
      trk_phase_valid <= 1'b0;
      trk_lock <= 1'b0;
    end else if (run_start) begin
      trk_phase <= 8'd0;
      trk_phase_valid <= 1'b0;
      trk_lock <= 1'b0;
    end else if (confirm) begin
      trk_phase <= confirm_phase;
      trk_phase_valid <= 1'b1;
      trk_lock <= 1'b0;
    end else if (trk_phase_valid && epoch_event) begin
      trk_phase_valid <= 1'b0;
      trk_lock <= 1'b1;
    end
  end

endmodule
