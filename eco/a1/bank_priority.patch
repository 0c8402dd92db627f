# ===========================================================================
# bank_priority.patch: A1 first tries ahead of writes below two entries
# ===========================================================================
--- a/rtl/bank_arbiter.sv
+++ b/rtl/bank_arbiter.sv
@@ -19,6 +19,7 @@
 
   input  logic [BANKS-1:0]                  queue_ready,
   input  logic [BANKS-1:0][ADDR_BITS-1:0]   queue_head_addr,
+  input  logic                              buffer_busy,
 
   output logic [BANKS-1:0]                  bank_ce,
   output logic [BANKS-1:0]                  bank_we,
@@ -27,6 +28,7 @@
   output logic [SOURCES-1:0][BANKS-1:0]     read_pending,
   output logic [SOURCES-1:0][ADDR_BITS-1:0] read_addr,
   output logic [BANKS-1:0][SOURCES-1:0]     read_grant,
+  output logic [BANKS-1:0]                  bank_pending,
 
   output logic [BANKS-1:0]                  return_valid,
   output logic [BANKS-1:0][1:0]             return_source,
@@ -47,6 +49,7 @@
   logic [SOURCES-1:0][ADDR_BITS-1:0] addr_q;
   logic [SLOT_BITS-1:0]              slot_q;
   logic                              first_try_q;
+  logic                              write_first_q;
   logic [SOURCES-1:0][BANKS-1:0]     granted;
   logic [SOURCES-1:0][BANKS-1:0]     remaining;
 
@@ -65,6 +68,16 @@
     end
   end
 
+  // The write buffer's count is taken at the decode edge and registered
+  // with the first try, so the grant starts at a flop as in A0.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      write_first_q <= 1'b0;
+    end else begin
+      write_first_q <= decode_valid & buffer_busy;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (decode_valid) begin
       for (int source = 0; source < SOURCES; source++) begin
@@ -82,15 +95,15 @@
   // ===========================================================================
 
   // Replays, then the write queue head, then first tries; reads in source
-  // order. This cone ends on the macro pins.
+  // order. While the write buffer is not busy, first tries go ahead of the
+  // write. This cone ends on the macro pins.
   logic [BANKS-1:0]              write_grant;
   logic [BANKS-1:0]              read_blocked;
-  logic [BANKS-1:0]              bank_pending;
   logic [BANKS-1:0][SOURCES-1:0] earlier_pending;
 
   always_comb begin
     for (int bank = 0; bank < BANKS; bank++) begin
-      read_blocked[bank]       = first_try_q & queue_ready[bank];
+      read_blocked[bank]       = write_first_q & queue_ready[bank];
       earlier_pending[bank][0] = 1'b0;
       for (int source = 1; source < SOURCES; source++) begin
         earlier_pending[bank][source] = earlier_pending[bank][source-1] | pending_q[source-1][bank];
@@ -100,7 +113,7 @@
         read_grant[bank][source] = pending_q[source][bank] & ~earlier_pending[bank][source] & ~read_blocked[bank];
         granted[source][bank]    = read_grant[bank][source];
       end
-      write_grant[bank] = queue_ready[bank] & (first_try_q | ~bank_pending[bank]);
+      write_grant[bank] = queue_ready[bank] & (write_first_q | ~bank_pending[bank]);
     end
   end
 
--- a/rtl/vrf_slice.sv
+++ b/rtl/vrf_slice.sv
@@ -94,6 +94,8 @@
   logic [SLOT_BITS-1:0]              return_slot;
 
   logic [BANKS-1:0]                   queue_ready;
+  logic                               buffer_busy;
+  logic [BANKS-1:0]                   bank_pending;
   logic [BANKS-1:0][ADDR_BITS-1:0]    queue_head_addr;
   logic [BANKS-1:0]                   bypass_hit;
   logic [BANKS-1:0][QUARTER_BITS-1:0] bypass_data;
@@ -156,12 +158,14 @@
     .op_kind         (op_kind),
     .queue_ready     (queue_ready),
     .queue_head_addr (queue_head_addr),
+    .buffer_busy     (buffer_busy),
     .bank_ce         (bank_ce),
     .bank_we         (bank_we),
     .bank_addr       (bank_addr),
     .read_pending    (read_pending),
     .read_addr       (read_addr),
     .read_grant      (read_grant),
+    .bank_pending    (bank_pending),
     .return_valid    (return_valid),
     .return_source   (return_source),
     .return_slot     (return_slot),
@@ -232,11 +236,13 @@
     .read_addr       (read_addr),
     .read_grant      (read_grant),
     .queue_pop       (bank_we),
+    .bank_pending    (bank_pending),
     .queue_ready     (queue_ready),
     .queue_head_addr (queue_head_addr),
     .queue_head_data (bank_wdata),
     .bypass_hit      (bypass_hit),
     .bypass_data     (bypass_data),
+    .buffer_busy     (buffer_busy),
     .stall_request   (stall_request)
   );
 
--- a/rtl/write_buffer.sv
+++ b/rtl/write_buffer.sv
@@ -27,6 +27,7 @@
   input  logic [SOURCES-1:0][ADDR_BITS-1:0]  read_addr,
   input  logic [BANKS-1:0][SOURCES-1:0]      read_grant,
   input  logic [BANKS-1:0]                   queue_pop,
+  input  logic [BANKS-1:0]                   bank_pending,
 
   output logic [BANKS-1:0]                   queue_ready,
   output logic [BANKS-1:0][ADDR_BITS-1:0]    queue_head_addr,
@@ -35,6 +36,7 @@
   output logic [BANKS-1:0]                   bypass_hit,
   output logic [BANKS-1:0][QUARTER_BITS-1:0] bypass_data,
 
+  output logic                               buffer_busy,
   output logic                               stall_request
 );
 
@@ -274,6 +276,52 @@
     end
   end
 
+  // The write buffer is busy for the first try after this edge when a queue
+  // holds two or more entries, or when two or more entries stay after this
+  // edge in the input register, the queues and the load register. Only the
+  // decode edge uses the count, and no first try is made there, so a bank
+  // writes exactly when a write waits and no read is pending. A queue of one
+  // entry then stays only behind a pending read, and so does a write-back in
+  // the input register for an empty queue. A load that the write-back drops
+  // at this edge still counts.
+  //
+  // The terms are written as the spare cells form them, so that the A1
+  // netlist equals this function from every state: without a queue of two,
+  // the low count bit tells that a queue is not empty (ready_q repeats it);
+  // the input register holds one write-back at most, so its bank terms count
+  // once together; and the load register and a load accepted at this edge
+  // never meet (ld_ready_q is the complement of load_valid_q), so they count
+  // once together.
+  logic [BANKS-1:0] queue_held;
+  logic [BANKS-1:0] push_held;
+  logic             queue_deep;
+  logic             queues_two;
+  logic             queue_one;
+  logic             push_one;
+  logic             load_one;
+  logic             accept_one;
+
+  always_comb begin
+    queue_deep = 1'b0;
+    queues_two = 1'b0;
+    for (int bank = 0; bank < BANKS; bank++) begin
+      queue_deep       = queue_deep | count_q[bank][1];
+      queue_held[bank] = count_q[bank][0] & bank_pending[bank];
+      push_held[bank]  = wb_push_q[bank] & (count_q[bank][0] | bank_pending[bank]);
+      for (int other = 0; other < bank; other++) begin
+        queues_two = queues_two | (queue_held[bank] & queue_held[other]);
+      end
+    end
+    queue_one  = |queue_held;
+    push_one   = |push_held;
+    load_one   = load_valid_q | ld_accept;
+    accept_one = wb_valid & wb_open_q;
+  end
+
+  assign buffer_busy = queue_deep | queues_two
+                     | (queue_one & push_one) | (queue_one & load_one) | (push_one & load_one)
+                     | (accept_one & (queue_one | push_one | load_one));
+
   // ===========================================================================
   // Queue head
   // ===========================================================================
