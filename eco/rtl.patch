--- a/rtl/control_regs.v
+++ b/rtl/control_regs.v
@@ -38,6 +38,7 @@
   input  wire         event_overflow,
   input  wire         event_long,
   input  wire         event_protocol,
+  input  wire         event_handover,
   input  wire [31:0]  samples,
   input  wire [5:0]   occupancy,
   input  wire [5:0]   peak,
@@ -116,20 +117,20 @@
   end
 
   // INTERRUPTS
-  reg [4:0] irq_status;
-  reg [4:0] irq_enable;
+  reg [5:0] irq_status;
+  reg [5:0] irq_enable;
 
-  wire [4:0] events = {start_refused, event_protocol, event_long, event_overflow, event_done};
-  wire [4:0] clear_bits = (reg_write && (index == 5'h03) && strb[0]) ? wdata[4:0] : 5'd0;
+  wire [5:0] events = {event_handover, start_refused, event_protocol, event_long, event_overflow, event_done};
+  wire [5:0] clear_bits = (reg_write && (index == 5'h03) && strb[0]) ? wdata[5:0] : 6'd0;
 
   // irq_level follows the next state of both registers, so it changes on the same edge as the bit.
-  wire [4:0] status_next = (irq_status & ~clear_bits) | events;
-  wire [4:0] enable_next = (reg_write && (index == 5'h04) && strb[0]) ? wdata[4:0] : irq_enable;
+  wire [5:0] status_next = (irq_status & ~clear_bits) | events;
+  wire [5:0] enable_next = (reg_write && (index == 5'h04) && strb[0]) ? wdata[5:0] : irq_enable;
 
   always @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      irq_status <= 5'd0;
-      irq_enable <= 5'd0;
+      irq_status <= 6'd0;
+      irq_enable <= 6'd0;
       irq_level <= 1'b0;
     end else begin
       irq_status <= status_next;
@@ -146,8 +147,8 @@
       5'h00: reg_data = {27'd0, research, 4'd0};
       5'h01: reg_data = {16'd0, ratio, dwell_verify, dwell_search};
       5'h02: reg_data = {23'd0, bist_fail, bist_done, (state == BIST), lock, table_valid, !idle, state};
-      5'h03: reg_data = {27'd0, irq_status};
-      5'h04: reg_data = {27'd0, irq_enable};
+      5'h03: reg_data = {26'd0, irq_status};
+      5'h04: reg_data = {26'd0, irq_enable};
       5'h05: reg_data = {31'd0, table_valid};
       5'h06: reg_data = samples;
       5'h07: reg_data = {18'd0, peak, 2'd0, occupancy};
--- a/rtl/crenel_lcr.v
+++ b/rtl/crenel_lcr.v
@@ -161,6 +161,7 @@
   wire         decided;
   wire [31:0]  candidates;
   wire [127:0] venergy;
+  wire         lock_rise;
 
   control_regs u_regs (
     .clk            (core_clk),
@@ -193,6 +194,7 @@
     .event_overflow (err_overflow),
     .event_long     (err_long),
     .event_protocol (err_protocol),
+    .event_handover (lock_rise),
     .samples        (samples),
     .occupancy      (occupancy),
     .peak           (peak),
@@ -502,7 +504,8 @@
     .epoch_event     (epoch_event),
     .trk_phase       (trk_phase),
     .trk_phase_valid (trk_phase_valid),
-    .trk_lock        (trk_lock)
+    .trk_lock        (trk_lock),
+    .lock_rise       (lock_rise)
   );
 
   // TILES
--- a/rtl/handover.v
+++ b/rtl/handover.v
@@ -8,9 +8,13 @@
   input  wire       epoch_event,
   output reg  [7:0] trk_phase,
   output reg        trk_phase_valid,
-  output reg        trk_lock
+  output reg        trk_lock,
+  output wire       lock_rise
 );
 
+  // High in the cycle whose edge raises trk_lock, for the HANDOVER interrupt bit.
+  assign lock_rise = !run_start && !confirm && trk_phase_valid && epoch_event;
+
   // Output registers are placed at the west pins.
   always @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
