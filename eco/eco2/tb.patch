diff -ru a/qm_tb_pkg.sv b/qm_tb_pkg.sv
--- a/qm_tb_pkg.sv
+++ b/qm_tb_pkg.sv
@@ -33,7 +33,7 @@
   localparam int REG_DROP_CELLS = 'h02A;
   localparam int REG_TRUNCATED = 'h02B;
   localparam int REG_FREE_POINTERS = 'h02C;
-  localparam int REG_SPARE = 'h02D;
+  localparam int REG_LOSSLESS_DROP = 'h02D;
   localparam int REG_XOFF_STATE = 'h030;
   localparam int REG_HEADROOM_OCCUPIED = 'h032;
 
diff -ru a/qm_tb_scoreboard.sv b/qm_tb_scoreboard.sv
--- a/qm_tb_scoreboard.sv
+++ b/qm_tb_scoreboard.sv
@@ -250,6 +250,31 @@
   xon_check_t xon_checks[$];
   xon_release_t xon_releases[$];
 
+  // LOSSLESS_DROP of revision B0 (ECO 2), per slice. Failing lossless cells and clearing writes are
+  // kept as events until a read needs them. Where the bench cannot tell whether or in which order
+  // an event acted, the word is kept as the set of values it may hold, bit 64 * flag + port-priority
+  // of a 128-bit set.
+  typedef struct {
+    int cycle;
+    int pp;
+    bit certain;
+  } drop_fail_t;
+
+  typedef struct {
+    int first;
+    int last;
+    bit certain;
+  } drop_clear_t;
+
+  // A register access acts in one core cycle from this long before the bench started it to the
+  // cycle in which it ended
+  localparam int FLAG_ACCESS_EARLY = 8;
+
+  bit [127:0] drop_flag_base[SLICES];
+  drop_fail_t drop_fails[SLICES][$];
+  drop_clear_t drop_clears[SLICES][$];
+  int lossless_drop_events = 0;
+
   function automatic void fail(string message);
     errors++;
     if (errors <= error_limit) $display("ERROR cycle %0d: %s", cycle, message);
@@ -346,6 +371,11 @@
     end
     for (int l = 0; l < LANES; l++) lane_reads[l].delete();
     for (int a = 0; a < 8192; a++) live_address[a] = 0;
+    for (int s = 0; s < SLICES; s++) begin
+      drop_flag_base[s] = 128'd1;
+      drop_fails[s].delete();
+      drop_clears[s].delete();
+    end
     for (int b = 0; b < SLICES * PORT_PRIORITIES; b++) begin
       xoff_history[b] = '0;
       xoff_arrivals[b].delete();
@@ -923,6 +953,10 @@
       end
     end
 
+    // LOSSLESS_DROP: a lossless cell that passes the Pointers step and fails sets it
+    if (!written && (lossless || cells[id].config_busy) && pointers_high > PORT_RESERVE)
+      note_lossless_fail(slice, d, pp, lossless && !cells[id].config_busy && pointers_low > PORT_RESERVE);
+
     if (cells[id].released) begin
       release_charge(id, 0);
       cells.delete(id);
@@ -1199,6 +1233,117 @@
       if (pp_clears[b][i] < horizon) pp_clears[b].delete(i);
   endfunction
 
+  // LOSSLESS_DROP model
+  function automatic void note_lossless_fail(int slice, int at_cycle, int pp, bit certain);
+    drop_fail_t entry;
+    entry.cycle = at_cycle;
+    entry.pp = pp;
+    entry.certain = certain;
+    drop_fails[slice].push_back(entry);
+    lossless_drop_events++;
+  endfunction
+
+  // A write to the word with bit 31 set, from the cycle the bench started it to the cycle it ended.
+  // One that reg_rst_n cut short may or may not have acted.
+  function automatic void note_lossless_drop_write(logic [15:0] address, logic [31:0] data, int first,
+                                                   bit completed);
+    drop_clear_t entry;
+    if (address[15:12] >= SLICES || address[11:0] != REG_LOSSLESS_DROP || data[31] !== 1'b1) return;
+    entry.first = first;
+    entry.last = cycle;
+    entry.certain = completed;
+    drop_clears[int'(address[15:12])].push_back(entry);
+  endfunction
+
+  // A failing cell: the flag is set, and takes the cell's port-priority if it was clear
+  function automatic bit [127:0] flag_after_fail(bit [127:0] states, drop_fail_t event_);
+    bit [127:0] next;
+    next = '0;
+    for (int p = 0; p < PORT_PRIORITIES; p++) begin
+      if (states[p]) next[PORT_PRIORITIES + event_.pp] = 1;
+      if (states[PORT_PRIORITIES + p]) next[PORT_PRIORITIES + p] = 1;
+    end
+    return event_.certain ? next : (next | states);
+  endfunction
+
+  // A clear: the flag falls and the port-priority stays
+  function automatic bit [127:0] flag_after_clear(bit [127:0] states);
+    return {64'd0, states[127:64] | states[63:0]};
+  endfunction
+
+  // Values that a read of the word may return, for an access from first to last. Failing cells
+  // up to FLAG_ACCESS_EARLY cycles before it are certainly seen, and each later one up to its end
+  // may be. A clear orders the same way against the failing cells around it, and a failing cell
+  // in the clear's own cycle comes after it. The events before the read are then folded into the
+  // base, so every read must wait until the cells up to its end are evaluated.
+  function automatic bit [127:0] lossless_drop_values(int slice, int first, int last);
+    bit [127:0] states;
+    bit [127:0] unclear;
+    bit [127:0] cleared;
+    bit [127:0] values;
+    int from;
+    from = first - FLAG_ACCESS_EARLY;
+    states = drop_flag_base[slice];
+    while (drop_clears[slice].size() > 0 && drop_clears[slice][0].last < from) begin
+      drop_clear_t clear;
+      clear = drop_clears[slice].pop_front();
+      while (drop_fails[slice].size() > 0 && drop_fails[slice][0].cycle < clear.first - FLAG_ACCESS_EARLY)
+        states = flag_after_fail(states, drop_fails[slice].pop_front());
+      unclear = states;
+      cleared = '0;
+      while (drop_fails[slice].size() > 0 && drop_fails[slice][0].cycle <= clear.last) begin
+        drop_fail_t event_;
+        event_ = drop_fails[slice].pop_front();
+        cleared = flag_after_fail(cleared | flag_after_clear(unclear), event_);
+        unclear = flag_after_fail(unclear, event_);
+      end
+      states = cleared | flag_after_clear(unclear) | (clear.certain ? 128'd0 : unclear);
+    end
+    while (drop_fails[slice].size() > 0 && drop_fails[slice][0].cycle < from)
+      states = flag_after_fail(states, drop_fails[slice].pop_front());
+    drop_flag_base[slice] = states;
+    values = states;
+    for (int i = 0; i < drop_fails[slice].size() && drop_fails[slice][i].cycle <= last; i++) begin
+      states = flag_after_fail(states, drop_fails[slice][i]);
+      values |= states;
+    end
+    return values;
+  endfunction
+
+  function automatic string flag_values_text(bit [127:0] values);
+    string text;
+    int shown;
+    text = "";
+    shown = 0;
+    for (int v = 0; v < 128; v++) begin
+      if (!values[v]) continue;
+      if (shown == 4) begin
+        text = {text, " or others"};
+        break;
+      end
+      text = {text, (shown > 0) ? " or " : "", $sformatf("%h", {v[6], 25'd0, v[5:0]})};
+      shown++;
+    end
+    return text;
+  endfunction
+
+  // A read of the word, checked once every cell up to the read's end has been evaluated
+  function automatic void check_lossless_drop(int slice, int first, int last, logic [31:0] data, string what);
+    bit [127:0] values;
+    int value;
+    if (cycle < last + EVALUATE_DELAY + 1) fail($sformatf("%s: LOSSLESS_DROP read judged too early", what));
+    values = lossless_drop_values(slice, first, last);
+    if ($isunknown(data) || data[30:6] != '0) begin
+      fail($sformatf("%s: LOSSLESS_DROP of slice %0d reads %h, where the scoreboard allows %s", what, slice, data,
+                     flag_values_text(values)));
+      return;
+    end
+    value = int'(data[31]) * PORT_PRIORITIES + int'(data[5:0]);
+    if (!values[value])
+      fail($sformatf("%s: LOSSLESS_DROP of slice %0d reads %h, where the scoreboard allows %s", what, slice, data,
+                     flag_values_text(values)));
+  endfunction
+
   // Per cycle
   always @(posedge clk) begin
     cycle = cycle + 1;
diff -ru a/runs.txt b/runs.txt
--- a/runs.txt
+++ b/runs.txt
@@ -1,5 +1,5 @@
 +test=workload +seed=1
-+test=model +case=tests/cases/pool_pressure,tests/cases/drop_precedence,tests/cases/headroom_xoff,tests/cases/incast,tests/cases/truncation,tests/cases/register_defaults
++test=model +case=tests/cases/pool_pressure,tests/cases/drop_precedence,tests/cases/b0/headroom_xoff,tests/cases/incast,tests/cases/truncation,tests/cases/register_defaults
 +test=pool_pressure +seed=2
 +test=incast +seed=3
 +test=pointer_exhaustion +seed=4
diff -ru a/thika_qm_tb.sv b/thika_qm_tb.sv
--- a/thika_qm_tb.sv
+++ b/thika_qm_tb.sv
@@ -261,13 +261,16 @@
     logic [31:0] data;
     bit completed;
     bit setting;
+    int first;
     forever begin
       while (register_requests.size() == 0) @(register_pushed);
       request = register_requests.pop_front();
       setting = request.write && is_setting(request.address);
       if (setting) u_scoreboard.config_busy = 1;
+      first = u_scoreboard.cycle;
       u_host.access(request.write, request.address, request.data, data, completed);
       if (completed && request.write) u_scoreboard.note_register_write(request.address, request.data);
+      if (request.write) u_scoreboard.note_lossless_drop_write(request.address, request.data, first, completed);
       if (setting) begin
         step(8);
         u_scoreboard.config_busy = 0;
@@ -394,6 +397,9 @@
   task automatic end_checks();
     logic [31:0] data;
     int reads;
+    logic [31:0] flag_data[SLICES];
+    int flag_first[SLICES];
+    int flag_last[SLICES];
 
     // Slices that saw no descriptor and queues beyond the first few are left out to keep runs short
     for (int s = 0; s < SLICES; s++) begin
@@ -406,6 +412,18 @@
       expect_register(slice_address(s, REG_DROP_CELLS), u_scoreboard.expected_drops[s], $sformatf("slice %0d DROP_CELLS", s));
       expect_register(slice_address(s, REG_TRUNCATED), u_scoreboard.expected_truncated[s], $sformatf("slice %0d TRUNCATED", s));
     end
+    for (int s = 0; s < SLICES; s++) begin
+      if (u_scoreboard.descriptors_count[s] == 0) continue;
+      flag_first[s] = u_scoreboard.cycle;
+      read_register(slice_address(s, REG_LOSSLESS_DROP), flag_data[s]);
+      flag_last[s] = u_scoreboard.cycle;
+    end
+    step(EVALUATE_MARGIN);
+    for (int s = 0; s < SLICES; s++) begin
+      if (u_scoreboard.descriptors_count[s] == 0) continue;
+      u_scoreboard.check_lossless_drop(s, flag_first[s], flag_last[s], flag_data[s], $sformatf("slice %0d at the end", s));
+    end
+    $display("LOSSLESS_DROP: %0d lossless cells failed past the Pointers step in the run", u_scoreboard.lossless_drop_events);
     expect_register(top_address(REG_POOL_USED), 0, "POOL_USED");
     expect_register(top_address(REG_POOL_FREE), pool_free(u_scoreboard.cfg_pool_size, 0), "POOL_FREE");
     reads = 0;
@@ -506,6 +524,32 @@
     $display("%s: %0d port-priorities of slice %0d occupy headroom", what, set, slice);
   endtask
 
+  // LOSSLESS_DROP (revision B0) against the scoreboard's model, judged once the cells up to the
+  // read's end are evaluated, and where a directed test knows it, against its exact value
+  task automatic check_lossless_drop(int slice, string what, output logic [31:0] data);
+    int first;
+    int last;
+    first = u_scoreboard.cycle;
+    read_register(slice_address(slice, REG_LOSSLESS_DROP), data);
+    last = u_scoreboard.cycle;
+    step(EVALUATE_MARGIN);
+    u_scoreboard.check_lossless_drop(slice, first, last, data, what);
+  endtask
+
+  task automatic expect_lossless_drop(int slice, logic [31:0] expected, string what);
+    logic [31:0] data;
+    check_lossless_drop(slice, what, data);
+    if (data !== expected)
+      fail($sformatf("%s: LOSSLESS_DROP of slice %0d reads %h, expected %h", what, slice, data, expected));
+  endtask
+
+  // The guaranteed and headroom cells of a lossless port-priority, and 'extra' cells more that
+  // find both full. With the pool at its guard no cell goes to shared.
+  task automatic send_to_headroom(int slice, int port, int egress_port, int priority_, int extra);
+    for (int i = 0; i < RESET_GUARANTEED + RESET_HEADROOM + extra; i++)
+      send_packet(slice, port, egress_port, priority_, 64, 0, 0);
+  endtask
+
   // Workload: every slice loaded, many queues, all four lanes requesting
   task automatic test_workload();
     int start_cycle;
@@ -1043,6 +1087,35 @@
     u_scoreboard.lossless_failures_allowed = 1;
   endtask
 
+  // lossless_at_pointers (revision B0, ECO 2): lossless cells that fail at the Pointers step do not
+  // set LOSSLESS_DROP. While slice 0 is out of pointers and none is released, port 7 leaves the
+  // random traffic once its packet is closed and sends 8 lossless single-cell packets of port-
+  // priority 59, which must all fail. After the drain, with the pool at its guard, port-priority
+  // 60 fails at the headroom step, and the word must read 8000003C: a flag that a failure at the
+  // Pointers step had set would hold 59.
+  task automatic lossless_at_pointers();
+    int failures;
+    while (u_ingress.in_packet[0][7]) step(1);
+    u_ingress.port_enable[0][7] = 0;
+    failures = u_scoreboard.lossless_failures;
+    for (int i = 0; i < 8; i++) send_packet(0, 7, 30, 3, 64, 0, 1);
+    wait_sent();
+    if (u_scoreboard.lossless_failures - failures != 8)
+      fail($sformatf("lossless_at_pointers: %0d of 8 lossless cells failed, the pointers were not exhausted",
+                     u_scoreboard.lossless_failures - failures));
+    u_ingress.port_enable[0][7] = 1;
+  endtask
+
+  task automatic lossless_after_pointers();
+    u_scheduler.auto_enable = 0;
+    write_register(top_address(REG_POOL_SIZE), POOL_GUARD);
+    send_to_headroom(0, 7, 30, 4, 1);
+    wait_sent();
+    expect_lossless_drop(0, 32'h8000_003C, "lossless_at_pointers: a headroom drop after drops at the Pointers step");
+    write_register(top_address(REG_POOL_SIZE), RESET_POOL_SIZE);
+    drain(5000);
+  endtask
+
   // R4 and R16: pointer exhaustion with every port mid-packet
   task automatic test_pointer_exhaustion();
     write_register(slice_address(0, REG_GUARANTEED + 0), 16'hFFFF);
@@ -1056,6 +1129,7 @@
     u_ingress.random_enable = 1;
     step(600);
     if (u_scoreboard.expected_truncated[0] == 0) fail("no packet was truncated at pointer exhaustion");
+    lossless_at_pointers();
 
     // Near empty: pushes and pops in the same cycles
     for (int q = 0; q < QUEUES; q++) u_scheduler.queue_allowed[q] = (q % PRIORITIES == 0);
@@ -1065,6 +1139,7 @@
     u_scheduler.lane_percent = 100;
     stop_traffic();
     drain(40000);
+    lossless_after_pointers();
     end_checks();
   endtask
 
@@ -1543,18 +1618,67 @@
                      u_scoreboard.expected_drops[1] - drops));
     u_scheduler.auto_enable = 0;
     drain(20000);
+
+    // The egress port, priority and precedence of a packet are its first cell's: the later cells
+    // of a packet on port 3 of slice 0 carry other fields, and all its cells must be answered in
+    // its first cell's queue. Nor is ing_desc a descriptor while ing_valid is low: between the
+    // cells of a packet on port 4 it shows a first cell of port 4 for another queue.
+    send_now(0, ingress_descriptor(9, 1, 3, 1, 0, 256, 0));
+    for (int i = 1; i < 4; i++) send_now(0, ingress_descriptor(30 - i, 6, 3, 0, i == 3, 256, 3));
+    send_now(0, ingress_descriptor(10, 1, 4, 1, 0, 256, 0));
+    u_ingress.directed[0].push_back(ingress_descriptor(28, 6, 4, 1, 1, 256, 3));
+    u_ingress.directed_idle[0].push_back(1);
+    for (int i = 1; i < 3; i++) send_now(0, ingress_descriptor(10, 1, 4, 0, i == 2, 256, 0));
+    wait_sent();
+    drain(2000);
+    if (u_scoreboard.answered[9 * PRIORITIES + 1] != 4 || u_scoreboard.answered[10 * PRIORITIES + 1] != 3)
+      fail($sformatf("%0d of 4 and %0d of 3 cells of two packets answered in their first cells' queues",
+                     u_scoreboard.answered[9 * PRIORITIES + 1], u_scoreboard.answered[10 * PRIORITIES + 1]));
+    lossless_drop_clear();
     end_checks();
   endtask
 
+  // lossless_drop_clear (revision B0, ECO 2): a clear of LOSSLESS_DROP meets a lossless drop in
+  // its cycle. On slice 3, with the pool at its guard, port-priority 3 sets the flag and port-
+  // priority 12 fills its headroom. Cells of port-priority 12 then fail in every cycle from before
+  // a clearing write until after it, so that one of them meets the clear: the flag must end set
+  // with port-priority 12. The lossy drops above leave slices 1 and 2 clear, which end_checks reads.
+  task automatic lossless_drop_clear();
+    u_scheduler.auto_enable = 0;
+    write_register(top_address(REG_POOL_SIZE), POOL_GUARD);
+    send_to_headroom(3, 0, 20, 3, 1);
+    send_to_headroom(3, 1, 21, 4, 0);
+    wait_sent();
+    expect_lossless_drop(3, 32'h8000_0003, "before a clear among lossless drops");
+    for (int i = 0; i < 160; i++) send_packet(3, 1, 21, 4, 64, 0, 0);
+    step(30);
+    write_register(slice_address(3, REG_LOSSLESS_DROP), 32'h8000_0000);
+    if (u_ingress.directed[3].size() == 0) fail("lossless_drop_clear: the drops ended before the clear did");
+    wait_sent();
+    expect_lossless_drop(3, 32'h8000_000C, "a clear among lossless drops in every cycle");
+    write_register(top_address(REG_POOL_SIZE), RESET_POOL_SIZE);
+    drain(5000);
+  endtask
+
   // R8: core reset alone in mid-traffic with port-priorities in XOFF
   task automatic test_reset_core();
     logic [31:0] data;
     bit completed;
+    logic [31:0] flag_data;
+    bit flag_completed;
     int rise;
     int paused;
     u_scoreboard.lossless_failures_allowed = 0;
     write_register(slice_address(0, REG_GUARANTEED + 0), 9);
 
+    // LOSSLESS_DROP (revision B0) set on every slice, by port-priority 8 * (4 + s) + 4 of slice s
+    u_scoreboard.lossless_failures_allowed = 1;
+    write_register(top_address(REG_POOL_SIZE), POOL_GUARD);
+    for (int s = 0; s < SLICES; s++) send_to_headroom(s, 4 + s, 24 + s, 4, 1);
+    wait_sent();
+    write_register(top_address(REG_POOL_SIZE), RESET_POOL_SIZE);
+    u_scoreboard.lossless_failures_allowed = 0;
+
     // Congest two lossless port-priorities per slice while other ports run
     for (int s = 0; s < SLICES; s++) begin
       u_ingress.configure_port(s, 0, 8'h08, 32'h0000_0800, 256, 1024, 0);
@@ -1571,18 +1695,23 @@
     paused = 0;
     for (int b = 0; b < 256; b++) paused += xoff[b];
     $display("%0d port-priorities in XOFF before the core reset", paused);
+    expect_lossless_drop(0, 32'h8000_0024, "in mid-traffic before the core reset");
 
-    // Reset in mid-traffic, with a register read raised while the core is in reset
+    // Reset in mid-traffic, with a read of LOSSLESS_DROP raised while the core is in reset, and
+    // a setting read after it
     @(negedge clk);
     rst_n = 0;
     access_done = 0;
     fork
       begin
+        u_host.access(0, slice_address(0, REG_LOSSLESS_DROP), '0, flag_data, flag_completed);
+        if (!flag_completed || flag_data !== 0)
+          fail($sformatf("LOSSLESS_DROP read raised during the core reset returned %h, not its reset value 0", flag_data));
+        if (u_scoreboard.in_reset) fail("register read acknowledged while the core is in reset");
         u_host.access(0, slice_address(0, REG_GUARANTEED + 0), '0, data, completed);
         access_done = 1;
         if (!completed || data !== RESET_GUARANTEED)
-          fail($sformatf("register read raised during the core reset returned %h", data));
-        if (u_scoreboard.in_reset) fail("register read acknowledged while the core is in reset");
+          fail($sformatf("register read after the core reset returned %h", data));
       end
     join_none
     step(6);
@@ -1630,7 +1759,15 @@
     logic [31:0] data;
     bit completed;
     int writes_before;
+    int first;
+    int last;
     u_scoreboard.drops_allowed = 0;
+
+    // LOSSLESS_DROP (revision B0) set on slice 1 by port-priority 19 before the traffic
+    write_register(top_address(REG_POOL_SIZE), POOL_GUARD);
+    send_to_headroom(1, 2, 24, 3, 1);
+    wait_sent();
+    write_register(top_address(REG_POOL_SIZE), RESET_POOL_SIZE);
     for (int s = 0; s < SLICES; s++) begin
       for (int p = 0; p < PORTS; p++) u_ingress.configure_port(s, p, 8'h7F, 32'hFFFF_FFFF, 128, 1518, 0);
       u_ingress.load_percent[s] = 80;
@@ -1657,9 +1794,16 @@
     if (completed) fail("the access cut by reg_rst_n completed");
     reg_rst_n = 1;
 
-    // A request raised in the first reg_clk cycle after the reset
+    // A request raised in the first reg_clk cycle after the reset: LOSSLESS_DROP, which the core
+    // kept, then a setting
+    first = u_scoreboard.cycle;
+    u_host.access(0, slice_address(1, REG_LOSSLESS_DROP), '0, data, completed);
+    last = u_scoreboard.cycle;
+    if (!completed || data !== 32'h8000_0013) fail($sformatf("LOSSLESS_DROP read first after reg_rst_n returned %h", data));
+    step(EVALUATE_MARGIN);
+    u_scoreboard.check_lossless_drop(1, first, last, data, "first access after reg_rst_n");
     u_host.access(0, slice_address(1, REG_LOSSLESS), '0, data, completed);
-    if (!completed || data !== RESET_LOSSLESS) fail($sformatf("first access after reg_rst_n read %h", data));
+    if (!completed || data !== RESET_LOSSLESS) fail($sformatf("LOSSLESS read after reg_rst_n returned %h", data));
     read_register(slice_address(3, REG_GUARANTEED + 7), data);
     if (data !== 11 && data !== RESET_GUARANTEED) fail($sformatf("setting written across reg_rst_n reads %h", data));
     write_register(slice_address(3, REG_GUARANTEED + 7), RESET_GUARANTEED);
@@ -1689,7 +1833,7 @@
       expect_register(slice_address(s, REG_DROP_CELLS), 0, "DROP_CELLS reset");
       expect_register(slice_address(s, REG_TRUNCATED), 0, "TRUNCATED reset");
       expect_register(slice_address(s, REG_FREE_POINTERS), POINTERS, "FREE_POINTERS reset");
-      expect_register(slice_address(s, REG_SPARE), 0, "spare word reset");
+      expect_register(slice_address(s, REG_LOSSLESS_DROP), 0, "LOSSLESS_DROP reset");
       for (int w = 0; w < 4; w++) expect_register(slice_address(s, REG_XOFF_STATE + w), 0, "XOFF_STATE and HEADROOM_OCCUPIED reset");
     end
     expect_register(top_address(REG_POOL_SIZE), RESET_POOL_SIZE, "POOL_SIZE reset");
@@ -1720,15 +1864,15 @@
     write_register(slice_address(1, REG_XON + 2), RESET_XON);
     write_register(slice_address(1, REG_HEADROOM + 2), RESET_HEADROOM);
 
-    // Read-only words, the spare word and unlisted addresses
+    // Read-only words, a clear of LOSSLESS_DROP with no drop, and unlisted addresses
     write_register(slice_address(2, REG_FREE_POINTERS), 32'h0000_0123);
     expect_register(slice_address(2, REG_FREE_POINTERS), POINTERS, "FREE_POINTERS after a write");
     write_register(slice_address(2, REG_XOFF_STATE), 32'hFFFF_FFFF);
     expect_register(slice_address(2, REG_XOFF_STATE), 0, "XOFF_STATE after a write");
     write_register(slice_address(2, REG_HEADROOM_OCCUPIED + 1), 32'hFFFF_FFFF);
     expect_register(slice_address(2, REG_HEADROOM_OCCUPIED + 1), 0, "HEADROOM_OCCUPIED after a write");
-    write_register(slice_address(2, REG_SPARE), 32'hFFFF_FFFF);
-    expect_register(slice_address(2, REG_SPARE), 0, "spare word after a write");
+    write_register(slice_address(2, REG_LOSSLESS_DROP), 32'hFFFF_FFFF);
+    expect_register(slice_address(2, REG_LOSSLESS_DROP), 0, "LOSSLESS_DROP after a clear");
     write_register(top_address(REG_POOL_USED), 32'h0000_0100);
     expect_register(top_address(REG_POOL_USED), 0, "POOL_USED after a write");
     write_register(top_address(REG_POOL_FREE), 32'h0000_0100);
@@ -1821,9 +1965,50 @@
     expect_register(slice_address(3, REG_HEADROOM + 0), 'h44, "HEADROOM[0] among written settings");
     for (int r = 1; r < PRIORITIES; r++)
       expect_register(slice_address(3, REG_GUARANTEED + r), RESET_GUARANTEED, "GUARANTEED of a priority not written");
+    lossless_drop_flag();
     end_checks();
   endtask
 
+  // lossless_drop_flag (revision B0, ECO 2): LOSSLESS_DROP set, kept, cleared and read on every
+  // slice. With the pool at its guard, port-priority A of each slice fails first and B later,
+  // A and B differing per slice: 11 and 20 on slice 0, 28 and 3, 43 and 60, 52 and 11.
+  task automatic lossless_drop_flag();
+    int port_a[SLICES] = '{1, 3, 5, 6};
+    int port_b[SLICES] = '{2, 0, 7, 1};
+    int priority_a[SLICES] = '{3, 4, 3, 4};
+    int priority_b[SLICES] = '{4, 3, 4, 3};
+    u_scheduler.auto_enable = 0;
+    write_register(top_address(REG_POOL_SIZE), POOL_GUARD);
+    for (int s = 0; s < SLICES; s++) begin
+      send_to_headroom(s, port_a[s], 20, priority_a[s], 1);
+      send_to_headroom(s, port_b[s], 21, priority_b[s], 1);
+    end
+    wait_sent();
+    for (int s = 0; s < SLICES; s++)
+      expect_lossless_drop(s, 32'h8000_0000 | (port_a[s] * PRIORITIES + priority_a[s]), "first lossless drop of the slice");
+
+    // A write with bit 31 set clears the flag and keeps the port-priority; one with bit 31 low
+    // changes nothing
+    write_register(slice_address(0, REG_LOSSLESS_DROP), 32'h8000_0000);
+    write_register(slice_address(1, REG_LOSSLESS_DROP), 32'h7FFF_FFFF);
+    expect_lossless_drop(0, 32'h0000_000B, "after a clear");
+    expect_lossless_drop(1, 32'h8000_001C, "after a write with bit 31 low");
+
+    // Lossy drops at a full guarantee, and a later cell without an open packet on port 1, whose
+    // last packet was lossless, leave the clear flag alone
+    for (int i = 0; i <= RESET_GUARANTEED; i++) send_packet(0, 3, 22, 0, 64, 0, 0);
+    send_now(0, ingress_descriptor(20, 3, 1, 0, 1, 64, 0));
+    wait_sent();
+    expect_lossless_drop(0, 32'h0000_000B, "after lossy drops and a cell without an open packet");
+
+    // The next lossless drop sets the flag with its own port-priority
+    send_packet(0, 2, 21, 4, 64, 0, 0);
+    wait_sent();
+    expect_lossless_drop(0, 32'h8000_0014, "first lossless drop after the clear");
+    write_register(top_address(REG_POOL_SIZE), RESET_POOL_SIZE);
+    drain(5000);
+  endtask
+
   // Main. Every test runs in a process of its own, which keeps the compiled
   // bench small.
   bit started = 0;
