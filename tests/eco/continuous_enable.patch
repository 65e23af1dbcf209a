diff -ruN a/rtl/xte_regs.sv b/rtl/xte_regs.sv
--- a/rtl/xte_regs.sv
+++ b/rtl/xte_regs.sv
@@ -167,8 +167,10 @@
             s_axi_bresp <= start_refused | resend_refused ? SLVERR : OKAY;
             write_state <= WRITE_RESPONSE;
             resend_pulse <= resend_write & ~core_reset;
-            if (aw_addr_in[11:2] == CTRL_WORD && w_strb_in[0] && !start_refused) begin
+            if (aw_addr_in[11:2] == CTRL_WORD && w_strb_in[0]) begin
               continuous_write <= w_data_in[1];
+            end
+            if (aw_addr_in[11:2] == CTRL_WORD && w_strb_in[0] && !start_refused) begin
               start_pulse <= w_data_in[0];
             end
             if (aw_addr_in[11:2] == SCALE_WORD && w_strb_in[0]) begin
