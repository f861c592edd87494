diff -ru a/qm_tb_scoreboard.sv b/qm_tb_scoreboard.sv
--- a/qm_tb_scoreboard.sv
+++ b/qm_tb_scoreboard.sv
@@ -999,6 +999,7 @@
   // the lowest usage, since the release may be decided before their charge.
   // The free pointers of the may-clear compare are known once every pointer
   // that the compare may have seen is released, in judge_xon_releases.
+  // Revision B0 (ECO 1): the threshold clause also needs H at zero afterwards.
   function automatic void judge_release(int id, bit plan_must);
     int slice;
     int pp;
@@ -1046,7 +1047,7 @@
     end
     pool_bounds(cycle, used_low, used_high);
     level_low = xon_level(slice, r, pool_free(cfg_pool_size, used_high + unevaluated));
-    if ((s_high == 0 && h_high == 0) || s_high < level_low) begin
+    if ((s_high == 0 && h_high == 0) || (s_high < level_low && h_high == 0)) begin
       check.bit_index = b;
       check.slice = slice;
       check.answer_cycle = answer;
@@ -1071,7 +1072,7 @@
       level_high = xon_level(entry.slice, entry.priority_, pool_free(cfg_pool_size, used_low));
       xon_pointer_bounds(entry.slice, entry.answer_cycle, free_low, free_high);
       may = (entry.s_low <= 0 && entry.h_low <= 0)
-            || (entry.s_low < level_high
+            || (entry.s_low < level_high && entry.h_low <= 0
                 && free_high > cfg_shared_reserve[entry.slice] + xon_gap(entry.slice, entry.priority_));
       if (may || entry.busy) pp_clears[entry.bit_index].push_back(entry.answer_cycle);
     end
diff -ru a/thika_qm_tb.sv b/thika_qm_tb.sv
--- a/thika_qm_tb.sv
+++ b/thika_qm_tb.sv
@@ -1106,6 +1106,7 @@
     stop_traffic();
     drain(30000);
     xon_empty_pool();
+    xon_headroom();
     xon_reserve();
     end_checks();
   endtask
@@ -1204,6 +1205,107 @@
     write_register(slice_address(0, REG_GUARANTEED + 4), RESET_GUARANTEED);
   endtask
 
+  // Releases a queue's cells one at a time. XOFF must still be high 6 cycles after every answer.
+  task automatic release_keeping_xoff(int queue, int count, int bit_index, string what);
+    int target;
+    int answer;
+    int waited;
+    for (int i = 0; i < count; i++) begin
+      target = u_scoreboard.answered[queue] + 1;
+      u_scheduler.request(0, queue);
+      waited = 0;
+      while (u_scoreboard.answered[queue] < target && waited < 200) begin
+        step(1);
+        waited++;
+      end
+      if (u_scoreboard.answered[queue] < target) begin
+        fail($sformatf("%s: queue %0d not answered", what, queue));
+        return;
+      end
+      answer = u_scoreboard.last_answer_cycle[queue];
+      while (u_scoreboard.cycle < answer + XOFF_DELAY) step(1);
+      if (u_scoreboard.history_bit(bit_index, answer + XOFF_DELAY) !== 1'b1)
+        fail($sformatf("%s: xoff[%0d] low %0d cycles after the answer of cycle %0d, with headroom cells queued",
+                       what, bit_index, XOFF_DELAY, answer));
+      step(4);
+    end
+  endtask
+
+  // xon_first_entry: the XON check of port-priority 0 through the first entry of the slice's flop
+  // copies of the admitted counts, which an entry left toggling between writes would show only on
+  // every other cycle. With the pool empty, port-priority 0 of slice 2, lossless with no
+  // guarantee, sends one cell to headroom, which raises XOFF, and its release must clear XOFF. The
+  // second round requests the release one cycle later after its cell than the first, so that one
+  // of the two releases reads the entry at either parity.
+  task automatic xon_first_entry();
+    int queue;
+    int target;
+    queue = 18 * PRIORITIES + 0;
+    write_register(slice_address(2, REG_LOSSLESS), RESET_LOSSLESS | 1);
+    write_register(slice_address(2, REG_GUARANTEED + 0), 0);
+    for (int round = 0; round < 2; round++) begin
+      send_now(2, ingress_descriptor(18, 0, 0, 1, 1, 64, 0));
+      step(20 + round);
+      target = u_scoreboard.answered[queue] + 1;
+      u_scheduler.request(0, queue);
+      if (xoff[2 * PORT_PRIORITIES] !== 1'b1) fail("xon_first_entry: the headroom cell did not raise XOFF");
+      while (u_scoreboard.answered[queue] < target) step(1);
+      while (u_scoreboard.cycle < u_scoreboard.last_answer_cycle[queue] + XOFF_DELAY) step(1);
+      if (u_scoreboard.history_bit(2 * PORT_PRIORITIES, u_scoreboard.last_answer_cycle[queue] + XOFF_DELAY) !== 1'b0)
+        fail($sformatf("xon_first_entry: xoff[%0d] still high %0d cycles after the answer of cycle %0d, the last release",
+                       2 * PORT_PRIORITIES, XOFF_DELAY, u_scoreboard.last_answer_cycle[queue]));
+      step(20);
+    end
+  endtask
+
+  // xon_headroom (revision B0, ECO 1): XON also waits for headroom usage to reach zero. Each kind
+  // of cell goes to a queue of its own, so that the releases come in a chosen order.
+  task automatic xon_headroom();
+    int bit_index;
+    int queue_g;
+    int queue_s;
+    int queue_h;
+    u_scheduler.auto_enable = 0;
+    xon_first_entry();
+
+    // R26 with the pool recovering. With the pool empty, as xon_empty_pool leaves it, a lossless
+    // port-priority fills its guarantee and its next 6 cells go to headroom and raise XOFF. The
+    // pool then recovers, which takes the effective XON level to 48, above S = 0. No guaranteed
+    // release may clear XOFF while headroom holds cells, and of the headroom releases only the
+    // last, which leaves S = H = 0, clears it.
+    bit_index = 3 * PRIORITIES + 4;
+    queue_g = 13 * PRIORITIES + 4;
+    queue_h = 14 * PRIORITIES + 4;
+    for (int i = 0; i < RESET_GUARANTEED; i++) send_packet(0, 3, 13, 4, 64, 0, 1);
+    for (int i = 0; i < 6; i++) send_packet(0, 3, 14, 4, 64, 0, 1);
+    wait_sent();
+    if (xoff[bit_index] !== 1'b1) fail("xon_headroom: the first headroom cell did not raise XOFF");
+    write_register(top_address(REG_POOL_SIZE), RESET_POOL_SIZE);
+    release_keeping_xoff(queue_g, RESET_GUARANTEED, bit_index, "xon_headroom, guaranteed queue");
+    release_watching_xoff(queue_h, 6, bit_index, "xon_headroom, headroom queue");
+
+    // S below the XON level with H above zero. Slice 1's priority 4 at alpha 7 has a shared limit
+    // of 13 cells, and with XON at 60 the gap is 4, so the effective XON level is 9. A port-priority
+    // takes its 4 guaranteed cells, 13 shared cells, which raise XOFF, and 3 headroom cells. The
+    // releases that take S from 13 to 8, below the XON level, must keep XOFF while H is 3. Of the
+    // headroom releases that follow, the one that leaves H = 0, with S still at 8, clears it.
+    bit_index = 1 * PORT_PRIORITIES + 2 * PRIORITIES + 4;
+    queue_g = 15 * PRIORITIES + 4;
+    queue_s = 16 * PRIORITIES + 4;
+    queue_h = 17 * PRIORITIES + 4;
+    write_register(slice_address(1, REG_ALPHA + 4), 7);
+    write_register(slice_address(1, REG_XON + 4), 60);
+    for (int i = 0; i < RESET_GUARANTEED; i++) send_packet(1, 2, 15, 4, 64, 0, 1);
+    for (int i = 0; i < 13; i++) send_packet(1, 2, 16, 4, 64, 0, 1);
+    for (int i = 0; i < 3; i++) send_packet(1, 2, 17, 4, 64, 0, 1);
+    wait_sent();
+    if (xoff[bit_index] !== 1'b1) fail("xon_headroom: shared and headroom cells did not raise XOFF");
+    release_keeping_xoff(queue_s, 5, bit_index, "xon_headroom, shared queue");
+    release_watching_xoff(queue_h, 3, bit_index, "xon_headroom, headroom queue after the shared releases");
+    drain(2000);
+    u_scheduler.auto_enable = 0;
+  endtask
+
   // xon_reserve: lossy cells hold the free pointers at SHARED_RESERVE while the pool is large. XOFF
   // must hold over a release that leaves S below XON, or the sender's next round trip overflows the
   // headroom. The settings keep the reserve rule, which needs 1,448 here.
