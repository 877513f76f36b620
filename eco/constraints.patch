diff --git a/constraints/func.sdc b/constraints/func.sdc
index e20deed..1989d7c 100644
--- a/constraints/func.sdc
+++ b/constraints/func.sdc
@@ -83,7 +83,11 @@ set core_to_fabric [get_pins {
   u_status_sync.status_part_error*/D
   u_status_sync.status_root_error*/D
 }]
-set reset_stages [get_pins {u_core_reset_sync.*_stage*/D u_fabric_reset_sync.*_stage*/D}]
+set reset_stages [get_pins {
+  u_core_reset_sync.*_stage*/D
+  u_fabric_reset_sync.*_stage*/D
+  u_fabric_reset_core_sync.*_stage*/D
+}]
 
 # clock crossings
 # the clocks are asynchronous, and every crossing is a two-flop synchronizer or data
@@ -112,7 +116,8 @@ if {[llength $lockups] > 0} {
 
 # resets
 # the reset pins are asynchronous and feed the first flop of their
-# reset_synchronizer while test_mode is low, so they are bounded like a crossing.
+# reset_synchronizers while test_mode is low, so they are bounded like a crossing.
+# fabric_rst_n has a second synchronizer on the core clock.
 # the bound also ends on the second flop, which takes the pin in test mode, because
 # the timer keeps that arc of the mux with test_mode at 0.
 set_max_delay 909 -ignore_clock_latency -from [get_ports {core_rst_n fabric_rst_n}] -to $reset_stages
