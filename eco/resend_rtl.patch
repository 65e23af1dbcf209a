diff -ruN a/rtl/xte_kernel.sv b/rtl/xte_kernel.sv
--- a/rtl/xte_kernel.sv
+++ b/rtl/xte_kernel.sv
@@ -14,6 +14,11 @@
   input  logic [MU_W-1:0]        active_mu,
   output logic                   swap,
   output logic                   set_valid,
+  input  logic                   hold_issue,
+  input  logic                   hold_flush,
+  input  logic                   activate,
+  input  logic                   resend_taken,
+  output logic                   resend_pending,
   input  logic                   readback_pending,
   input  logic [SRAM_ADDR_W-1:0] readback_word,
   input  logic                   readback_high,
@@ -296,13 +301,62 @@
     return STEP_W'(1) << (mu - 1'b1);
   endfunction
 
+  // Resend barrier, from the first read of a snapshot's second pass to its swap
+  // A resend stream that starts later can hold off the swap past the 1,000-cycle snapshot limit, and the request
+  // then waits for the new set's stream. Under backpressure a second snapshot can begin its second pass before
+  // the first has swapped, which is why the barrier has one flag up to the first drain and one after it.
+  logic second_pass_begun;
+  logic set_updating;
+  logic resend_start;
+  logic first_word_due;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      second_pass_begun <= 1'b0;
+      set_updating <= 1'b0;
+    end else begin
+      if (hold_issue && !hold_flush) begin
+        second_pass_begun <= 1'b1;
+      end else if (activate) begin
+        second_pass_begun <= 1'b0;
+      end
+      if (activate) begin
+        set_updating <= 1'b1;
+      end else if (swap) begin
+        set_updating <= 1'b0;
+      end
+    end
+  end
+
+  assign resend_start = resend_pending & ~stream_busy & ~second_pass_begun & ~set_updating;
+
+  // Resend request, served by the first stream whose word 0 is offered after it arrives
+  // A stream starts only after the previous one has left the port, so the next word that the port loads is word 0.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      resend_pending <= 1'b0;
+      first_word_due <= 1'b0;
+    end else begin
+      if (resend_taken && set_valid_q) begin
+        resend_pending <= 1'b1;
+      end else if (first_word_due && available) begin
+        resend_pending <= 1'b0;
+      end
+      if (swap || resend_start) begin
+        first_word_due <= 1'b1;
+      end else if (available) begin
+        first_word_due <= 1'b0;
+      end
+    end
+  end
+
   // Stream sequencing
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       stream_issuing <= 1'b0;
       stream_busy <= 1'b0;
       stream_address <= '0;
-    end else if (swap) begin
+    end else if (swap || resend_start) begin
       stream_issuing <= 1'b1;
       stream_busy <= 1'b1;
       stream_address <= '0;
@@ -418,6 +472,8 @@
       assert (!(kern_b_ce && kern_b_we && !current_a));
       assert (coef_valid == fetch_valid);
       assert (!(swap && stream_busy));
+      assert (!(swap && resend_start));
+      assert (!(first_word_due && kern_valid_q));
     end
   end
 
diff -ruN a/rtl/xte_regs.sv b/rtl/xte_regs.sv
--- a/rtl/xte_regs.sv
+++ b/rtl/xte_regs.sv
@@ -25,6 +25,7 @@
   output logic                   s_axi_rvalid,
   input  logic                   s_axi_rready,
   output logic                   start_taken,
+  output logic                   resend_taken,
   output logic                   continuous,
   output logic [SCALE_W-1:0]     scale,
   output logic [MU_W-1:0]        mu,
@@ -35,6 +36,7 @@
   input  logic [31:0]            readback_data,
   input  logic                   busy,
   input  logic                   set_valid,
+  input  logic                   resend_pending,
   input  logic [7:0]             ignored_starts,
   input  logic [7:0]             dropped_snapshots,
   input  logic [7:0]             sets_completed
@@ -46,6 +48,7 @@
   localparam logic [9:0] STATUS_WORD = 10'h001;
   localparam logic [9:0] SCALE_WORD = 10'h002;
   localparam logic [9:0] MU_WORD = 10'h003;
+  localparam logic [9:0] KCMD_WORD = 10'h004;
   localparam int READBACK_WORDS = KERNEL_WORDS * 2;
 
   // Input registers
@@ -78,6 +81,7 @@
   logic        core_reset;
   logic        status_busy;
   logic        status_set_valid;
+  logic        status_resend;
   logic [7:0]  status_ignored;
   logic [7:0]  status_dropped;
   logic [7:0]  status_completed;
@@ -90,6 +94,7 @@
     core_reset <= ~core_rst_n;
     status_busy <= busy;
     status_set_valid <= set_valid;
+    status_resend <= resend_pending;
     status_ignored <= ignored_starts;
     status_dropped <= dropped_snapshots;
     status_completed <= sets_completed;
@@ -111,12 +116,17 @@
   logic         start_pulse;
   logic         start_write;
   logic         start_refused;
+  logic         resend_pulse;
+  logic         resend_write;
+  logic         resend_refused;
   logic                 continuous_write;
   logic [SCALE_W-1:0]   scale_write;
   logic [MU_W-1:0]      mu_write;
 
   assign start_write = aw_addr_in[11:2] == CTRL_WORD & w_strb_in[0] & w_data_in[0];
   assign start_refused = start_write & core_reset;
+  assign resend_write = aw_addr_in[11:2] == KCMD_WORD & w_strb_in[0] & w_data_in[0];
+  assign resend_refused = resend_write & core_reset;
 
   always_ff @(posedge aclk) begin
     if (!axi_rst_n) begin
@@ -125,11 +135,13 @@
       w_ready <= 1'b0;
       s_axi_bresp <= OKAY;
       start_pulse <= 1'b0;
+      resend_pulse <= 1'b0;
       continuous_write <= 1'b0;
       scale_write <= '0;
       mu_write <= '0;
     end else begin
       start_pulse <= 1'b0;
+      resend_pulse <= 1'b0;
       case (write_state)
         WRITE_IDLE: begin
           if (aw_valid_in && w_valid_in) begin
@@ -141,8 +153,9 @@
         WRITE_ACCEPT: begin
           aw_ready <= 1'b0;
           w_ready <= 1'b0;
-          s_axi_bresp <= start_refused ? SLVERR : OKAY;
+          s_axi_bresp <= start_refused | resend_refused ? SLVERR : OKAY;
           write_state <= WRITE_RESPONSE;
+          resend_pulse <= resend_write & ~core_reset;
           if (aw_addr_in[11:2] == CTRL_WORD && w_strb_in[0] && !start_refused) begin
             continuous_write <= w_data_in[1];
             start_pulse <= w_data_in[0];
@@ -209,8 +222,8 @@
   always_comb begin
     case (ar_addr_in[11:2])
       CTRL_WORD: register_data = {30'b0, continuous_write, 1'b0};
-      STATUS_WORD: register_data = {status_completed, status_dropped, status_ignored, 5'b0, core_reset, status_set_valid,
-                                     status_busy};
+      STATUS_WORD: register_data = {status_completed, status_dropped, status_ignored, 4'b0, status_resend, core_reset,
+                                     status_set_valid, status_busy};
       SCALE_WORD: register_data = {16'b0, scale_write};
       MU_WORD: register_data = {29'b0, mu_write};
       default: register_data = '0;
@@ -311,12 +324,14 @@
   // Every signal from the aclk domain is taken by one clk register before any logic, for the same reason as
   // the aclk registers above. The synchronized AXI reset crosses with the request toggle, so the two stay aligned.
   logic                   start_request;
+  logic                   resend_request;
   logic                   request_toggle_core;
   logic [8:0]             readback_index_core;
   logic                   axi_reset_core;
 
   always_ff @(posedge clk) begin
     start_request <= start_pulse;
+    resend_request <= resend_pulse;
     continuous <= continuous_write;
     scale <= scale_write;
     mu <= mu_write;
@@ -338,6 +353,19 @@
 
   assign start_taken = start_request & ~start_seen;
 
+  // Resend handoff, the same detector as the start
+  logic resend_seen;
+
+  always_ff @(posedge clk) begin
+    if (!core_rst_n) begin
+      resend_seen <= 1'b1;
+    end else begin
+      resend_seen <= resend_request;
+    end
+  end
+
+  assign resend_taken = resend_request & ~resend_seen;
+
   // Read-back handoff, cleared by either reset
   logic request_seen;
 
diff -ruN a/rtl/xte_top.sv b/rtl/xte_top.sv
--- a/rtl/xte_top.sv
+++ b/rtl/xte_top.sv
@@ -65,6 +65,8 @@
 
   // Register file and handoff
   logic                   start_taken;
+  logic                   resend_taken;
+  logic                   resend_pending;
   logic                   continuous;
   logic [SCALE_W-1:0]     scale;
   logic [MU_W-1:0]        mu;
@@ -102,6 +104,7 @@
     .s_axi_rvalid      (s_axi_rvalid),
     .s_axi_rready      (s_axi_rready),
     .start_taken       (start_taken),
+    .resend_taken      (resend_taken),
     .continuous        (continuous),
     .scale             (scale),
     .mu                (mu),
@@ -112,6 +115,7 @@
     .readback_data     (readback_data),
     .busy              (busy),
     .set_valid         (set_valid),
+    .resend_pending    (resend_pending),
     .ignored_starts    (ignored_starts),
     .dropped_snapshots (dropped_snapshots),
     .sets_completed    (sets_completed)
@@ -369,6 +373,11 @@
     .active_mu        (active_mu),
     .swap             (swap),
     .set_valid        (set_valid),
+    .hold_issue       (hold_issue),
+    .hold_flush       (hold_flush),
+    .activate         (activate),
+    .resend_taken     (resend_taken),
+    .resend_pending   (resend_pending),
     .readback_pending (readback_pending),
     .readback_word    (readback_word),
     .readback_high    (readback_high),
