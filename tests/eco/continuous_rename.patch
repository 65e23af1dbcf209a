diff -ruN a/rtl/xte_regs.sv b/rtl/xte_regs.sv
--- a/rtl/xte_regs.sv
+++ b/rtl/xte_regs.sv
@@ -123,7 +123,7 @@
   logic         resend_write;
   logic         resend_refused;
   logic         write_handshake;
-  logic                 continuous_write;
+  logic                 continuous_mode;
   logic [SCALE_W-1:0]   scale_write;
   logic [MU_W-1:0]      mu_write;
 
@@ -144,7 +144,7 @@
       s_axi_bresp <= OKAY;
       start_pulse <= 1'b0;
       resend_pulse <= 1'b0;
-      continuous_write <= 1'b0;
+      continuous_mode <= 1'b0;
       scale_write <= '0;
       mu_write <= '0;
     end else begin
@@ -168,7 +168,7 @@
             write_state <= WRITE_RESPONSE;
             resend_pulse <= resend_write & ~core_reset;
             if (aw_addr_in[11:2] == CTRL_WORD && w_strb_in[0] && !start_refused) begin
-              continuous_write <= w_data_in[1];
+              continuous_mode <= w_data_in[1];
               start_pulse <= w_data_in[0];
             end
             if (aw_addr_in[11:2] == SCALE_WORD && w_strb_in[0]) begin
@@ -237,7 +237,7 @@
 
   always_comb begin
     case (ar_addr_in[11:2])
-      CTRL_WORD: register_data = {30'b0, continuous_write, 1'b0};
+      CTRL_WORD: register_data = {30'b0, continuous_mode, 1'b0};
       STATUS_WORD: register_data = {status_completed, status_dropped, status_ignored, 3'b0, status_stalled,
                                      status_resend, core_reset, status_set_valid, status_busy};
       SCALE_WORD: register_data = {16'b0, scale_write};
@@ -350,7 +350,7 @@
   always_ff @(posedge clk) begin
     start_request <= start_pulse;
     resend_request <= resend_pulse;
-    continuous <= continuous_write;
+    continuous <= continuous_mode;
     scale <= scale_write;
     mu <= mu_write;
     request_toggle_core <= request_toggle;
