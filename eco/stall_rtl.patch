diff --git a/rtl/xte_control.sv b/rtl/xte_control.sv
index f1473ae..33d7872 100644
--- a/rtl/xte_control.sv
+++ b/rtl/xte_control.sv
@@ -6,6 +6,7 @@ module xte_control
   input  logic               clk,
   input  logic               rst_n,
   input  logic               start_taken,
+  output logic               start_accepted,
   input  logic               continuous,
   input  logic [SCALE_W-1:0] scale,
   input  logic [MU_W-1:0]    mu,
@@ -35,7 +36,6 @@ module xte_control
   logic       feed_waiting;
   logic [1:0] in_flight;
   logic       pending_valid;
-  logic       start_accepted;
   logic       capture_wanted;
   logic       run_done;
 
diff --git a/rtl/xte_kernel.sv b/rtl/xte_kernel.sv
index e631331..1458231 100644
--- a/rtl/xte_kernel.sv
+++ b/rtl/xte_kernel.sv
@@ -24,6 +24,8 @@ module xte_kernel
   input  logic                   readback_high,
   output logic                   readback_valid,
   output logic [31:0]            readback_data,
+  input  logic                   start_accepted,
+  output logic                   stream_stalled,
   input  logic                   kern_ready,
   output logic                   kern_valid,
   output logic                   kern_last,
@@ -438,6 +440,19 @@ module xte_kernel
 
   assign kern_valid = kern_valid_q & rst_n;
 
+  // Stall flag for STATUS
+  // Set it from the sampling registers rather than from kern_ready, because the pin may drive only the port
+  // register's enable and already ends the top's worst paths. A stall wins over a start on the same edge.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      stream_stalled <= 1'b0;
+    end else if (valid_seen && !ready_seen) begin
+      stream_stalled <= 1'b1;
+    end else if (start_accepted) begin
+      stream_stalled <= 1'b0;
+    end
+  end
+
   // Read-back response
   always_ff @(posedge clk) begin
     if (!rst_n) begin
diff --git a/rtl/xte_regs.sv b/rtl/xte_regs.sv
index ceba12b..118e5fd 100644
--- a/rtl/xte_regs.sv
+++ b/rtl/xte_regs.sv
@@ -37,6 +37,7 @@ module xte_regs
   input  logic                   busy,
   input  logic                   set_valid,
   input  logic                   resend_pending,
+  input  logic                   stream_stalled,
   input  logic [7:0]             ignored_starts,
   input  logic [7:0]             dropped_snapshots,
   input  logic [7:0]             sets_completed
@@ -82,6 +83,7 @@ module xte_regs
   logic        status_busy;
   logic        status_set_valid;
   logic        status_resend;
+  logic        status_stalled;
   logic [7:0]  status_ignored;
   logic [7:0]  status_dropped;
   logic [7:0]  status_completed;
@@ -95,6 +97,7 @@ module xte_regs
     status_busy <= busy;
     status_set_valid <= set_valid;
     status_resend <= resend_pending;
+    status_stalled <= stream_stalled;
     status_ignored <= ignored_starts;
     status_dropped <= dropped_snapshots;
     status_completed <= sets_completed;
@@ -222,8 +225,8 @@ module xte_regs
   always_comb begin
     case (ar_addr_in[11:2])
       CTRL_WORD: register_data = {30'b0, continuous_write, 1'b0};
-      STATUS_WORD: register_data = {status_completed, status_dropped, status_ignored, 4'b0, status_resend, core_reset,
-                                     status_set_valid, status_busy};
+      STATUS_WORD: register_data = {status_completed, status_dropped, status_ignored, 3'b0, status_stalled,
+                                     status_resend, core_reset, status_set_valid, status_busy};
       SCALE_WORD: register_data = {16'b0, scale_write};
       MU_WORD: register_data = {29'b0, mu_write};
       default: register_data = '0;
diff --git a/rtl/xte_top.sv b/rtl/xte_top.sv
index b9e138c..30ed49a 100644
--- a/rtl/xte_top.sv
+++ b/rtl/xte_top.sv
@@ -67,6 +67,7 @@ module xte_top
   logic                   start_taken;
   logic                   resend_taken;
   logic                   resend_pending;
+  logic                   stream_stalled;
   logic                   continuous;
   logic [SCALE_W-1:0]     scale;
   logic [MU_W-1:0]        mu;
@@ -116,12 +117,14 @@ module xte_top
     .busy              (busy),
     .set_valid         (set_valid),
     .resend_pending    (resend_pending),
+    .stream_stalled    (stream_stalled),
     .ignored_starts    (ignored_starts),
     .dropped_snapshots (dropped_snapshots),
     .sets_completed    (sets_completed)
   );
 
   // Snapshot sequencer
+  logic               start_accepted;
   logic               capture_active;
   logic               capture_done;
   logic               capture_drop;
@@ -140,6 +143,7 @@ module xte_top
     .clk               (clk),
     .rst_n             (core_rst_n),
     .start_taken       (start_taken),
+    .start_accepted    (start_accepted),
     .continuous        (continuous),
     .scale             (scale),
     .mu                (mu),
@@ -383,6 +387,8 @@ module xte_top
     .readback_high    (readback_high),
     .readback_valid   (readback_valid),
     .readback_data    (readback_data),
+    .start_accepted   (start_accepted),
+    .stream_stalled   (stream_stalled),
     .kern_ready       (kern_ready),
     .kern_valid       (kern_valid),
     .kern_last        (kern_last),
