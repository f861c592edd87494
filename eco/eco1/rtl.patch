diff -ru a/slice/qm_arrival_counts_release.sv b/slice/qm_arrival_counts_release.sv
--- a/slice/qm_arrival_counts_release.sv
+++ b/slice/qm_arrival_counts_release.sv
@@ -184,8 +184,9 @@
   assign check_valid = update_valid;
   assign check_port_priority = update_port_priority;
   // With no shared or headroom cell left, nothing would come to repeat the compare, so XOFF
-  // clears whatever the level.
-  assign check_xon = (xon_open[update_port_priority[2:0]] & (shared_usage < {2'b00, level}))
+  // clears whatever the level. The threshold clause also waits for headroom usage to reach zero.
+  assign check_xon = (xon_open[update_port_priority[2:0]] & (shared_usage < {2'b00, level})
+                      & (headroom_usage == '0))
                    | ((shared_usage == '0) & (headroom_usage == '0));
   assign check_headroom_empty = (headroom_usage == '0);
 
