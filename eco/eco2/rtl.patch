diff -ru a/slice/qm_arrival_registers.sv b/slice/qm_arrival_registers.sv
--- a/slice/qm_arrival_registers.sv
+++ b/slice/qm_arrival_registers.sv
@@ -23,6 +23,8 @@
 
   input  logic                               count_drop,
   input  logic                               count_truncated,
+  input  logic                               lossless_fail,
+  input  logic [5:0]                         fail_port_priority,
   input  logic [11:0]                        free_pointers,
   input  logic [PORT_PRIORITIES-1:0]         xoff_state,
   input  logic [PORT_PRIORITIES-1:0]         headroom_occupied
@@ -39,6 +41,7 @@
   localparam logic [11:0] ADDR_DROP_CELLS = 12'h02A;
   localparam logic [11:0] ADDR_TRUNCATED = 12'h02B;
   localparam logic [11:0] ADDR_FREE_POINTERS = 12'h02C;
+  localparam logic [11:0] ADDR_LOSSLESS_DROP = 12'h02D;
   localparam logic [11:0] ADDR_XOFF_STATE = 12'h030;
   localparam logic [11:0] ADDR_HEADROOM_OCCUPIED = 12'h032;
 
@@ -180,6 +183,26 @@
     end
   end
 
+  // Lossless-drop flag, sticky
+  // A clear and a drop in one cycle leave the flag set with the port-priority of that drop.
+  logic       lossless_drop;
+  logic [5:0] lossless_drop_port_priority;
+  logic       clear_lossless_drop;
+
+  assign clear_lossless_drop = write_strobe & (request_address == ADDR_LOSSLESS_DROP) & request_data[31];
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      lossless_drop <= 1'b0;
+      lossless_drop_port_priority <= '0;
+    end else begin
+      lossless_drop <= lossless_fail | (lossless_drop & ~clear_lossless_drop);
+      if (lossless_fail && (!lossless_drop || clear_lossless_drop)) begin
+        lossless_drop_port_priority <= fail_port_priority;
+      end
+    end
+  end
+
   // Read mux
   logic [CFG_DATA_WIDTH-1:0] read_value;
 
@@ -210,6 +233,12 @@
     end
   end
 
+  // The flag's word joins the read data after the mux, so that B0 leaves the mux as it is.
+  (* keep *) logic [CFG_DATA_WIDTH-1:0] lossless_drop_value;
+
+  assign lossless_drop_value = (request_address == ADDR_LOSSLESS_DROP)
+                             ? {lossless_drop, 25'd0, lossless_drop_port_priority} : '0;
+
   // Answer, two cycles after the request
   // Read data is zero outside an answer, so the bus can be merged with a plain OR.
   always_ff @(posedge clk) begin
@@ -218,7 +247,7 @@
       cfg_rdata <= '0;
     end else begin
       cfg_ack <= request;
-      cfg_rdata <= request ? read_value : '0;
+      cfg_rdata <= request ? (read_value | lossless_drop_value) : '0;
     end
   end
 
diff -ru a/slice/qm_slice_arrival.sv b/slice/qm_slice_arrival.sv
--- a/slice/qm_slice_arrival.sv
+++ b/slice/qm_slice_arrival.sv
@@ -70,6 +70,8 @@
   logic [11:0]                 shared_reserve;
   logic                        decision_drop;
   logic                        decision_truncate;
+  logic                        lossless_fail;
+  logic [5:0]                  lossless_fail_port_priority;
   logic [PORT_PRIORITIES-1:0]  headroom_occupied;
 
   qm_arrival_registers u_registers (
@@ -91,6 +93,8 @@
     .shared_reserve    (shared_reserve),
     .count_drop        (decision_drop),
     .count_truncated   (decision_truncate),
+    .lossless_fail     (lossless_fail),
+    .fail_port_priority (lossless_fail_port_priority),
     .free_pointers     (free_pointers),
     .xoff_state        (xoff),
     .headroom_occupied (headroom_occupied)
@@ -487,6 +491,10 @@
   assign truncate = fail & ~lookup_first;
   assign drop = dropped_unchecked | (fail & lookup_first);
 
+  // A lossless cell that passes the pointer check and fails reaches the headroom step.
+  assign lossless_fail = fail & pointers_ok & lookup_lossless;
+  assign lossless_fail_port_priority = lookup_port_priority;
+
   // XOFF set, on shared usage after the charge
   logic shared_at_level;
   logic shared_positive;
