# ===========================================================================
# bank_priority.patch: A1 first tries ahead of writes below two entries
# ===========================================================================
--- a/rtl/bank_arbiter.sv
+++ b/rtl/bank_arbiter.sv
@@ -19,6 +19,7 @@
 
   input  logic [BANKS-1:0]                  queue_ready,
   input  logic [BANKS-1:0][ADDR_BITS-1:0]   queue_head_addr,
+  input  logic                              buffer_low,
 
   output logic [BANKS-1:0]                  bank_ce,
   output logic [BANKS-1:0]                  bank_we,
@@ -82,15 +83,19 @@
   // ===========================================================================
 
   // Replays, then the write queue head, then first tries; reads in source
-  // order. This cone ends on the macro pins.
+  // order. While the write buffer holds fewer than two entries, first tries
+  // go ahead of the write. This cone ends on the macro pins.
+  logic                          write_first;
   logic [BANKS-1:0]              write_grant;
   logic [BANKS-1:0]              read_blocked;
   logic [BANKS-1:0]              bank_pending;
   logic [BANKS-1:0][SOURCES-1:0] earlier_pending;
 
+  assign write_first = first_try_q & ~buffer_low;
+
   always_comb begin
     for (int bank = 0; bank < BANKS; bank++) begin
-      read_blocked[bank]       = first_try_q & queue_ready[bank];
+      read_blocked[bank]       = write_first & queue_ready[bank];
       earlier_pending[bank][0] = 1'b0;
       for (int source = 1; source < SOURCES; source++) begin
         earlier_pending[bank][source] = earlier_pending[bank][source-1] | pending_q[source-1][bank];
@@ -100,7 +105,7 @@
         read_grant[bank][source] = pending_q[source][bank] & ~earlier_pending[bank][source] & ~read_blocked[bank];
         granted[source][bank]    = read_grant[bank][source];
       end
-      write_grant[bank] = queue_ready[bank] & (first_try_q | ~bank_pending[bank]);
+      write_grant[bank] = queue_ready[bank] & (write_first | ~bank_pending[bank]);
     end
   end
 
--- a/rtl/vrf_slice.sv
+++ b/rtl/vrf_slice.sv
@@ -94,6 +94,7 @@
   logic [SLOT_BITS-1:0]              return_slot;
 
   logic [BANKS-1:0]                   queue_ready;
+  logic                               buffer_low;
   logic [BANKS-1:0][ADDR_BITS-1:0]    queue_head_addr;
   logic [BANKS-1:0]                   bypass_hit;
   logic [BANKS-1:0][QUARTER_BITS-1:0] bypass_data;
@@ -156,6 +157,7 @@
     .op_kind         (op_kind),
     .queue_ready     (queue_ready),
     .queue_head_addr (queue_head_addr),
+    .buffer_low      (buffer_low),
     .bank_ce         (bank_ce),
     .bank_we         (bank_we),
     .bank_addr       (bank_addr),
@@ -237,6 +239,7 @@
     .queue_head_data (bank_wdata),
     .bypass_hit      (bypass_hit),
     .bypass_data     (bypass_data),
+    .buffer_low      (buffer_low),
     .stall_request   (stall_request)
   );
 
--- a/rtl/write_buffer.sv
+++ b/rtl/write_buffer.sv
@@ -35,6 +35,7 @@
   output logic [BANKS-1:0]                   bypass_hit,
   output logic [BANKS-1:0][QUARTER_BITS-1:0] bypass_data,
 
+  output logic                               buffer_low,
   output logic                               stall_request
 );
 
@@ -274,6 +275,21 @@
     end
   end
 
+  // Fewer than two entries in the whole buffer: the write-back input
+  // register, the four queues and the load register. A waiting load counts
+  // because it drains only into an empty queue, so a write held back by a
+  // read would hold the load back and stall issue. The term starts at flops.
+  logic [COUNT_BITS+1:0] occupancy;
+
+  always_comb begin
+    occupancy = (COUNT_BITS+2)'(|wb_push_q) + (COUNT_BITS+2)'(load_valid_q);
+    for (int bank = 0; bank < BANKS; bank++) begin
+      occupancy = occupancy + (COUNT_BITS+2)'(count_q[bank]);
+    end
+  end
+
+  assign buffer_low = occupancy < (COUNT_BITS+2)'(2);
+
   // ===========================================================================
   // Queue head
   // ===========================================================================
