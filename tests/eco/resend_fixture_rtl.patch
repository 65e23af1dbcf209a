diff -ruN a/rtl/xte_regs.sv b/rtl/xte_regs.sv
--- a/rtl/xte_regs.sv
+++ b/rtl/xte_regs.sv
@@ -46,6 +46,7 @@
   localparam logic [9:0] STATUS_WORD = 10'h001;
   localparam logic [9:0] SCALE_WORD = 10'h002;
   localparam logic [9:0] MU_WORD = 10'h003;
+  localparam logic [9:0] KCMD_WORD = 10'h004;
   localparam int READBACK_WORDS = KERNEL_WORDS * 2;
 
   // Input registers
@@ -114,6 +115,7 @@
   logic                 continuous_write;
   logic [SCALE_W-1:0]   scale_write;
   logic [MU_W-1:0]      mu_write;
+  logic                 resend_pending;
 
   assign start_write = aw_addr_in[11:2] == CTRL_WORD & w_strb_in[0] & w_data_in[0];
   assign start_refused = start_write & core_reset;
@@ -169,6 +171,15 @@
     end
   end
 
+  // Resend request, set by a KCMD write
+  always_ff @(posedge aclk) begin
+    if (!axi_rst_n) begin
+      resend_pending <= 1'b0;
+    end else if (write_state == WRITE_ACCEPT && aw_addr_in[11:2] == KCMD_WORD && w_strb_in[0]) begin
+      resend_pending <= w_data_in[0];
+    end
+  end
+
   // Response register, cleared by bready at the pin
   always_ff @(posedge aclk) begin
     if (!axi_rst_n) begin
@@ -209,8 +220,8 @@
   always_comb begin
     case (ar_addr_in[11:2])
       CTRL_WORD: register_data = {30'b0, continuous_write, 1'b0};
-      STATUS_WORD: register_data = {status_completed, status_dropped, status_ignored, 5'b0, core_reset, status_set_valid,
-                                     status_busy};
+      STATUS_WORD: register_data = {status_completed, status_dropped, status_ignored, 4'b0, resend_pending, core_reset,
+                                     status_set_valid, status_busy};
       SCALE_WORD: register_data = {16'b0, scale_write};
       MU_WORD: register_data = {29'b0, mu_write};
       default: register_data = '0;
