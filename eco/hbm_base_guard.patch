diff --git a/designs/wasat_voq.json b/designs/wasat_voq.json
index e2ce0fa..47de8c5 100644
--- a/designs/wasat_voq.json
+++ b/designs/wasat_voq.json
@@ -78,7 +78,8 @@
       "+test=murphi +cases=region_full,move_rule,refill_rule,hit_order",
       "+test=murphi +cases=drain_merge,release_forward,boundary_beat,age_rule,young_second",
       "+test=random +seed=1",
-      "+test=random +seed=2"
+      "+test=random +seed=2",
+      "+test=hbm_base"
     ]
   },
   "spec": "doc/plan.rst",
diff --git a/model/voq_ref_model.sv b/model/voq_ref_model.sv
index cf03780..25c70e8 100644
--- a/model/voq_ref_model.sv
+++ b/model/voq_ref_model.sv
@@ -40,6 +40,11 @@ package voq_ref_model_pkg;
         longint       hbm_return_cycle;   // -1 while not seen on the HBM read port
     } cell_t;
 
+    typedef struct {
+        int unsigned first_cell;
+        longint      seen_cycle;          // edge at which its first beat was first offered
+    } held_burst_t;
+
     class voq_ref_model;
 
         // QUEUE STREAMS
@@ -58,6 +63,11 @@ package voq_ref_model_pkg;
         logic [7:0]   hbm_base;
         logic [5:0]   queue_select;
 
+        // BURSTS HELD IN HBM
+        // Bursts whose first beat has shown on the write port and whose read request has not yet shown on the
+        // read port, oldest first
+        held_burst_t  held_bursts[NUM_QUEUES][$];
+
         function new();
             power_up();
         endfunction
@@ -74,6 +84,7 @@ package voq_ref_model_pkg;
                 cells_taken[q] = 0;
                 partial_data[q] = '0;
                 partial_bytes[q] = 0;
+                held_bursts[q].delete();
             end
             beat_count = 0;
             eop_count = 0;
@@ -171,6 +182,41 @@ package voq_ref_model_pkg;
             return 1'b1;
         endfunction
 
+        // HBM BURSTS
+        function void burst_written(int queue, int unsigned first_cell, longint cycle);
+            held_burst_t burst;
+            burst.first_cell = first_cell;
+            burst.seen_cycle = cycle;
+            held_bursts[queue].push_back(burst);
+        endfunction
+
+        // Reads of a queue are issued in burst order
+        function void burst_read(int queue);
+            if (held_bursts[queue].size() != 0)
+                void'(held_bursts[queue].pop_front());
+        endfunction
+
+        function int bursts_held(int queue);
+            return held_bursts[queue].size();
+        endfunction
+
+        function int bursts_held_total();
+            int total = 0;
+            for (int q = 0; q < NUM_QUEUES; q++)
+                total += held_bursts[q].size();
+            return total;
+        endfunction
+
+        // A read needs two free head slots, so the read of a burst whose first cell is i is issued only once
+        // cell i - 3 has left, which needs its request. A burst seen before cycle seen_by is therefore still
+        // held while fewer than i - 2 cells of its queue have been requested. Returns that first cell, or -1.
+        function longint surely_held_cell(int queue, int unsigned requested, longint seen_by);
+            for (int i = held_bursts[queue].size() - 1; i >= 0; i--)
+                if (held_bursts[queue][i].seen_cycle < seen_by)
+                    return (requested + 2 < held_bursts[queue][i].first_cell) ? held_bursts[queue][i].first_cell : -1;
+            return -1;
+        endfunction
+
         // APB
         function bit register_error(logic [11:0] address, bit write);
             if (address[1:0] != 2'b00)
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
diff --git a/tb/README.rst b/tb/README.rst
index aa5eb49..a6f34e6 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -53,6 +53,13 @@ We keep to these rules in every run:
   0, 1, 2 and on per queue, and never with a queue number at or above ``NUM_QUEUES``. A burst is never read
   before its last beat is taken, never read twice, never rewritten before its read has returned, and a queue
   never has three reads outstanding.
+- A burst counts as held from the first cycle its first beat is offered until its read request shows. A write
+  of HBM_BASE must end with ``apb_pslverr`` while a burst seen before the access is still surely held when it
+  completes. A read needs two free head slots, so the read of a burst whose first cell is i cannot be issued
+  before cell i - 3 of its queue has been requested. The write must be accepted when no burst was seen held at
+  its start and no write beat showed during it. Otherwise either outcome passes, and the bench follows the
+  one given. Bursts offered during the access may carry the new base, a refused write must leave none there,
+  and every later burst must carry the base that the outcome gives.
 - From the second ``clk_core`` edge after ``core_rst_n`` falls until the release, the ready outputs and the
   valid outputs are low. They stay low at the first three edges after ``core_rst_n`` rises, and at the
   fourth ``deq_req_ready`` and ``hbm_rd_ready`` are high, and ``in_ready`` too if a beat has been offered
@@ -143,6 +150,19 @@ The findings column names the rows of the Wasat-VOQ design review that each run
      - Random traffic over 24 consecutive queues with bad beats, random back-pressure, latency and return
        order, and counter reads in traffic, then a full drain and exact register values.
      - all
+   * - ``+test=hbm_base``
+     - HBM_BASE writes under the refusal rule, each case printed by name. A write is refused while a queue
+       holds bursts, also with the value already there and with a burst not yet written, and the later
+       bursts and reads keep the old base. Writes are accepted once the last held burst's read request has
+       shown. Two sweeps of 48 offsets move the first allocation and the last read's issue across the write,
+       with either outcome allowed but each burst at the outcome's base, and each sweep must see both
+       outcomes. Bursts are held across a core reset alone (the next write is accepted), an APB reset alone
+       (still refused, also with the reset inside the access) and both resets (HBM_BASE cleared, then
+       accepted). QUEUE_STATUS bits 13:0 are checked against the bursts seen on the write port. After the
+       first refused write, a second one is made and every register is read, with QUEUE_STATUS for five
+       queues, and each access's ``apb_prdata`` and ``apb_pslverr`` must equal the model's in every bit,
+       the refused write's own response included.
+     - S2, C7
 
 Each check of the bench was seen to fail on a behavioural stand-in of the slice with a fault injected: a
 late hit, a flipped byte, a wrong ``deq_cell_queue``, early drops, HBM_BASE cleared by a core reset, a
@@ -152,6 +172,10 @@ write, a fourth tail cell, read data held after an access, a 16th waiting reques
 change while waiting, bad beats counted, an ingress at two beats in three cycles, a wrong QUEUE_STATUS and
 an access accepted inside a core reset.
 
+The ``hbm_base`` run fails on the RTL from before the refusal rule, which accepts every write: the refused
+cases, the read-back, both sweeps and the APB reset case end in errors, while the accepted cases, the core reset case and the
+both-resets case pass there.
+
 Protocol-model case files
 -------------------------
 
@@ -312,6 +336,9 @@ Verilator CPU seconds of each run in one bench check of sign-off, with the age-r
 The age-rule case adds 11,300 cycles and about 0.2 s to the second ``murphi`` run. The ``reset_edge`` part
 of the first resets run was timed in ``make bench`` and is not in the sum.
 
+The ``hbm_base`` run has not been timed in a sign-off bench check yet. It takes 55,300 cycles and about
+0.5 s in ``make bench``.
+
 Clock-gating testbench
 ----------------------
 
diff --git a/tb/wasat_voq_tb.sv b/tb/wasat_voq_tb.sv
index c4e8a7d..4f3ee22 100644
--- a/tb/wasat_voq_tb.sv
+++ b/tb/wasat_voq_tb.sv
@@ -13,6 +13,7 @@ module wasat_voq_tb;
     realtime time_step = 1ps;           // precision of this file, measured at the start
     bit      clocks_set = 1'b0;         // period, phase and time step known
     bit      side_done = 1'b0;          // the forked side of a two-sided step has ended
+    int      side_held_queue = -1;      // a queue with bursts held when the forked side reset the core
     logic    clk_core = 1'b0;
     logic    pclk = 1'b0;
     logic    scan_clk = 1'b0;
@@ -64,6 +65,7 @@ module wasat_voq_tb;
     logic         apb_pslverr;
 
     logic [7:0]   expected_base = 8'h00;
+    logic [7:0]   checked_base;
 
     wasat_voq dut (
         .clk_core         (clk_core),
@@ -114,7 +116,7 @@ module wasat_voq_tb;
     voq_hbm_model u_hbm (
         .clk              (clk_core),
         .rst_n            (core_rst_n),
-        .expected_base    (expected_base),
+        .expected_base    (checked_base),
         .hbm_wr_valid     (hbm_wr_valid),
         .hbm_wr_ready     (hbm_wr_ready),
         .hbm_wr_addr      (hbm_wr_addr),
@@ -360,6 +362,30 @@ module wasat_voq_tb;
     longint worst_latency = 0;
     longint last_accept_cycle = 0;
 
+    // HBM base writes
+    localparam int BASE_ACCEPTED = 0;
+    localparam int BASE_REFUSED = 1;
+    localparam int BASE_EITHER = 2;
+
+    bit          write_burst_counted = 1'b0;
+    bit          read_request_counted = 1'b0;
+    longint      write_offer_cycles = 0;       // edges with hbm_wr_valid high
+    longint      held_empty_cycle = -1;        // read request that left no burst seen held
+    longint      bursts_at_base[256];          // first beats taken at each base
+    bit          base_write_pending = 1'b0;
+    logic [7:0]  base_write_old = '0;
+    logic [7:0]  base_write_new = '0;
+    longint      base_write_at_new = 0;
+    longint      base_write_start = 0;
+    longint      base_write_offers = 0;
+    int          base_write_held = 0;
+    bit          base_write_error = 1'b0;
+    int          base_write_rule = BASE_EITHER;
+
+    // While an HBM_BASE write is in progress, a burst may already carry the new base
+    assign checked_base = (base_write_pending && hbm_wr_valid === 1'b1 && hbm_wr_addr[27:20] === base_write_new)
+                          ? base_write_new : expected_base;
+
     initial begin
         for (int q = 0; q < queue_count; q++) begin
             requested[q] = 0;
@@ -368,6 +394,8 @@ module wasat_voq_tb;
             for (int i = 0; i < 4; i++)
                 return_ring[q][i] = 0;
         end
+        foreach (bursts_at_base[b])
+            bursts_at_base[b] = 0;
         ingress_beat = '{queue: 0, bytes: 0, data: '0, eop: 1'b0};
     end
 
@@ -631,6 +659,8 @@ module wasat_voq_tb;
     function automatic void take_hbm_write();
         int queue = hbm_wr_addr[19:14];
         longint index;
+        if (!hbm_wr_last)
+            bursts_at_base[hbm_wr_addr[27:20]]++;
         if (queue >= NUM_QUEUES)
             return;
         index = model.find_cell(queue, spill_cursor[queue], hbm_wr_data);
@@ -646,6 +676,27 @@ module wasat_voq_tb;
         spill_cursor[queue] = int'(index) + 1;
     endfunction
 
+    // A burst is held from its allocation, which comes before its first beat shows, until its read is issued,
+    // which comes before its request shows
+    function automatic void see_write_burst();
+        int queue = hbm_wr_addr[19:14];
+        longint index;
+        if (queue >= NUM_QUEUES)
+            return;
+        index = model.find_cell(queue, spill_cursor[queue], hbm_wr_data);
+        if (index >= 0)
+            model.burst_written(queue, int'(index), cycle);
+    endfunction
+
+    function automatic void see_read_request();
+        int queue = hbm_rd_req_addr[19:14];
+        if (queue >= NUM_QUEUES)
+            return;
+        model.burst_read(queue);
+        if (model.bursts_held_total() == 0)
+            held_empty_cycle = cycle;
+    endfunction
+
     function automatic void take_hbm_return();
         bit [28:0] key = {hbm_return_addr, hbm_rd_last};
         if (spill_cell.exists(key)) begin
@@ -665,6 +716,8 @@ module wasat_voq_tb;
                 return_ring[q][i] = 0;
         end
         spill_cell.delete();
+        write_burst_counted = 1'b0;
+        read_request_counted = 1'b0;
         ingress_fifo.delete();
         egress_fifo.delete();
         request_offered = 1'b0;
@@ -697,6 +750,15 @@ module wasat_voq_tb;
                 take_beat();
                 ingress_offered = 1'b0;
             end
+            if (hbm_wr_valid === 1'b1) begin
+                write_offer_cycles++;
+                if (!hbm_wr_last && !write_burst_counted)
+                    see_write_burst();
+            end
+            write_burst_counted = hbm_wr_valid === 1'b1 && !hbm_wr_last && hbm_wr_ready !== 1'b1;
+            if (hbm_rd_req_valid === 1'b1 && !read_request_counted)
+                see_read_request();
+            read_request_counted = hbm_rd_req_valid === 1'b1 && hbm_rd_req_ready !== 1'b1;
             if (hbm_wr_valid === 1'b1 && hbm_wr_ready)
                 take_hbm_write();
             if (hbm_rd_valid && hbm_rd_ready === 1'b1)
@@ -894,16 +956,77 @@ module wasat_voq_tb;
         completed = apb_result_completed;
     endtask
 
+    // HBM BASE WRITES
+    // Queue with a burst seen before the given cycle that is still held in HBM, or -1
+    function automatic int surely_held_queue(longint seen_by);
+        for (int q = 0; q < queue_count; q++)
+            if (model.surely_held_cell(q, requested[q], seen_by) >= 0)
+                return q;
+        return -1;
+    endfunction
+
+    function automatic void start_base_write(logic [7:0] base);
+        base_write_old = expected_base;
+        base_write_new = base;
+        base_write_at_new = bursts_at_base[base];
+        base_write_start = cycle;
+        base_write_offers = write_offer_cycles;
+        base_write_held = model.bursts_held_total();
+        base_write_pending = 1'b1;
+    endfunction
+
+    // The write is refused while a burst seen before the access is surely held. It is accepted when no burst
+    // was seen held at the start and none showed on the write port during the access, since a burst allocated
+    // before the core takes the write reaches the idle port well before the access completes. Otherwise the
+    // order is free.
+    function automatic int base_write_outcome(output int queue);
+        queue = surely_held_queue(base_write_start);
+        if (queue >= 0)
+            return BASE_REFUSED;
+        if (base_write_held == 0 && write_offer_cycles == base_write_offers)
+            return BASE_ACCEPTED;
+        return BASE_EITHER;
+    endfunction
+
+    function automatic void finish_base_write(logic [31:0] data, bit error, bit completed);
+        int queue;
+        base_write_pending = 1'b0;
+        base_write_rule = base_write_outcome(queue);
+        base_write_error = error;
+        if (!completed) begin
+            report_error($sformatf("APB write of 0x%08h to HBM_BASE did not complete", data));
+            expected_base = base_write_old;
+            return;
+        end
+        if (base_write_rule == BASE_REFUSED && !error)
+            report_error($sformatf("HBM_BASE write of 0x%02h over 0x%02h accepted while queue %0d holds the burst of cell %0d in HBM (%0d cells requested)",
+                                   data[7:0], base_write_old, queue,
+                                   model.surely_held_cell(queue, requested[queue], base_write_start), requested[queue]));
+        if (base_write_rule == BASE_ACCEPTED && error)
+            report_error($sformatf("HBM_BASE write of 0x%02h over 0x%02h refused with no burst held in HBM", data[7:0],
+                                   base_write_old));
+        if (error && bursts_at_base[base_write_new] != base_write_at_new && base_write_new !== base_write_old)
+            report_error($sformatf("HBM_BASE write of 0x%02h refused, but a burst during the access carried that base",
+                                   data[7:0]));
+        if (error) begin
+            expected_base = base_write_old;
+        end else begin
+            model.write_register(REG_HBM_BASE, data);
+            expected_base = data[7:0];
+        end
+    endfunction
+
     task automatic reg_write(logic [11:0] address, logic [31:0] data);
         logic [31:0] unused;
         bit error;
         bit completed;
+        if (address == REG_HBM_BASE)
+            start_base_write(data[7:0]);
         apb_access(1'b1, address, data, unused, error, completed);
-        if (voq_checks::access_result(1'b1, address, data, completed, error, model.register_error(address, 1'b1))) begin
+        if (address == REG_HBM_BASE)
+            finish_base_write(data, error, completed);
+        else if (voq_checks::access_result(1'b1, address, data, completed, error, model.register_error(address, 1'b1)))
             model.write_register(address, data);
-            if (address == REG_HBM_BASE)
-                expected_base = data[7:0];
-        end
     endtask
 
     task automatic reg_read(logic [11:0] address, output logic [31:0] value);
@@ -1554,19 +1677,30 @@ module wasat_voq_tb;
         bit error_after;
         bit completed_after;
         realtime fraction = (scenario.next() % 9800 + 100) * 1ps;
+        longint start = cycle;
+        int held_queue = -1;
 
+        // A write that meets held bursts is refused before the reset, or never taken
         side_done = 1'b0;
         fork
             begin
                 @(posedge pclk);
                 repeat (offset) @(posedge pclk);
                 #(fraction);
+                side_held_queue = surely_held_queue(start);
                 reset_pulse(kind != 1, kind != 0);
                 side_done = 1'b1;
             end
         join_none
         apb_access(write, REG_HBM_BASE, {24'd0, new_base}, value, error, completed);
         wait (side_done);
+        held_queue = side_held_queue;
+        if (kind == 1 && held_queue >= 0)
+            held_queue = surely_held_queue(start);
+
+        if (write && held_queue >= 0 && completed && !error)
+            report_error($sformatf("HBM_BASE write of 0x%02h completed without pslverr across reset kind %0d at pclk cycle %0d while queue %0d holds bursts",
+                                   new_base, kind, offset, held_queue));
 
         if (kind == 0 && !completed)
             report_error($sformatf("APB access did not complete across a core reset at pclk cycle %0d", offset));
@@ -1585,6 +1719,10 @@ module wasat_voq_tb;
         else if (kind == 2) begin
             if (after !== 32'd0)
                 report_error($sformatf("HBM_BASE is 0x%08h after both resets", after));
+        end else if (write && held_queue >= 0) begin
+            if (after !== {24'd0, old_base})
+                report_error($sformatf("HBM_BASE is 0x%08h after a write of 0x%02h met held bursts and reset kind %0d at pclk cycle %0d, expected 0x%02h",
+                                       after, new_base, kind, offset, old_base));
         end else if (write && completed && !error) begin
             if (after !== {24'd0, new_base})
                 report_error($sformatf("HBM_BASE is 0x%08h after a completed write of 0x%02h and reset kind %0d at pclk cycle %0d",
@@ -2227,6 +2365,331 @@ module wasat_voq_tb;
         end
     endtask
 
+    // HBM BASE REFUSAL
+    // Each APB access that a task makes is compiled once for every place that calls the task, and every copy
+    // adds a trigger that each run evaluates in every cycle. The cases are therefore a table that one loop
+    // plays, so that the run adds few accesses to the code.
+    localparam int STEP_NONE = 0;
+    localparam int STEP_WRITE_HOLD = 1;    // hbm_wr_ready low from before the fill
+    localparam int STEP_LAST_READ = 2;     // every cell requested, write made once no burst is seen held
+    localparam int STEP_READS_DONE = 3;
+    localparam int STEP_CORE_RESET = 4;
+    localparam int STEP_APB_RESET = 5;     // also with an APB reset inside three writes after the case's own
+    localparam int STEP_BOTH_RESETS = 6;
+
+    typedef struct {
+        string       name;
+        int          queue;
+        int          fill;          // cells sent with no request before the step
+        int          held_before;   // bursts seen held once the fill settles
+        int          step;
+        logic [7:0]  base;
+        int          expected;
+        int          held_after;    // bursts by QUEUE_STATUS after the write
+        int          later_cells;   // cells sent after the write, whose bursts must carry the base
+        int          later_bursts;
+        bit          drain;
+    } base_case_t;
+
+    base_case_t base_cases[$];
+
+    function automatic void add_base_case(string name, int queue, int fill, int held_before, int step,
+                                          logic [7:0] base, int expected, int held_after, int later_cells,
+                                          int later_bursts, bit drain);
+        base_cases.push_back('{name: name, queue: queue, fill: fill, held_before: held_before, step: step,
+                               base: base, expected: expected, held_after: held_after, later_cells: later_cells,
+                               later_bursts: later_bursts, drain: drain});
+    endfunction
+
+    function automatic string outcome_name(int outcome);
+        case (outcome)
+            BASE_ACCEPTED: return "accepted";
+            BASE_REFUSED:  return "refused";
+            default:       return "either";
+        endcase
+    endfunction
+
+    // Cells sent with no request made, so that the queue's bursts stay in HBM
+    task automatic fill_queue(int queue, int cells);
+        ingress_mode = INGRESS_FIFO;
+        send_cells(queue, cells);
+        wait_ingress_empty();
+        wait_cycles(150);
+    endtask
+
+    function automatic void request_all(int queue);
+        for (int i = requested[queue]; i < model.cells_complete(queue); i++)
+            egress_fifo.push_back(queue);
+    endfunction
+
+    // One case: HBM_BASE read before the write unless the write must follow the step at once, the write, the
+    // value read back, and the bursts that QUEUE_STATUS shows
+    task automatic base_case(base_case_t entry, bit read_before);
+        logic [7:0] old_base = expected_base;
+        logic [31:0] value;
+        logic [31:0] status;
+        string outcome;
+
+        if (read_before) begin
+            reg_read(REG_HBM_BASE, value);
+            if (value !== {24'd0, old_base})
+                report_error($sformatf("case %s: HBM_BASE reads 0x%08h before the write, expected 0x%02h", entry.name,
+                                       value, old_base));
+        end
+        reg_write(REG_HBM_BASE, {24'd0, entry.base});
+        outcome = outcome_name(base_write_error ? BASE_REFUSED : BASE_ACCEPTED);
+        if (entry.expected != BASE_EITHER && base_write_error != (entry.expected == BASE_REFUSED))
+            report_error($sformatf("case %s: HBM_BASE write of 0x%02h over 0x%02h %s, expected %s", entry.name,
+                                   entry.base, old_base, outcome, outcome_name(entry.expected)));
+        reg_read(REG_HBM_BASE, value);
+        if (value !== {24'd0, expected_base})
+            report_error($sformatf("case %s: HBM_BASE reads 0x%08h after the write of 0x%02h was %s, expected 0x%02h",
+                                   entry.name, value, entry.base, outcome, expected_base));
+        queue_status(entry.queue, status);
+        if (int'(status[13:0]) != entry.held_after || model.bursts_held(entry.queue) != entry.held_after)
+            report_error($sformatf("case %s: queue %0d holds %0d bursts by QUEUE_STATUS and %0d seen on the ports, expected %0d",
+                                   entry.name, entry.queue, status[13:0], model.bursts_held(entry.queue),
+                                   entry.held_after));
+        note($sformatf("case %s: write of 0x%02h over 0x%02h %s, reads back 0x%02h, %0d bursts held", entry.name,
+                       entry.base, old_base, outcome, value[7:0], status[13:0]));
+    endtask
+
+    // Cells that give the queue the given number of new bursts, all of which must carry the base
+    task automatic bursts_at(string name, int queue, int cells, int bursts, logic [7:0] base);
+        longint earlier = bursts_at_base[base];
+        fill_queue(queue, cells);
+        if (bursts_at_base[base] - earlier != bursts)
+            report_error($sformatf("case %s: %0d bursts of queue %0d at base 0x%02h, expected %0d", name,
+                                   bursts_at_base[base] - earlier, queue, base, bursts));
+    endtask
+
+    task automatic play_base_case(base_case_t entry);
+        int count = 0;
+
+        if (entry.step == STEP_WRITE_HOLD)
+            u_hbm.wr_hold_low = 1'b1;
+        if (entry.fill != 0)
+            fill_queue(entry.queue, entry.fill);
+        if (model.bursts_held(entry.queue) != entry.held_before)
+            report_error($sformatf("case %s: queue %0d shows %0d bursts on the write port, expected %0d", entry.name,
+                                   entry.queue, model.bursts_held(entry.queue), entry.held_before));
+
+        case (entry.step)
+            STEP_LAST_READ: begin
+                egress_mode = EGRESS_FIFO;
+                request_all(entry.queue);
+                while (model.bursts_held_total() != 0 && count < 5000) begin
+                    @(posedge clk_core);
+                    count++;
+                end
+                if (model.bursts_held_total() != 0)
+                    report_error($sformatf("case %s: %0d bursts still held after %0d cycles", entry.name,
+                                           model.bursts_held_total(), count));
+            end
+            STEP_READS_DONE:
+                wait_requests_done();
+            STEP_CORE_RESET, STEP_BOTH_RESETS: begin
+                reset_pulse(1'b1, entry.step == STEP_BOTH_RESETS);
+                repeat (6) @(posedge pclk);
+            end
+            STEP_APB_RESET: begin
+                reset_pulse(1'b0, 1'b1);
+                repeat (2) @(posedge pclk);
+            end
+            default: ;
+        endcase
+
+        base_case(entry, entry.step != STEP_LAST_READ);
+        if (entry.step == STEP_LAST_READ && base_write_start < held_empty_cycle)
+            report_error($sformatf("case %s: access started at cycle %0d, before the last read request at cycle %0d",
+                                   entry.name, base_write_start, held_empty_cycle));
+        if (entry.step == STEP_APB_RESET) begin
+            for (int offset = 1; offset < 10; offset += 4)
+                reset_in_access(1, offset, 1'b1);
+            note($sformatf("case %s: three writes with an APB reset inside, HBM_BASE then 0x%02h", entry.name,
+                           expected_base));
+        end
+        u_hbm.wr_hold_low = 1'b0;
+
+        if (entry.later_cells != 0)
+            bursts_at(entry.name, entry.queue, entry.later_cells, entry.later_bursts, expected_base);
+        if (entry.drain)
+            drain_all();
+    endtask
+
+    // The stimulus that allocates the first burst (allocation sweep) or frees the last one (read sweep) starts
+    // offset cycles after a pclk edge, and the write two pclk edges after it. Every burst of a step must carry
+    // the base that the outcome gives.
+    task automatic base_sweep(bit read_sweep, int queue, int first, int last);
+        string outcomes = "";
+        string rules = "";
+        string name = read_sweep ? "last read" : "first allocation";
+        int refused = 0;
+
+        for (int offset = first; offset <= last; offset++) begin
+            logic [7:0] old_base = expected_base;
+            logic [7:0] new_base = expected_base + 8'd37;
+            longint at_old;
+            longint at_new;
+            longint kept;
+            longint moved;
+            logic [31:0] value;
+
+            ingress_mode = INGRESS_FIFO;
+            egress_mode = EGRESS_FIFO;
+            if (read_sweep)
+                fill_queue(queue, 8);
+            at_old = bursts_at_base[old_base];
+            at_new = bursts_at_base[new_base];
+
+            @(posedge pclk);
+            side_done = 1'b0;
+            fork
+                begin
+                    repeat (2) @(posedge pclk);
+                    reg_write(REG_HBM_BASE, {24'd0, new_base});
+                    side_done = 1'b1;
+                end
+            join_none
+            wait_cycles(offset);
+            if (read_sweep)
+                request_all(queue);
+            else
+                send_cells(queue, 6);
+            wait (side_done);
+            outcomes = {outcomes, base_write_error ? "R" : "A"};
+            rules = {rules, (base_write_rule == BASE_REFUSED) ? "R" : (base_write_rule == BASE_ACCEPTED) ? "A" : "-"};
+            refused += base_write_error;
+
+            reg_read(REG_HBM_BASE, value);
+            if (value !== {24'd0, expected_base})
+                report_error($sformatf("case %s, offset %0d: HBM_BASE reads 0x%08h after the write of 0x%02h was %s, expected 0x%02h",
+                                       name, offset, value, new_base,
+                                       outcome_name(base_write_error ? BASE_REFUSED : BASE_ACCEPTED), expected_base));
+
+            // The one burst of the allocation sweep is written during or after the access
+            if (!read_sweep) begin
+                wait_ingress_empty();
+                wait_cycles(100);
+                kept = bursts_at_base[old_base] - at_old;
+                moved = bursts_at_base[new_base] - at_new;
+                if (base_write_error ? (kept != 1 || moved != 0) : (kept != 0 || moved != 1))
+                    report_error($sformatf("case %s, offset %0d: write %s, %0d bursts at the old base 0x%02h and %0d at the new base 0x%02h",
+                                           name, offset, outcome_name(base_write_error ? BASE_REFUSED : BASE_ACCEPTED),
+                                           kept, old_base, moved, new_base));
+            end
+            wait_requests_done();
+
+            // The next burst of the queue carries the outcome's base
+            if (read_sweep)
+                bursts_at($sformatf("%s, offset %0d", name, offset), queue, 6, 1, expected_base);
+            drain_all();
+        end
+
+        note($sformatf("case %s sweep: offsets %0d to %0d, outcomes %s, fixed by the rule %s", name, first, last,
+                       outcomes, rules));
+        if (refused == 0 || refused == last - first + 1)
+            report_error($sformatf("case %s sweep: outcomes %s over offsets %0d to %0d, so the sweep never crossed the edge",
+                                   name, outcomes, first, last));
+    endtask
+
+    // REFUSED WRITE READ BACK
+    // A refused HBM_BASE write, then every register, QUEUE_STATUS for several queues among them, with every bit
+    // of apb_prdata and apb_pslverr compared with the model and the write's own response too. The slice is
+    // idle, so QUEUE_STATUS is exact. One call of the access serves the whole list.
+    typedef struct {
+        bit          write;
+        logic [11:0] address;
+        logic [31:0] data;
+    } readback_t;
+
+    task automatic refused_write_readback(int held_queue);
+        logic [7:0] new_base = expected_base ^ 8'hA5;
+        int queues[$] = '{held_queue, 0, 6, 22, 63};
+        readback_t accesses[$];
+        logic [11:0] registers[$] = '{REG_ID, REG_HBM_BASE, REG_STATUS, REG_DROP_COUNT, REG_EOP_COUNT, REG_BEAT_COUNT,
+                                      REG_CELL_COUNT, REG_QUEUE_SELECT, REG_QUEUE_STATUS};
+        logic [31:0] value;
+        logic [31:0] expected_data;
+        bit expected_error;
+        bit error;
+        bit completed;
+        int queue;
+        longint start;
+        string kind;
+
+        if (model.bursts_held(held_queue) == 0)
+            report_error($sformatf("case refused write read back: queue %0d holds no burst", held_queue));
+        accesses.push_back('{write: 1'b1, address: REG_HBM_BASE, data: {24'd0, new_base}});
+        foreach (registers[i])
+            accesses.push_back('{write: 1'b0, address: registers[i], data: 32'd0});
+        foreach (queues[i]) begin
+            accesses.push_back('{write: 1'b1, address: REG_QUEUE_SELECT, data: queues[i]});
+            accesses.push_back('{write: 1'b0, address: REG_QUEUE_SELECT, data: 32'd0});
+            accesses.push_back('{write: 1'b0, address: REG_QUEUE_STATUS, data: 32'd0});
+        end
+        accesses.push_back('{write: 1'b0, address: REG_HBM_BASE, data: 32'd0});
+
+        foreach (accesses[i]) begin
+            start = cycle;
+            apb_access(accesses[i].write, accesses[i].address, accesses[i].data, value, error, completed);
+
+            // a write reads zero, and only the HBM_BASE write is refused
+            expected_error = model.register_error(accesses[i].address, accesses[i].write);
+            expected_data = 32'd0;
+            if (accesses[i].write && accesses[i].address == REG_HBM_BASE) begin
+                expected_error = surely_held_queue(start) >= 0;
+                if (!expected_error)
+                    report_error("case refused write read back: no burst surely held at the HBM_BASE write");
+            end else if (!accesses[i].write) begin
+                queue = int'(model.queue_select);
+                if (accesses[i].address == REG_QUEUE_STATUS)
+                    expected_data = queue_shown() ? fresh_queue_status(queue) : 32'd0;
+                else
+                    expected_data = model.read_register(accesses[i].address);
+            end
+
+            kind = accesses[i].write ? "write" : "read";
+            if (!completed || value !== expected_data || error !== expected_error)
+                report_error($sformatf("case refused write read back: %s of 0x%03h (QUEUE_SELECT %0d) completed %b prdata 0x%08h pslverr %b, expected prdata 0x%08h pslverr %b",
+                                       kind, accesses[i].address, model.queue_select,
+                                       completed, value, error, expected_data, expected_error));
+            if (accesses[i].write && accesses[i].address == REG_QUEUE_SELECT && completed && !error)
+                model.write_register(REG_QUEUE_SELECT, accesses[i].data);
+        end
+        note($sformatf("case refused write read back: write of 0x%02h over 0x%02h and %0d accesses compared", new_base,
+                       expected_base, accesses.size()));
+    endtask
+
+    task automatic run_hbm_base();
+        watchdog_cycles = 150000;
+        bring_up(8'h3A);
+        u_hbm.latency = 16;
+
+        // CASES: name, queue, fill, held before, step, base, outcome, held after, later cells and bursts, drain
+        add_base_case("refused while held", 5, 12, 4, STEP_NONE, 8'hC5, BASE_REFUSED, 4, 0, 0, 1'b0);
+        add_base_case("refused, value already there", 5, 0, 4, STEP_NONE, 8'h3A, BASE_REFUSED, 4, 6, 3, 1'b1);
+        add_base_case("held before its write", 6, 6, 1, STEP_WRITE_HOLD, 8'hC5, BASE_REFUSED, 1, 0, 0, 1'b1);
+        add_base_case("accepted after the last read", 5, 10, 3, STEP_LAST_READ, 8'hC5, BASE_ACCEPTED, 0, 0, 0, 1'b0);
+        add_base_case("accepted, value already there", 5, 0, 0, STEP_READS_DONE, 8'hC5, BASE_ACCEPTED, 0, 8, 2, 1'b1);
+        add_base_case("after a core reset alone", 30, 10, 3, STEP_CORE_RESET, 8'h5E, BASE_ACCEPTED, 0, 8, 2, 1'b1);
+        add_base_case("after an APB reset alone", 31, 10, 3, STEP_APB_RESET, 8'hE1, BASE_REFUSED, 3, 0, 0, 1'b1);
+        add_base_case("APB reset alone, after the reads", 31, 0, 0, STEP_NONE, 8'hE1, BASE_ACCEPTED, 0, 8, 2, 1'b1);
+        add_base_case("after both resets", 32, 10, 3, STEP_BOTH_RESETS, 8'h77, BASE_ACCEPTED, 0, 8, 2, 1'b1);
+
+        // The edges first, then the resets
+        foreach (base_cases[i]) begin
+            if (base_cases[i].step == STEP_CORE_RESET)
+                for (int sweep = 0; sweep < 2; sweep++)
+                    base_sweep(sweep == 1, 22 + sweep, 0, 47);
+            play_base_case(base_cases[i]);
+            if (i == 0)
+                refused_write_readback(base_cases[i].queue);
+        end
+
+        check_registers();
+    endtask
+
     // MAIN
     // Each test has its own process, which keeps each compiled process small. +test=NAME,NAME plays several
     // tests in one run, each from its own power-up, in the order given and each at most once. A process
@@ -2252,7 +2715,7 @@ module wasat_voq_tb;
         for (int i = 0; i <= names.len(); i++) begin
             if (i == names.len() || names[i] == ",") begin
                 if (!(name inside {"workload", "tail", "region_full", "miss", "resets", "reset_edge", "apb", "murphi",
-                                   "random"})) begin
+                                   "random", "hbm_base"})) begin
                     report_error($sformatf("unknown test %s", name));
                     finish_run();
                 end
@@ -2340,4 +2803,12 @@ module wasat_voq_tb;
         end_test();
     end
 
+    initial begin : hbm_base_process
+        wait (test_started);
+        while (test_name != "hbm_base")
+            @(test_name);
+        run_hbm_base();
+        end_test();
+    end
+
 endmodule
