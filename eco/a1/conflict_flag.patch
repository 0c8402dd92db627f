# ===========================================================================
# conflict_flag.patch: A1 sticky LDS conflict flag at STATUS bit 0
# ===========================================================================
--- a/rtl/lds_crossbar.sv
+++ b/rtl/lds_crossbar.sv
@@ -23,6 +23,7 @@
   input  logic [27:0]  head_same_bank,
   input  logic [27:0]  head_same_dword,
   output logic [7:0]   lane_ready,
+  output logic         lane_conflict,
   output logic [7:0]   lane_return_valid,
   output logic [255:0] lane_return_data,
 
@@ -255,6 +256,12 @@
     end
   end
 
+  // An LDS-direct read and an open lane meet at a bank exactly when the
+  // bank's selected lane finds it taken. The highest open lane of a bank is
+  // selected, because the port keeps each entry's same-bank relation with
+  // its addresses.
+  assign lane_conflict = head_access & |(lane_selected & lane_bank_taken);
+
   // =========================================================================
   // Read return
   // =========================================================================
--- a/rtl/reg_port.sv
+++ b/rtl/reg_port.sv
@@ -20,7 +20,8 @@
   // counter events, clk
   input  logic [3:0]  replay_event,
   input  logic        ldsd_wait_event,
-  input  logic        vmem_accept_event
+  input  logic        vmem_accept_event,
+  input  logic        lane_conflict
 );
 
   localparam logic [31:0] ID_VALUE = 32'h5652_4630;
@@ -168,7 +169,21 @@
     .value (vmem_count)
   );
 
-  // STATUS bit 0 is the conflict flag of the next stepping and reads zero here
+  // The conflict flag takes the crossbar's term in its own cycle, not a
+  // registered event as the counters do, and a set wins over a clear.
+  logic conflict_flag_q;
+  logic status_clear;
+
+  assign status_clear = write_to(ADDR_STATUS) & write_data_q[0];
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      conflict_flag_q <= 1'b0;
+    end else begin
+      conflict_flag_q <= lane_conflict | (conflict_flag_q & !status_clear);
+    end
+  end
+
   always_comb begin
     case (address_q)
       ADDR_ID:         read_value = ID_VALUE;
@@ -179,7 +194,7 @@
       ADDR_REPLAY3:    read_value = replay_count[3];
       ADDR_LDSD_WAIT:  read_value = ldsd_wait_count;
       ADDR_VMEM_COUNT: read_value = vmem_count;
-      ADDR_STATUS:     read_value = '0;
+      ADDR_STATUS:     read_value = {31'd0, conflict_flag_q};
       default:         read_value = '0;
     endcase
   end
--- a/rtl/vrf_top.sv
+++ b/rtl/vrf_top.sv
@@ -326,6 +326,7 @@
   logic [511:0] bank_write_data;
   logic [511:0] bank_read_data;
   logic         ldsd_wait_event;
+  logic         lane_conflict;
 
   lds_crossbar u_crossbar (
     .clk               (clk),
@@ -344,6 +345,7 @@
     .head_same_bank    (head_same_bank),
     .head_same_dword   (head_same_dword),
     .lane_ready        (lane_ready),
+    .lane_conflict     (lane_conflict),
     .lane_return_valid (lane_return_valid),
     .lane_return_data  (lane_return_data),
     .bank_select       (bank_select),
@@ -515,7 +517,8 @@
     .rp_rdata          (rp_rdata),
     .replay_event      (replay_event),
     .ldsd_wait_event   (ldsd_wait_event),
-    .vmem_accept_event (vmem_accept_event)
+    .vmem_accept_event (vmem_accept_event),
+    .lane_conflict     (lane_conflict)
   );
 
 endmodule
