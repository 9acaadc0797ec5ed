diff --git a/rtl/voq_apb_regs.sv b/rtl/voq_apb_regs.sv
index d0c4fb6..3610b21 100644
--- a/rtl/voq_apb_regs.sv
+++ b/rtl/voq_apb_regs.sv
@@ -23,6 +23,7 @@ module voq_apb_regs #(
     input  logic        event_bad_beat,
     input  logic        event_cell_out,
     input  logic [27:0] queue_status,
+    input  logic        hbm_held,
     output logic [7:0]  hbm_base,
     output logic [5:0]  queue_select
 );
@@ -46,6 +47,8 @@ module voq_apb_regs #(
     logic        listed;
     logic        writable;
     logic        error;
+    logic        refused;
+    logic        base_open;          // no burst held in HBM at the last edge
     logic [31:0] read_value;
     logic        write_enable;
     logic [1:0]  status_clear;
@@ -127,7 +130,17 @@ module voq_apb_regs #(
     end
 
     assign error = (request_address[1:0] != 2'b00) | ~listed | (request_write & ~writable);
-    assign write_enable = access & request_write & ~error;
+
+    // A base write while bursts are held in HBM would move their reads into another slice's region. It
+    // completes with an error, and its response data stays that of an accepted write. The check uses
+    // the state of the cycle before, which is safe because a burst's first address is formed two edges
+    // after its allocation at the earliest and a read's at its issue.
+    always_ff @(posedge clk_free) begin
+        base_open <= ~hbm_held;
+    end
+
+    assign refused = request_write & (word == WORD_HBM_BASE) & ~base_open;
+    assign write_enable = access & request_write & ~error & ~refused;
 
     // HELD RESPONSE
     // No reset, so that a core reset never changes data that the APB side
@@ -135,7 +148,7 @@ module voq_apb_regs #(
     always_ff @(posedge clk_free) begin
         if (access) begin
             acknowledge_data <= error ? '0 : read_value;
-            acknowledge_error <= error;
+            acknowledge_error <= error | refused;
         end
     end
 
diff --git a/rtl/wasat_voq.sv b/rtl/wasat_voq.sv
index 78da720..0d0d369 100644
--- a/rtl/wasat_voq.sv
+++ b/rtl/wasat_voq.sv
@@ -93,6 +93,7 @@ module wasat_voq #(
     logic [NUM_QUEUES-1:0][3:0] waiting;
     logic [NUM_QUEUES-1:0][1:0] reads_out;
     logic [NUM_QUEUES-1:0]      in_hbm;
+    logic                       hbm_held;                // some queue holds a burst in HBM
     logic [NUM_QUEUES-1:0]      unread;
     logic [NUM_QUEUES-1:0]      region_full;
 
@@ -579,6 +580,9 @@ module wasat_voq #(
         .acknowledge_error  (acknowledge_error)
     );
 
+    // HBM_BASE is refused while any queue holds a burst in HBM
+    assign hbm_held = |in_hbm;
+
     voq_apb_regs #(
         .NUM_QUEUES (NUM_QUEUES)
     ) u_apb_regs (
@@ -598,6 +602,7 @@ module wasat_voq #(
         .event_bad_beat     (event_bad_beat),
         .event_cell_out     (deq_cell_valid),
         .queue_status       (queue_status),
+        .hbm_held           (hbm_held),
         .hbm_base           (hbm_base),
         .queue_select       (queue_select)
     );
