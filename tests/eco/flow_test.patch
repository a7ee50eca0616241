Test of the ECO flow on the routed 2.0 top, not a change to the product: no release takes it, and
the interface, the plan and the locked bench stay as they are.

The patch adds STATUS bit 9, CLAMPED, which a CONFIG write sets when it clamps a field (a DWELL field
of 0, or a RATIO below 17) and clears when it clamps none. A write with neither CONFIG byte strobed
leaves it, and a core reset clears it. The new flop sits behind the CONFIG gate (u_config_gate) and
the changed read-data bit behind the read gate (u_read_gate) of u_regs. The bench's APB test checks
the bit after each clamping write and from reset.

--- a/rtl/control_regs.v
+++ b/rtl/control_regs.v
@@ -57,6 +57,7 @@
   localparam [2:0] BIST = 3'd7;
 
   reg table_valid;
+  reg config_clamped;               // the last CONFIG write had a field clamped
 
   // DECODE
   wire idle = (state == IDLE);
@@ -111,6 +112,7 @@
       dwell_verify <= 4'd1;
       ratio <= 8'd48;
       table_valid <= 1'b0;
+      config_clamped <= 1'b0;
     end else begin
       if (ctrl_write) begin
         research <= wdata[4];
@@ -122,6 +124,10 @@
       if (reg_write && (index == 5'h01) && strb[1]) begin
         ratio <= (wdata[15:8] < 8'd17) ? 8'd17 : wdata[15:8];
       end
+      if (reg_write && (index == 5'h01) && (strb[0] || strb[1])) begin
+        config_clamped <= (strb[0] && (wdata[3:0] == 4'd0 || wdata[7:4] == 4'd0)) ||
+                          (strb[1] && wdata[15:8] < 8'd17);
+      end
       if (state == BIST) begin
         table_valid <= 1'b0;
       end else if (reg_write && (index == 5'h05) && strb[0]) begin
@@ -160,7 +166,7 @@
     case (index)
       5'h00: reg_data = {27'd0, research, 4'd0};
       5'h01: reg_data = {16'd0, ratio, dwell_verify, dwell_search};
-      5'h02: reg_data = {23'd0, bist_fail, bist_done, (state == BIST), lock, table_valid, !idle, state};
+      5'h02: reg_data = {22'd0, config_clamped, bist_fail, bist_done, (state == BIST), lock, table_valid, !idle, state};
       5'h03: reg_data = {26'd0, irq_status};
       5'h04: reg_data = {26'd0, irq_enable};
       5'h05: reg_data = {31'd0, table_valid};
--- a/tb/tb_common.svh
+++ b/tb/tb_common.svh
@@ -43,6 +43,7 @@
   localparam logic [31:0] STATUS_BIST_RUN    = 32'h040;
   localparam logic [31:0] STATUS_BIST_DONE   = 32'h080;
   localparam logic [31:0] STATUS_BIST_FAIL   = 32'h100;
+  localparam logic [31:0] STATUS_CLAMPED     = 32'h200;
 
   localparam real RESET_NS = 200.0;
   localparam real SKEW = 1.0;
--- a/tb/tb_tests.svh
+++ b/tb/tb_tests.svh
@@ -748,7 +748,7 @@
     // reset values
     expect_register(REG_CTRL, 32'h0, 32'h3, "CTRL after reset");
     expect_register(REG_CONFIG, CONFIG_RESET, '1, "CONFIG after reset");
-    expect_register(REG_STATUS, 32'h0, 32'h1FF, "STATUS after reset");
+    expect_register(REG_STATUS, 32'h0, 32'h3FF, "STATUS after reset");
     expect_register(REG_IRQ_STATUS, 32'h0, IRQ_ALL, "IRQ_STATUS after reset");
     expect_register(REG_TABLE, 32'h0, 32'h1, "TABLE after reset");
     expect_register(REG_SAMPLES, 32'h0, '1, "SAMPLES after reset");
@@ -799,12 +799,26 @@
     // clamping
     apb_write(REG_CONFIG, 32'h0000_0500);
     expect_register(REG_CONFIG, 32'h0000_1111, '1, "CONFIG with zero dwell and RATIO 5");
+    expect_register(REG_STATUS, STATUS_CLAMPED, STATUS_CLAMPED, "CLAMPED after zero dwell and RATIO 5");
     apb_write(REG_CONFIG, 32'h0000_10F3);
     expect_register(REG_CONFIG, 32'h0000_11F3, '1, "CONFIG with RATIO 16");
+    expect_register(REG_STATUS, STATUS_CLAMPED, STATUS_CLAMPED, "CLAMPED after RATIO 16");
     apb_write(REG_CONFIG, 32'h0000_11F3);
     expect_register(REG_CONFIG, 32'h0000_11F3, '1, "CONFIG with RATIO 17");
+    expect_register(REG_STATUS, 32'h0, STATUS_CLAMPED, "CLAMPED after RATIO 17");
+    apb_write(REG_CONFIG, 32'h0000_0004, 1'b0, 4'b0010);
+    expect_register(REG_CONFIG, 32'h0000_11F3, '1, "CONFIG with RATIO 0 through byte 1");
+    expect_register(REG_STATUS, STATUS_CLAMPED, STATUS_CLAMPED, "CLAMPED after RATIO 0 through byte 1");
+    apb_write(REG_CONFIG, 32'h0000_0000, 1'b0, 4'b1100);
+    expect_register(REG_STATUS, STATUS_CLAMPED, STATUS_CLAMPED, "CLAMPED kept by a write with its bytes masked");
+    apb_write(REG_CONFIG, 32'h0000_1100, 1'b0, 4'b0010);
+    expect_register(REG_STATUS, 32'h0, STATUS_CLAMPED, "CLAMPED after RATIO 17 through byte 1");
+    apb_write(REG_CONFIG, 32'h0000_00F0, 1'b0, 4'b0001);
+    expect_register(REG_CONFIG, 32'h0000_11F1, '1, "CONFIG with zero DWELL_SEARCH through byte 0");
+    expect_register(REG_STATUS, STATUS_CLAMPED, STATUS_CLAMPED, "CLAMPED after zero DWELL_SEARCH");
     apb_write(REG_CONFIG, 32'hFFFF_FFFF);
     expect_register(REG_CONFIG, 32'h0000_FFFF, 32'hFFFF, "CONFIG with every bit set");
+    expect_register(REG_STATUS, 32'h0, STATUS_CLAMPED, "CLAMPED after every bit set");
     apb_write(REG_CONFIG, CONFIG_RESET);
 
     // read-only registers ignore writes without error
