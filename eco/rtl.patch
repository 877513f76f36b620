diff --git a/rtl/config_sync.sv b/rtl/config_sync.sv
index 0354a86..540be71 100644
--- a/rtl/config_sync.sv
+++ b/rtl/config_sync.sv
@@ -20,6 +20,7 @@ module config_sync (
 
   input  logic         core_clk,
   input  logic         core_reset,
+  input  logic         fabric_reset_core,
   input  logic         scan_en,
   input  logic         core_idle,
   output logic         start_pulse,
@@ -51,6 +52,7 @@ module config_sync (
   logic request_rise;
   logic size_check;
   logic size_valid;
+  logic fabric_ready;
   logic decision;
   logic accept;
 
@@ -66,18 +68,40 @@ module config_sync (
   assign accept       = request_rise && decision;
   assign start_pulse  = accept;
 
+  // both resets seen together mean power-up, when the fabric's registers may not yet
+  // have taken their reset values. no start is accepted until the fabric reset pin has
+  // been seen released
+  always_ff @(posedge core_clk) begin
+    if (core_reset && fabric_reset_core) begin
+      fabric_ready <= 1'b0;
+    end else if (!fabric_reset_core) begin
+      fabric_ready <= 1'b1;
+    end
+  end
+
   // the size check is registered in the core, so that the stripe register's crossing
   // ends here and not in every register behind start_pulse. it is held once the
   // synchronized request rises, and the fabric holds the configuration from before the
-  // request, so the verdict equals a check made in the accepting cycle
+  // request, so the verdict equals a check made in the accepting cycle. it also carries
+  // the fabric's readiness: it is cleared in the same cycle as fabric_ready, so that an
+  // overlap of the resets of one edge leaves no start open, and after power-up it is set
+  // only once the synchronized request has been seen low, so that a request raised
+  // before the fabric reset acted is never taken
   always_ff @(posedge core_clk) begin
-    if (!request_sync) begin
+    if (!fabric_ready || (core_reset && fabric_reset_core)) begin
+      size_valid <= 1'b0;
+    end else if (!request_sync) begin
       size_valid <= size_check;
     end
   end
 
   size_check_stable_at_decision: assert property (
-    @(posedge core_clk) disable iff (core_reset !== 1'b0) !request_rise || size_valid == size_check
+    @(posedge core_clk) disable iff (core_reset !== 1'b0)
+      fabric_ready && $past(fabric_ready) && request_rise |-> size_valid == size_check
+  );
+
+  no_accept_before_fabric_reset: assert property (
+    @(posedge core_clk) fabric_ready === 1'b0 |-> !accept
   );
 
   // the verdict is set one cycle before the acknowledge rises, so that the fabric never
@@ -85,7 +109,9 @@ module config_sync (
   always_ff @(posedge core_clk) begin
     request_seen <= request_sync;
     acknowledge  <= request_seen;
-    if (request_rise) begin
+    if (!fabric_ready) begin
+      accepted <= 1'b0;
+    end else if (request_rise) begin
       accepted <= decision;
     end
   end
diff --git a/rtl/dpm_scorer.sv b/rtl/dpm_scorer.sv
index 860a80d..6602315 100644
--- a/rtl/dpm_scorer.sv
+++ b/rtl/dpm_scorer.sv
@@ -60,6 +60,17 @@ module dpm_scorer #(
     .reset       (fabric_reset)
   );
 
+  // the fabric reset pin seen from the core, where both resets together clear the
+  // core's side of the start and status handshakes
+  logic fabric_reset_core;
+
+  reset_synchronizer u_fabric_reset_core_sync (
+    .clk         (core_clk),
+    .reset_n_pin (fabric_rst_n),
+    .test_mode   (test_mode),
+    .reset       (fabric_reset_core)
+  );
+
   // fabric-side configuration registers
   logic [6:0]   reg_width;
   logic [7:0]   reg_height;
@@ -207,6 +218,7 @@ module dpm_scorer #(
     .reg_cost               (reg_cost),
     .core_clk               (core_clk),
     .core_reset             (core_reset),
+    .fabric_reset_core      (fabric_reset_core),
     .scan_en                (scan_en),
     .core_idle              (core_idle),
     .start_pulse            (start_pulse),
@@ -536,6 +548,7 @@ module dpm_scorer #(
   status_sync u_status_sync (
     .core_clk             (core_clk),
     .core_reset           (core_reset),
+    .fabric_reset_core    (fabric_reset_core),
     .scan_en              (scan_en),
     .core_busy            (core_busy),
     .stripe_end           (stripe_done),
diff --git a/rtl/status_sync.sv b/rtl/status_sync.sv
index d270d9f..47ba698 100644
--- a/rtl/status_sync.sv
+++ b/rtl/status_sync.sv
@@ -1,6 +1,7 @@
 module status_sync (
   input  logic        core_clk,
   input  logic        core_reset,
+  input  logic        fabric_reset_core,
   input  logic        scan_en,
   input  logic        core_busy,
   input  logic        stripe_end,
@@ -59,11 +60,17 @@ module status_sync (
   // core reset can put a second stripe end only a few cycles behind the first
   assign publish = pending_count != 2'd0 && copied_sync == toggle;
 
-  // the count and the flag have no reset because the fabric compares against the flag,
-  // and are written as branches so that four-state simulation leaves the unknown
-  // power-up value at the first edges
+  // the count is cleared while both resets are seen together, as at power-up, so that
+  // no stale end is published. either reset alone keeps it, because an end queued
+  // before a core reset is still due. the toggle is never cleared: the fabric's copy
+  // flag follows it through the fabric reset, and a cleared toggle would itself be
+  // taken for a new end once the fabric reset has ended. toggle and count are written
+  // as branches so that four-state simulation leaves the unknown power-up value at the
+  // first edges
   always_ff @(posedge core_clk) begin
-    if (pending_count != 2'd0) begin
+    if (core_reset && fabric_reset_core) begin
+      pending_count <= 2'd0;
+    end else if (pending_count != 2'd0) begin
       pending_count <= pending_count + {1'b0, stripe_end} - {1'b0, publish};
     end else begin
       pending_count <= {1'b0, stripe_end};
