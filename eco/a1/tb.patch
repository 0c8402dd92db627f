# ===========================================================================
# tb.patch: A1 testbench runs and expectations
# ===========================================================================
--- a/tb/vrf_tb.sv
+++ b/tb/vrf_tb.sv
@@ -171,6 +171,7 @@
   bit  rnd_wb_on = 1'b0;
   bit  gen_queue = 1'b0;
   int  queue_ops_left [4];
+  bit  lds_direct_on = 1'b1;
 
   function automatic bit [31:0] rnd();
     rng = rng ^ (rng << 13);
@@ -1055,7 +1056,7 @@
   function automatic bit [1:0] random_kind();
     int pick = rnd_below(100);
     if (pick < 70) return K_VGPR;
-    if (pick < 80) return K_LDS;
+    if (pick < 80) return lds_direct_on ? K_LDS : K_SCALAR;
     if (pick < 90) return K_SCALAR;
     return K_NONE;
   endfunction
@@ -1421,7 +1422,7 @@
         2: rp_expect_scratch();
         3: rp_expect(A_ID, ID_VALUE);
         4: rp_expect(8'h24 + 8'(4 * rnd_below(55)), '0);
-        5: rp_expect(A_STATUS, '0, {31'd0, !stepping_a1});
+        5: rp_expect(A_STATUS, '0, {31'h7FFF_FFFF, !stepping_a1});
         6: rp_check_counters();
         default: rp_read(A_REPLAY0 + 8'(4 * rnd_below(4)), value);
       endcase
@@ -1971,8 +1972,10 @@
     $display("replay cycles: %0d, %0d, %0d and %0d", expected[0], expected[1], expected[2], expected[3]);
 
     // A whole register written back from edge 1 puts its quarter 0 at the
-    // head of a bank queue at edge 2, where it wins over first tries. Every
-    // VGPR source then loses once more, so the operation replays in n cycles.
+    // head of a bank queue at edge 2. In A0 it wins over first tries, every
+    // VGPR source then loses once more, and the operation replays in n
+    // cycles. In A1 the write buffer holds only that write-back after edge 1,
+    // so the first tries go ahead and the operation replays in n - 1 cycles.
     $display("CASE replay count: 1 to 3 VGPR sources, write-back from edge 1");
     rp_clear_counters();
     expected = '{0, 0, 0, 0};
@@ -1983,7 +1986,7 @@
         op = make_op(rnd(), 3'(i % 4), K_VGPR, 5'(i), i % 3 > 0 ? K_VGPR : K_SCALAR, 5'(i + 7),
                      i % 3 > 1 ? K_VGPR : K_NONE, 5'(i + 13), 8'(i));
         issue(s, op, edge_n + 1);
-        expected[s] += 1 + i % 3;
+        expected[s] += (stepping_a1 ? 0 : 1) + i % 3;
         while (!(last_accept[s] == edge_n && iq[s].size() == 0)) @(sampled);
         push_wb_register(s, reg_index(3, 5'(8 + i)), edge_n + 1);
         cycles(8);
@@ -2859,9 +2862,11 @@
     // reads only, unmapped addresses, write-one-to-clear status
     rp_write(A_ID, 32'h0);
     rp_expect(A_ID, ID_VALUE);
-    rp_expect(A_STATUS, '0, {31'd0, !stepping_a1});
+    // In A1 the traffic can set the flag at any time, so only bits 31:1 are
+    // checked here.
+    rp_expect(A_STATUS, '0, {31'h7FFF_FFFF, !stepping_a1});
     rp_write(A_STATUS, 32'hFFFF_FFFF);
-    rp_expect(A_STATUS, '0, 32'h1);
+    rp_expect(A_STATUS, '0, {31'h7FFF_FFFF, !stepping_a1});
     /*verilator unroll_disable*/
     for (int i = 0; i < 13; i++) begin
       bit [7:0] addr = 8'h24 + 8'(i * 16);
@@ -3068,6 +3073,901 @@
   endtask
 
   // =========================================================================
+  // Stepping A1
+  // =========================================================================
+
+  realtime clk_rise_time = 0;
+
+  always @(posedge clk) clk_rise_time = $realtime;
+
+  // The A1 runs hold expectations of A1 alone.
+  function automatic void need_a1();
+    if (!stepping_a1) fail($sformatf("run %s checks stepping A1 and needs +a1", test_name));
+  endfunction
+
+  task automatic status_access(input bit we, input bit [31:0] wdata, output bit [31:0] rdata);
+    bit acked;
+    rp_access(we, A_STATUS, wdata, 0, rdata, acked);
+    if (!acked) fail($sformatf("register port: %s of STATUS was not acknowledged", we ? "write" : "read"));
+  endtask
+
+  task automatic status_expect(input bit [31:0] expected, input string where);
+    bit [31:0] value;
+    status_access(1'b0, '0, value);
+    if (value !== expected) fail($sformatf("%s: STATUS reads %h, expected %h", where, value, expected));
+  endtask
+
+  task automatic status_write(input bit [31:0] wdata, input bit [31:0] previous, input string where);
+    bit [31:0] value;
+    status_access(1'b1, wdata, value);
+    if (value !== previous)
+      fail($sformatf("%s: write of %h to STATUS returns %h, expected %h", where, wdata, value, previous));
+  endtask
+
+  // -------------------------------------------------------------------------
+  // First-try priority below two buffered entries
+  // -------------------------------------------------------------------------
+
+  localparam int UNUSED = 1 << 20;
+
+  // Edges count from the acceptance of operation Y. Operations W and X read
+  // v14 to v16 and v10 to v12 of wave 0 at edges -8 and -4, so every bank
+  // serves three reads of each. Up to three registers of wave 0 are written
+  // back whole from the edges given, and the slice can take a load return
+  // to one quarter at load_at.
+  typedef struct {
+    string name;
+    bit    w_on;
+    bit    x_on;
+    int    reg_at [3];
+    int    reg_v [3];
+    int    y_v [3];
+    int    load_at;
+    int    load_reg;
+    int    load_quarter;
+    int    replays_a0;
+    int    replays_a1;
+  } priority_case_t;
+
+  int load_latency_a1 [4];
+
+  function automatic bit holds_bit(bit values [$], bit value);
+    foreach (values[i])
+      if (values[i] == value) return 1'b1;
+    return 1'b0;
+  endfunction
+
+  task automatic measure_load_latency();
+    int done_edge;
+    /*verilator unroll_disable*/
+    for (int s = 0; s < 4; s++) begin
+      wait_idle();
+      mq.push_back(load_req(s, reg_index(3, 5'(28 + s)), 1, spread_addr(9), 8'hFF));
+      while (vq.size() == 0) @(sampled);
+      done_edge = last_done_slice_edge;
+      load_latency_a1[s] = -int'(vq[0].accept_edge);
+      while (last_done_slice_edge == done_edge) @(sampled);
+      load_latency_a1[s] += last_done_slice_edge;
+    end
+    wait_idle();
+  endtask
+
+  // A rotation adds rotate to every VGPR of the case, which moves each of its
+  // quarters rotate banks on and leaves the edges and the replays unchanged.
+  task automatic priority_case(priority_case_t c, bit [3:0] slices, int load_slice, int rotate = 0);
+    int        base;
+    int        taken = UNUSED;
+    bit [31:0] replays;
+    /*verilator unroll_disable*/
+    for (int s = 0; s < 4; s++) begin
+      if (!slices[s]) continue;
+      $display("CASE A1 priority, slice %0d: %s, replay cycles %0d (A0 %0d)", s, c.name,
+               c.replays_a1, c.replays_a0);
+    end
+    wait_idle();
+    /*verilator unroll_disable*/
+    for (int s = 0; s < 4; s++)
+      if (slices[s]) rp_write(A_REPLAY0 + 8'(4 * s), rnd());
+    /*verilator unroll_disable*/
+    for (int s = 0; s < 4; s++) wait_ready(s);
+    while (!vready_now) @(sampled);
+    base = edge_n + 16;
+
+    // operations
+    /*verilator unroll_disable*/
+    for (int s = 0; s < 4; s++) begin
+      if (!slices[s]) continue;
+      if (c.w_on)
+        issue(s, make_op(rnd(), 3'd0, K_VGPR, 5'(14 + rotate), K_VGPR, 5'(15 + rotate), K_VGPR, 5'(16 + rotate),
+                         8'hA8), base - 9);
+      if (c.x_on)
+        issue(s, make_op(rnd(), 3'd0, K_VGPR, 5'(10 + rotate), K_VGPR, 5'(11 + rotate), K_VGPR, 5'(12 + rotate),
+                         8'hA9), base - 5);
+      issue(s, make_op(rnd(), 3'd0, K_VGPR, 5'(c.y_v[0] + rotate), K_VGPR, 5'(c.y_v[1] + rotate), K_VGPR,
+                       5'(c.y_v[2] + rotate), 8'hAA),
+            base - 1);
+    end
+
+    // write-backs and the load, each driven for its own edge
+    while (edge_n < base + 12) begin
+      /*verilator unroll_disable*/
+      for (int k = 0; k < 3; k++)
+        if (c.reg_at[k] != UNUSED && base + c.reg_at[k] == edge_n + 1)
+          for (int s = 0; s < 4; s++)
+            if (slices[s]) push_wb_register(s, reg_index(0, 5'(c.reg_v[k] + rotate)), edge_n + 1);
+      if (c.load_at != UNUSED && base + c.load_at - load_latency_a1[load_slice] == edge_n + 1)
+        mq.push_back(load_req(load_slice, c.load_reg + rotate, c.load_quarter, spread_addr(5), 8'hFF));
+      @(sampled);
+      /*verilator unroll_disable*/
+      for (int s = 0; s < 4; s++) begin
+        if (!slices[s]) continue;
+        if ((edge_n == base - 8 && c.w_on || edge_n == base - 4 && c.x_on || edge_n == base) &&
+            last_accept[s] != edge_n)
+          fail($sformatf("%s: slice %0d did not accept its operation at edge %0d", c.name, s, edge_n - base));
+      end
+      if (last_done_slice_edge == edge_n) taken = edge_n;
+    end
+    if (c.load_at != UNUSED && taken != base + c.load_at)
+      fail($sformatf("%s: load taken at edge %0d, planned %0d", c.name, taken - base, c.load_at));
+    wait_idle();
+
+    // replay count, then every written register read back
+    /*verilator unroll_disable*/
+    for (int s = 0; s < 4; s++) begin
+      if (!slices[s]) continue;
+      rp_read(A_REPLAY0 + 8'(4 * s), replays);
+      if (replays !== 32'(c.replays_a1))
+        fail($sformatf("%s: slice %0d replayed in %0d cycles, expected %0d (A0 %0d)", c.name, s, replays,
+                       c.replays_a1, c.replays_a0));
+      for (int k = 0; k < 3; k++)
+        if (c.reg_at[k] != UNUSED) issue(s, read_op(reg_index(0, 5'(c.reg_v[k] + rotate)), 8'hAB));
+    end
+    if (c.load_at != UNUSED) issue(load_slice, read_op(c.load_reg + rotate, 8'hAC));
+    wait_idle();
+  endtask
+
+  // The first three cases are the threshold sequences of stepping A1, with
+  // the replay cycles of X and Y together. Entries are counted after edge 1
+  // of Y, and "n to m" marks a case with n entries after edge 0 and m after
+  // edge 1.
+  task automatic test_priority();
+    priority_case_t cases [$];
+    priority_case_t held_alone;
+    need_a1();
+    fill_registers(0, 0, 0, 31);
+    fill_registers(2, 2, 0, 7);
+    fill_lds(0, 1024);
+    wait_idle();
+    measure_load_latency();
+
+    cases.push_back('{"X not issued, s = 1, d = 1, one entry", 1'b0, 1'b0,
+                      '{1, 5, UNUSED}, '{1, 2, 0}, '{1, 2, 22}, UNUSED, 0, 0, 3, 2});
+    cases.push_back('{"X issued, s = -3, d = 1, one entry", 1'b0, 1'b1,
+                      '{-3, 1, UNUSED}, '{1, 2, 0}, '{1, 2, 22}, UNUSED, 0, 0, 6, 4});
+    cases.push_back('{"X issued, s = -4, d = 1, two entries", 1'b0, 1'b1,
+                      '{-4, 0, UNUSED}, '{1, 2, 0}, '{1, 2, 22}, UNUSED, 0, 0, 6, 5});
+
+    // entries arriving and leaving at edge 1
+    cases.push_back('{"1 to 1, one write-back written from the input register at edge 1 and the next accepted", 1'b0, 1'b0,
+                      '{-2, UNUSED, UNUSED}, '{25, 0, 0}, '{20, 25, 6}, UNUSED, 0, 0, 3, 2});
+    cases.push_back('{"2 to 2, one entry written at edge 1 and one write-back accepted", 1'b1, 1'b1,
+                      '{-6, 0, UNUSED}, '{20, 27, 0}, '{20, 27, 6}, UNUSED, 0, 0, 8, 7});
+    cases.push_back('{"2 to 2, a replay of X at edge 1 keeps a write-back from its bank", 1'b1, 1'b1,
+                      '{-10, -6, -1}, '{20, 25, 30}, '{20, 30, 6}, UNUSED, 0, 0, 9, 8});
+    /*verilator unroll_disable*/
+    foreach (cases[i]) priority_case(cases[i], 4'hF, 0);
+
+    // Load returns, one slice at a time. A load taken at edge 0 into an
+    // empty queue moves into it at edge 1, where Y's first try takes the
+    // bank ahead of it and must return the loaded quarter in every source.
+    cases.delete();
+    for (int q = 0; q < 4; q++) begin
+      priority_case_t c;
+      c = '{"", 1'b0, 1'b0, '{UNUSED, UNUSED, UNUSED}, '{0, 0, 0}, '{5, 5, 5}, 0, 5, q, 3, 2};
+      c.name = $sformatf("load return to quarter %0d of v5 taken at edge 0, Y reads v5 ahead of it", q);
+      cases.push_back(c);
+    end
+    cases.push_back('{"2 to 1, a write-back written from the input register at edge 1 while a load moves into its queue", 1'b0, 1'b0,
+                      '{-3, UNUSED, UNUSED}, '{20, 0, 0}, '{20, 20, 6}, -1, 2 * 32, 0, 3, 2});
+    cases.push_back('{"1 to 2, a write-back accepted at edge 1 while a load moves into its queue", 1'b0, 1'b0,
+                      '{1, UNUSED, UNUSED}, '{25, 0, 0}, '{20, 25, 6}, 0, 2 * 32, 0, 3, 3});
+    cases.push_back('{"0 to 2, a write-back accepted and a load taken at edge 1", 1'b0, 1'b0,
+                      '{1, UNUSED, UNUSED}, '{25, 0, 0}, '{20, 25, 6}, 1, 2 * 32, 0, 3, 3});
+
+    // A queue of one that the last replay of X holds at edge 1 is the only
+    // entry, so Y goes first. A queue of two before edge 1 keeps the write
+    // first although only one entry stays.
+    held_alone = '{"1 to 1, a load queued in bank 0 behind the last replay of X at edge 1", 1'b1, 1'b1,
+                   '{-10, -6, UNUSED}, '{17, 24, 0}, '{20, 25, 6}, -2, 2 * 32, 2, 9, 7};
+    cases.push_back(held_alone);
+    cases.push_back('{"2 to 1, a load and a write-back queued in bank 0, one written at edge 1", 1'b0, 1'b1,
+                      '{-5, UNUSED, UNUSED}, '{17, 0, 0}, '{20, 25, 6}, -3, 2 * 32, 2, 6, 6});
+    /*verilator unroll_disable*/
+    for (int s = 0; s < 4; s++)
+      foreach (cases[i]) priority_case(cases[i], 4'(1 << s), s);
+
+    // The busy count pairs the held queues of every two banks, so the one
+    // held queue is also placed in banks 1 to 3, rotated from bank 0.
+    /*verilator unroll_disable*/
+    for (int s = 0; s < 4; s++) begin
+      /*verilator unroll_disable*/
+      for (int bank = 1; bank < 4; bank++) begin
+        held_alone.name = $sformatf("1 to 1, a load queued in bank %0d behind the last replay of X at edge 1", bank);
+        priority_case(held_alone, 4'(1 << s), s, bank);
+      end
+    end
+
+    /*verilator unroll_disable*/
+    for (int s = 0; s < 4; s++) begin
+      load_move_case('{"quarter 2 of v6 in bank 0, the write goes first at bank 1", 18, 2, 5}, s);
+      load_move_case('{"quarter 0 of v6 in bank 2, the write goes first at bank 2", 19, 0, 6}, s);
+    end
+  endtask
+
+  // -------------------------------------------------------------------------
+  // Load move beside a write that goes first
+  // -------------------------------------------------------------------------
+
+  // Y reads v20, v25 and v6 of wave 0 and is accepted at edge 0. Register
+  // wb_v is written back whole from edge -2, and its quarter 3 is accepted
+  // at edge 1 with a load return to quarter q of v6. The two make the buffer
+  // busy, so the write goes first at the bank of quarter 3 and Y's reads
+  // there end at edge 5, one edge after the other banks. The load moves at
+  // the edge after Y's read of that quarter of v6. Held after edge 5 it
+  // raises issue_stall, and Z, offered from edge 7, is accepted at edge 8.
+  typedef struct {
+    string name;
+    int    wb_v;
+    int    load_quarter;
+    int    moved;
+  } move_case_t;
+
+  task automatic load_move_case(move_case_t c, int s);
+    int        base;
+    int        taken = UNUSED;
+    int        z_at = c.moved > 5 ? 8 : 7;
+    int        accepts [$];
+    bit [31:0] replays;
+    $display("CASE A1 load move, slice %0d: %s, load moves at edge %0d, Z accepted at edge %0d", s, c.name,
+             c.moved, z_at);
+    wait_idle();
+    rp_write(A_REPLAY0 + 8'(4 * s), rnd());
+    wait_ready(s);
+    while (!vready_now) @(sampled);
+    base = edge_n + 16;
+    issue(s, make_op(rnd(), 3'd0, K_VGPR, 5'd20, K_VGPR, 5'd25, K_VGPR, 5'd6, 8'hB0), base - 1);
+    issue(s, make_op(rnd(), 3'd0, K_VGPR, 5'd6, K_VGPR, 5'd21, K_VGPR, 5'd22, 8'hB1), base + 6);
+
+    while (edge_n < base + 12) begin
+      if (base - 2 == edge_n + 1) push_wb_register(s, reg_index(0, 5'(c.wb_v)), edge_n + 1);
+      if (base + 1 - load_latency_a1[s] == edge_n + 1)
+        mq.push_back(load_req(s, reg_index(0, 5'd6), c.load_quarter, spread_addr(5), 8'hFF));
+      @(sampled);
+      if (last_accept[s] == edge_n) accepts.push_back(edge_n - base);
+      if (last_done_slice_edge == edge_n) taken = edge_n;
+    end
+    if (taken != base + 1) fail($sformatf("%s: load taken at edge %0d, planned 1", c.name, taken - base));
+    if (accepts.size() != 2 || accepts[0] != 0 || accepts[1] != z_at)
+      fail($sformatf("%s: slice %0d accepted Y and Z at edges %p, expected 0 and %0d", c.name, s, accepts, z_at));
+    wait_idle();
+
+    // Y replays in three cycles and Z in two
+    rp_read(A_REPLAY0 + 8'(4 * s), replays);
+    if (replays !== 32'd5) fail($sformatf("%s: slice %0d replayed in %0d cycles, expected 5", c.name, s, replays));
+    issue(s, read_op(reg_index(0, 5'd6), 8'hB2));
+    issue(s, read_op(reg_index(0, 5'(c.wb_v)), 8'hB3));
+    wait_idle();
+  endtask
+
+  // -------------------------------------------------------------------------
+  // LDS conflict flag
+  // -------------------------------------------------------------------------
+
+  // LDS-direct operations of the slices named are accepted at edge 0, and one
+  // vector-memory request at edge request_at into an empty request buffer.
+  // served is the edge at which the last lane of the request is read or
+  // written. A load is then taken by its slice one edge sooner after it than
+  // after its acceptance in an idle block.
+  typedef struct {
+    string     name;
+    bit [3:0]  slices;
+    bit [11:0] dword [4];
+    int        request_at;
+    bit        store;
+    bit [7:0]  lane_en;
+    bit [95:0] addr;
+    bit        flag;
+    int        served;
+  } flag_case_t;
+
+  function automatic bit [95:0] lanes_at(bit [11:0] first, int step);
+    bit [95:0] addr;
+    for (int i = 0; i < 8; i++) addr[12*i +: 12] = first + 12'(step * i);
+    return addr;
+  endfunction
+
+  task automatic flag_case(flag_case_t c, int s_load);
+    int        base;
+    int        accepted = UNUSED;
+    int        done_edge = last_vm_done_edge;
+    int        count = vm_accept_total;
+    bit        pushed = 1'b0;
+    vmem_req_t req;
+    $display("CASE A1 flag: %s, flag %0d", c.name, c.flag);
+    wait_idle();
+    /*verilator unroll_disable*/
+    for (int s = 0; s < 4; s++) wait_ready(s);
+    while (!vready_now) @(sampled);
+    base = edge_n + 8;
+    /*verilator unroll_disable*/
+    for (int s = 0; s < 4; s++)
+      if (c.slices[s])
+        issue(s, make_op({20'd0, c.dword[s]}, 3'd0, K_LDS, 0, K_SCALAR, 0, K_NONE, 0, 8'hF0 + 8'(s)), base - 1);
+    req = load_req(s_load, reg_index(3, 5'(24 + s_load)), s_load, c.addr, c.lane_en);
+    req.store = c.store;
+    while ((last_vm_done_edge == done_edge || edge_n < base) && edge_n < base + 40) begin
+      if (!pushed && edge_n + 1 >= base + c.request_at) begin
+        mq.push_back(req);
+        pushed = 1'b1;
+      end
+      @(sampled);
+      if (vm_accept_total != count && accepted == UNUSED) accepted = edge_n;
+      /*verilator unroll_disable*/
+      for (int s = 0; s < 4; s++)
+        if (c.slices[s] && edge_n == base && last_accept[s] != base)
+          fail($sformatf("%s: slice %0d did not accept its operation at edge 0", c.name, s));
+    end
+    if (accepted != base + c.request_at)
+      fail($sformatf("%s: request accepted at edge %0d, planned %0d", c.name, accepted - base, c.request_at));
+    else if (last_vm_done_edge - (c.store ? 0 : load_latency_a1[s_load] - 1) != base + c.served)
+      fail($sformatf("%s: last lane served at edge %0d, expected %0d", c.name,
+                     last_vm_done_edge - (c.store ? 0 : load_latency_a1[s_load] - 1) - base, c.served));
+    wait_idle();
+    status_expect({31'd0, c.flag}, c.name);
+    if (c.flag) begin
+      status_write(32'h1, 32'h1, c.name);
+      status_expect('0, c.name);
+    end
+  endtask
+
+  // One LDS-direct read and a store lane in its bank at t = 1 set the flag.
+  // The dwords are written first, because a core reset leaves them undefined.
+  task automatic flag_set(int s);
+    flag_case_t c;
+    vmem_req_t  req;
+    wait_idle();
+    req = '0;
+    req.store = 1'b1;
+    req.lane_en = 8'h03;
+    req.addr = {72'd0, 12'h3A5, 12'h395};
+    req.wdata = rnd256();
+    mq.push_back(req);
+    wait_idle();
+    c = '{"conflict at t = 1", 4'(1 << s), '{default: 12'h395}, 1, 1'b1, 8'h01, {84'd0, 12'h3A5}, 1'b1, 3};
+    flag_conflict(c, s);
+  endtask
+
+  // the conflict of flag_case, without reading the flag
+  task automatic flag_conflict(flag_case_t c, int s_load);
+    int        base;
+    int        done_edge = last_vm_done_edge;
+    vmem_req_t req;
+    /*verilator unroll_disable*/
+    for (int s = 0; s < 4; s++) wait_ready(s);
+    while (!vready_now) @(sampled);
+    base = edge_n + 4;
+    /*verilator unroll_disable*/
+    for (int s = 0; s < 4; s++)
+      if (c.slices[s])
+        issue(s, make_op({20'd0, c.dword[s]}, 3'd0, K_LDS, 0, K_NONE, 0, K_NONE, 0, 8'hE0 + 8'(s)), base - 1);
+    req = load_req(s_load, reg_index(3, 5'(24 + s_load)), s_load, c.addr, c.lane_en);
+    req.store = c.store;
+    while (edge_n + 1 < base + c.request_at) @(sampled);
+    mq.push_back(req);
+    while (last_vm_done_edge == done_edge && edge_n < base + 40) @(sampled);
+    if (last_vm_done_edge != base + c.served)
+      fail($sformatf("flag conflict: store completed at edge %0d, planned %0d", last_vm_done_edge - base, c.served));
+    wait_idle();
+  endtask
+
+  // Sets of the flag swept over the access edge of one STATUS access: a read
+  // (kind 0), a clearing write (kind 1), and a clearing write with sets at two
+  // adjacent edges (kind 2). Sets are placed k clk edges after the first clk
+  // edge that follows the reg_clk edge sampling rp_req. The read returns and
+  // the write removes the sets made before its access edge.
+  task automatic flag_edge_trial(int kind, int k, output bit seen, output bit left);
+    realtime   t_sample;
+    realtime   t_set;
+    int        first_after;
+    int        set_edge;
+    int        ops_at;
+    int        served = UNUSED;
+    bit [31:0] value;
+    bit        acked;
+    realtime   acked_at;
+    vmem_req_t req;
+    wait_idle();
+    /*verilator unroll_disable*/
+    for (int s = 0; s < 4; s++) wait_ready(s);
+    fork
+      rp_access(kind != 0, A_STATUS, 32'h1, 0, value, acked);
+      begin
+        int done_edge = last_vm_done_edge;
+        @(posedge reg_clk);
+        t_sample = $realtime + 10.0;
+        first_after = edge_n + int'($floor((t_sample - clk_rise_time) / period_ns)) + 1;
+        set_edge = first_after + k;
+        t_set = clk_rise_time + period_ns * (set_edge - edge_n);
+        ops_at = set_edge - (kind == 2 ? 3 : 2);
+        issue(0, make_op(32'h125, 3'd0, K_LDS, 0, K_NONE, 0, K_NONE, 0, 8'hD0), ops_at - 1);
+        if (kind == 2) issue(1, make_op(32'h135, 3'd0, K_LDS, 0, K_NONE, 0, K_NONE, 0, 8'hD1), ops_at - 1);
+        req = '0;
+        req.store = 1'b1;
+        req.lane_en = 8'h01;
+        req.addr = {84'd0, 12'h145};
+        req.wdata = rnd256();
+        while (edge_n + 1 < ops_at + 1) @(sampled);
+        mq.push_back(req);
+        while (last_vm_done_edge == done_edge && edge_n < set_edge + 8) @(sampled);
+        served = last_vm_done_edge;
+        if (last_accept[0] != ops_at || kind == 2 && last_accept[1] != ops_at)
+          fail($sformatf("flag sweep %0d, k = %0d: LDS-direct operation not accepted at its edge", kind, k));
+      end
+    join
+    acked_at = rp_ack_time;
+    if (served != set_edge + 1)
+      fail($sformatf("flag sweep %0d, k = %0d: store lane served at edge %0d, planned %0d", kind, k, served, set_edge + 1));
+    if (!acked) fail($sformatf("flag sweep %0d, k = %0d: STATUS access not acknowledged", kind, k));
+    if (value[31:1] !== '0) fail($sformatf("flag sweep %0d, k = %0d: STATUS returns %h", kind, k, value));
+    seen = value[0];
+    status_access(1'b0, '0, value);
+    left = value[0];
+
+    // the first set after rp_ack must not be seen, the last one before the
+    // sampling reg_clk edge must be
+    if (t_set < t_sample && !seen)
+      fail($sformatf("flag sweep %0d, k = %0d: a set made before the request was sampled is not seen", kind, k));
+    if (t_set - (kind == 2 ? period_ns : 0.0) > acked_at && seen)
+      fail($sformatf("flag sweep %0d, k = %0d: a set made after rp_ack rose is seen", kind, k));
+    case (kind)
+      0: if (!left) fail($sformatf("flag sweep 0, k = %0d: the flag is 0 after a set and a read", k));
+      1: if (seen == left) fail($sformatf("flag sweep 1, k = %0d: clearing write returns %0d and leaves %0d", k, seen, left));
+      default: if (!seen && !left) fail($sformatf("flag sweep 2, k = %0d: clearing write returns 0 and leaves 0", k));
+    endcase
+    if (left) status_write(32'h1, 32'h1, "flag sweep");
+  endtask
+
+  task automatic flag_edge_sweep(int kind);
+    string names [3] = '{"read", "clearing write", "clearing write, sets at two adjacent edges"};
+    int    switched = UNUSED;
+    int    both = 0;
+    int    late = 0;
+    bit    seen;
+    bit    left;
+    $display("CASE A1 flag: sets swept over the access edge of a %s", names[kind]);
+    status_expect('0, "flag sweep start");
+    /*verilator unroll_disable*/
+    for (int k = -4; k <= 96; k++) begin
+      if (switched != UNUSED && k > switched + 2) k = 96;
+      flag_edge_trial(kind, k, seen, left);
+      if (debug_on) $display("DEBUG flag sweep %0d: k %0d seen %0d left %0d", kind, k, seen, left);
+      if (!seen && switched == UNUSED) switched = k;
+      if (seen && switched != UNUSED) late++;
+      if (kind == 2 && seen && left) both++;
+    end
+    if (switched == UNUSED) fail($sformatf("flag sweep %0d: no set after the access edge was found", kind));
+    if (kind == 2 && both == 0) fail("flag sweep 2: no set landed on the access edge of the clearing write");
+    $display("flag sweep %0d: first set not seen %0d clk edges after the first edge after the sampling reg_clk edge, %0d seen later",
+             kind, switched, late);
+  endtask
+
+  task automatic test_conflict_flag();
+    flag_case_t cases [$];
+    flag_case_t c;
+    bit [95:0]  other;
+    need_a1();
+    fill_registers(3, 3, 24, 27);
+    fill_lds(0, 4096);
+    wait_idle();
+    measure_load_latency();
+    status_write(32'h1, '0, "run start");
+    status_expect('0, "run start");
+
+    // one LDS-direct read of dword 125 (bank 5) and one lane in bank 5
+    for (int t = -2; t <= 3; t++) begin
+      c = '{"", 4'h1, '{default: 12'h125}, t, 1'b1, 8'h10, lanes_at(12'h0F5, 16), t == 1, t == 1 ? 3 : t + 1};
+      c.name = $sformatf("store lane at t = %0d", t);
+      cases.push_back(c);
+    end
+    for (int t = 0; t <= 2; t++) begin
+      c = '{"", 4'h4, '{default: 12'h125}, t, 1'b0, 8'h04, lanes_at(12'h0F5, 16), t == 1, t == 1 ? 3 : t + 1};
+      c.name = $sformatf("load lane at t = %0d", t);
+      cases.push_back(c);
+    end
+
+    // lanes in other banks, disabled lanes and lanes that wait for each other
+    cases.push_back('{"eight lanes in banks 6 to 13 at t = 1", 4'h2, '{default: 12'h125}, 1, 1'b1,
+                      8'hFF, lanes_at(12'h206, 1), 1'b0, 2});
+    cases.push_back('{"eight lanes in banks 13 to 4 at t = 1", 4'h8, '{default: 12'h125}, 1, 1'b1,
+                      8'hFF, lanes_at(12'h20D, 1), 1'b0, 2});
+    other = lanes_at(12'h045, 16);
+    other[12*7 +: 12] = 12'h046;
+    cases.push_back('{"lane in bank 6 at t = 1, disabled lanes in bank 5", 4'h1, '{default: 12'h125}, 1, 1'b1,
+                      8'h80, other, 1'b0, 2});
+    cases.push_back('{"store of eight lanes in bank 9 waiting for each other at t = 1", 4'h1, '{default: 12'h125}, 1,
+                      1'b1, 8'hFF, lanes_at(12'h009, 16), 1'b0, 9});
+    cases.push_back('{"load of eight lanes in bank 9 waiting for each other at t = 1", 4'h2, '{default: 12'h125}, 1,
+                      1'b0, 8'hFF, lanes_at(12'h009, 16), 1'b0, 9});
+
+    // Slices 0 and 1 read two dwords of bank 5 at edges 2 and 3, so the
+    // read of slice 1 is pending until edge 3. Slices 0 and 2 share one
+    // dword, which one access serves at edge 2.
+    for (int t = 1; t <= 3; t++) begin
+      c = '{"", 4'h3, '{12'h125, 12'h135, 12'h000, 12'h000}, t, 1'b1, 8'h01, lanes_at(12'h145, 16), t <= 2, 4};
+      c.name = $sformatf("two reads of bank 5, store lane at t = %0d", t);
+      cases.push_back(c);
+    end
+    cases.push_back('{"one dword read by two slices, store lane at t = 2", 4'h5, '{default: 12'h125}, 2, 1'b1,
+                      8'h01, lanes_at(12'h145, 16), 1'b0, 3});
+
+    foreach (cases[i]) flag_case(cases[i], i % 4);
+    flag_store_behind_load();
+
+    // write one to clear, bits 31:1 read zero
+    $display("CASE A1 flag: bit 0 written 0 keeps the flag, written 1 clears it, bits 31:1 read 0");
+    flag_set(2);
+    status_expect(32'h1, "after a conflict");
+    status_write(32'hFFFF_FFFE, 32'h1, "bit 0 written 0");
+    status_expect(32'h1, "after a write of FFFFFFFE");
+    status_write(32'h0, 32'h1, "write of 0");
+    status_expect(32'h1, "after a write of 0");
+    status_write(32'hFFFF_FFFF, 32'h1, "clear");
+    status_expect(32'h0, "after a clear");
+    status_write(32'h1, 32'h0, "clear of a clear flag");
+    status_expect(32'h0, "after a second clear");
+    flag_set(3);
+    status_expect(32'h1, "set again after a clear");
+    status_write(32'h1, 32'h1, "clear");
+
+    /*verilator unroll_disable*/
+    for (int kind = 0; kind < 3; kind++) flag_edge_sweep(kind);
+  endtask
+
+  // A store that waits behind an older load may use the LDS only once the
+  // load's slice has taken the quarter, at edge T. With an LDS-direct read of
+  // the store's bank pending in the cycle after edge 1, the flag is set only
+  // when that cycle is the store's first with the LDS, that is when T is
+  // edge 1.
+  task automatic flag_store_behind_load();
+    /*verilator unroll_disable*/
+    for (int taken = 0; taken <= 3; taken++) begin
+      int        base;
+      int        count;
+      int        load_edge = UNUSED;
+      int        store_edge = UNUSED;
+      int        done_base;
+      int        dones [$];
+      vmem_req_t load;
+      vmem_req_t store;
+      bit        flag = taken == 1;
+      int        s = taken;
+      $display("CASE A1 flag: store lane behind a load taken by slice %0d at edge %0d, flag %0d", s, taken, flag);
+      wait_idle();
+      for (int i = 0; i < 4; i++) wait_ready(i);
+      while (!vready_now) @(sampled);
+      base = edge_n + 12;
+      issue(s, make_op(32'h125, 3'd0, K_LDS, 0, K_SCALAR, 0, K_NONE, 0, 8'hC0), base - 1);
+      load = load_req(s, reg_index(3, 5'(24 + s)), 2, {84'd0, 12'h019}, 8'h01);
+      store = load_req(s, 0, 0, {84'd0, 12'h155}, 8'h01);
+      store.store = 1'b1;
+      count = vm_accept_total;
+      done_base = vm_done_total;
+      while (vm_done_total < done_base + 2 && edge_n < base + 40) begin
+        if (edge_n + 1 == base + taken - load_latency_a1[s]) begin
+          mq.push_back(load);
+          mq.push_back(store);
+        end
+        @(sampled);
+        if (vm_accept_total == count + 1 && load_edge == UNUSED) load_edge = edge_n;
+        if (vm_accept_total == count + 2 && store_edge == UNUSED) store_edge = edge_n;
+        if (vm_done_total > done_base + dones.size()) dones.push_back(edge_n);
+      end
+      if (dones.size() < 2) fail("store behind a load: the requests did not complete");
+      else if (dones[0] != base + taken)
+        fail($sformatf("store behind a load: load taken at edge %0d, planned %0d", dones[0] - base, taken));
+      else if (store_edge > base + 1)
+        fail($sformatf("store behind a load: store accepted at edge %0d, after edge 1", store_edge - base));
+      else if (dones[1] != base + (taken == 1 ? 3 : taken + 1))
+        fail($sformatf("store behind a load: store written at edge %0d, expected %0d", dones[1] - base,
+                       taken == 1 ? 3 : taken + 1));
+      wait_idle();
+      status_expect({31'd0, flag}, "store behind a load");
+      if (flag) status_write(32'h1, 32'h1, "store behind a load");
+      issue(s, read_op(reg_index(3, 5'(24 + s)), 8'hC1));
+      wait_idle();
+    end
+  endtask
+
+  // -------------------------------------------------------------------------
+  // The flag across each reset
+  // -------------------------------------------------------------------------
+
+  function automatic void stop_traffic();
+    issue_pct = 100;
+    vmem_pct = 100;
+    gen_random = 1'b0;
+    rnd_wb_on = 1'b0;
+    rnd_vmem_left = 0;
+    /*verilator unroll_disable*/
+    for (int s = 0; s < 4; s++) rnd_ops_left[s] = 0;
+  endfunction
+
+  // inputs not yet presented, dropped at a core reset
+  function automatic void drop_inputs();
+    /*verilator unroll_disable*/
+    for (int s = 0; s < 4; s++) begin
+      iq[s].delete();
+      wq[s].delete();
+    end
+    mq.delete();
+    scratch_value = '0;
+  endfunction
+
+  function automatic void start_traffic();
+    issue_pct = 80;
+    vmem_pct = 70;
+    /*verilator unroll_disable*/
+    for (int s = 0; s < 4; s++) rnd_ops_left[s] = 1000;
+    rnd_vmem_left = 1000;
+    rnd_wb_on = 1'b1;
+    gen_random = 1'b1;
+  endfunction
+
+  // Core reset alone in mid-traffic: the flag is cleared, a STATUS read
+  // pending across the release returns 0, and the first conflict after the
+  // release, made by an operation and a request accepted in the first cycles
+  // in which they can be, sets it again.
+  task automatic flag_core_reset_case(int pause);
+    bit [31:0] value;
+    vmem_req_t first;
+    vmem_req_t second;
+    int        first_ready = UNUSED;
+    int        first_vready = UNUSED;
+    int        accepted = UNUSED;
+    int        count;
+    int        done_edge;
+    $display("CASE A1 flag: core reset alone after %0d cycles of traffic, flag set before it", pause);
+    flag_set(pause % 4);
+    status_expect(32'h1, "before the core reset");
+    start_traffic();
+    cycles(pause);
+    rst_n = 1'b0;
+    stop_traffic();
+    drop_inputs();
+    side_done = 1'b0;
+    fork
+      begin
+        status_access(1'b0, '0, value);
+        if (value !== '0) fail($sformatf("STATUS read pending across a core reset returns %h", value));
+        side_done = 1'b1;
+      end
+    join_none
+    while (reset_edges < 12 || !rp_req) @(sampled);
+    #(period_ns / 8.0);
+    rst_n = 1'b1;
+    wait_side();
+    wait_idle();
+    status_expect('0, "after a core reset");
+    fill_lds(0, 4096);
+    wait_idle();
+
+    // first cycles after the next release
+    $display("CASE A1 flag: core reset alone, LDS-direct operation and requests in the first cycles after it");
+    start_traffic();
+    cycles(pause / 2);
+    rst_n = 1'b0;
+    stop_traffic();
+    drop_inputs();
+    while (reset_edges < 6) @(sampled);
+    first = '0;
+    first.store = 1'b1;
+    first.lane_en = 8'h01;
+    first.addr = {84'd0, 12'h2A5};
+    first.wdata = rnd256();
+    second = first;
+    second.addr = {84'd0, 12'h2B5};
+    mq.push_back(first);
+    issue(1, make_op(32'h2A5, 3'd0, K_SCALAR, 0, K_LDS, 0, K_NONE, 0, 8'hB7));
+    count = vm_accept_total;
+    done_edge = last_vm_done_edge;
+    #(period_ns / 8.0);
+    rst_n = 1'b1;
+    while (first_ready == UNUSED || edge_n < first_ready) begin
+      @(sampled);
+      if (vready_now && first_vready == UNUSED) first_vready = edge_n + 1;
+      if (ready_now[1] && first_ready == UNUSED) first_ready = edge_n + 1;
+      if (vm_accept_total != count && accepted == UNUSED) accepted = edge_n;
+      if (edge_n > release_edge + 12) break;
+    end
+    if (accepted != first_vready) fail($sformatf("first request accepted at edge %0d, vmem_ready first high for edge %0d",
+                                                 accepted, first_vready));
+    if (last_accept[1] != first_ready)
+      fail($sformatf("slice 1: first operation accepted at edge %0d, issue_ready first high for edge %0d",
+                     last_accept[1], first_ready));
+    mq.push_back(second);
+    while (last_vm_done_edge < first_ready + 3 && edge_n < first_ready + 20) @(sampled);
+    if (last_vm_done_edge != first_ready + 3)
+      fail($sformatf("store lane after the release written at edge %0d, planned %0d", last_vm_done_edge, first_ready + 3));
+    wait_idle();
+    status_expect(32'h1, "conflict in the first cycles after a core reset");
+    status_write(32'h1, 32'h1, "after a core reset");
+    fill_lds(0, 4096);
+    wait_idle();
+  endtask
+
+  // STATUS reads and a clearing write across a core reset, with the flag set
+  // before the reset. A read or clear that straddles the reset may see the
+  // flag on either side, and every access raised after the release sees 0.
+  int flag_round_counts [3] = '{0, 0, 0};
+
+  task automatic flag_reset_round(real offset_ns, real length_ns);
+    rp_step_t steps [$];
+    bit       possible [$];
+    bit       cleared = 1'b0;
+    realtime  asserted;
+    realtime  released;
+    string    where;
+    flag_set(1);
+    status_expect(32'h1, "before a core reset round");
+    steps.push_back('{1'b0, A_STATUS, 0, 0, 0, 0, 0});
+    steps.push_back('{1'b1, A_STATUS, 32'h1, 0, 0, 0, 0});
+    steps.push_back('{1'b0, A_STATUS, 0, 0, 0, 0, 0});
+    steps.push_back('{1'b0, A_STATUS, 0, 0, 0, 0, 0});
+    fork
+      begin
+        foreach (steps[i]) begin
+          bit [31:0] value;
+          bit        acked;
+          rp_access(steps[i].we, steps[i].addr, steps[i].wdata, 0, value, acked);
+          steps[i].rdata = value;
+          steps[i].acked = acked;
+          steps[i].raised = rp_raise_time;
+          steps[i].acknowledged = rp_ack_time;
+        end
+      end
+      begin
+        @(posedge reg_clk);
+        #(1.0 + offset_ns);
+        rst_n = 1'b0;
+        asserted = $realtime;
+        #(length_ns);
+        rst_n = 1'b1;
+        released = $realtime;
+      end
+    join
+    possible = '{1'b1};
+    foreach (steps[i]) begin
+      bit after = steps[i].raised > released;
+      bit across = !after && steps[i].acknowledged >= asserted;
+      where = $sformatf("flag across a core reset %.1f ns after the first request for %.1f ns: access %0d (%s, raised at %.1f ns, acknowledged at %.1f ns, reset %.1f to %.1f ns)",
+                        offset_ns, length_ns, i, steps[i].we ? "clear" : "read", steps[i].raised,
+                        steps[i].acknowledged, asserted, released);
+      flag_round_counts[after ? 2 : across ? 1 : 0]++;
+      if (after && !cleared) begin
+        possible = '{1'b0};
+        cleared = 1'b1;
+      end
+      if (across && possible.size() == 1 && possible[0]) possible.push_back(1'b0);
+      if (!steps[i].acked) begin
+        fail($sformatf("%s: not acknowledged", where));
+        continue;
+      end
+      if (steps[i].rdata[31:1] !== '0 || !holds_bit(possible, steps[i].rdata[0]))
+        fail($sformatf("%s: returns %h, the flag could be only %p", where, steps[i].rdata, possible));
+      if (across || steps[i].we) begin
+        possible = '{1'b0};
+        cleared = 1'b1;
+      end else begin
+        possible = '{steps[i].rdata[0]};
+      end
+    end
+    if (rp_ack_rises != rp_raised) fail($sformatf("flag across a core reset: %0d acknowledges for %0d requests",
+                                                  rp_ack_rises, rp_raised));
+    cycles(8);
+    status_expect('0, "after a core reset round");
+  endtask
+
+  // Register-port reset alone in mid-traffic. The flag is kept, and a read in
+  // the first reg_clk cycle after the release returns it. A clear cut short by
+  // the reset takes effect if it had been passed to the core domain: never
+  // when the reset comes before the request is sampled, always when it comes
+  // after rp_ack has risen. No LDS-direct operation runs while a clear is cut,
+  // so nothing sets the flag again.
+  task automatic flag_reg_reset_case();
+    real delays [5] = '{2.0, 11.0, 25.0, 45.0, -1.0};
+    bit [31:0] value;
+    bit        acked;
+    $display("CASE A1 flag: register-port reset alone during a STATUS read, traffic running");
+    flag_set(0);
+    start_traffic();
+    cycles(50);
+    fork
+      rp_access(1'b0, A_STATUS, '0, 0, value, acked);
+      begin
+        repeat (2) @(posedge reg_clk);
+        #2.7;
+        reg_rst_n = 1'b0;
+      end
+    join
+    repeat (3) @(posedge reg_clk);
+    #3.3;
+    reg_rst_n = 1'b1;
+    status_expect(32'h1, "read in the first reg_clk cycle after a register-port reset");
+    stop_traffic();
+    wait_idle(8000);
+
+    /*verilator unroll_disable*/
+    foreach (delays[i]) begin
+      bit [31:0] first_read;
+      bit        allowed [$];
+      $display("CASE A1 flag: register-port reset alone, clearing write cut %s", delays[i] < 0.0 ? "after rp_ack rose" :
+               $sformatf("%.1f ns after rp_req rose", delays[i]));
+      flag_set(i % 4);
+      lds_direct_on = 1'b0;
+      start_traffic();
+      cycles(40);
+      fork
+        rp_access(1'b1, A_STATUS, 32'h1, 0, value, acked);
+        begin
+          if (delays[i] >= 0.0) begin
+            @(posedge reg_clk);
+            #(1.0 + delays[i]);
+          end else begin
+            while (rp_ack !== 1'b1) @(negedge reg_clk);
+            #1.2;
+          end
+          reg_rst_n = 1'b0;
+        end
+      join
+      repeat (3) @(posedge reg_clk);
+      #4.1;
+      reg_rst_n = 1'b1;
+      status_access(1'b0, '0, first_read);
+      if (delays[i] < 0.0) allowed = '{1'b0};
+      else if (delays[i] < 9.0) allowed = '{1'b1};
+      else allowed = '{1'b0, 1'b1};
+      if (first_read[31:1] !== '0 || !holds_bit(allowed, first_read[0]))
+        fail($sformatf("STATUS reads %h after a clear cut by a register-port reset, allowed %p", first_read, allowed));
+      cycles(30);
+      status_expect(first_read, "flag kept after a register-port reset");
+      stop_traffic();
+      lds_direct_on = 1'b1;
+      wait_idle();
+      if (first_read[0]) status_write(32'h1, 32'h1, "after a register-port reset");
+    end
+  endtask
+
+  task automatic test_flag_reset();
+    real lengths [2] = '{4.0 * period_ns, 20.0};
+    need_a1();
+    fill_registers(0, 7, 0, 31);
+    fill_lds(0, 4096);
+    wait_idle();
+    status_write(32'h1, '0, "run start");
+    flag_core_reset_case(160);
+    flag_core_reset_case(97);
+    flag_reg_reset_case();
+
+    $display("CASE A1 flag: STATUS reads and a clear across a core reset, every 8 ns from the first request to past its acknowledge");
+    rp_raised = rp_ack_rises;
+    /*verilator unroll_disable*/
+    foreach (lengths[l])
+      for (int step = 0; step < 12; step++) flag_reset_round(8.0 * step, lengths[l]);
+    $display("flag across a core reset: %0d accesses done before the reset, %0d straddling it, %0d after it",
+             flag_round_counts[0], flag_round_counts[1], flag_round_counts[2]);
+  endtask
+
+  // =========================================================================
   // Main sequence
   // =========================================================================
 
@@ -3116,6 +4016,11 @@
       "lds":        test_lds();
       "queue":      test_queue();
       "replay_carry": test_replay_carry();
+      "priority":   test_priority();
+      "conflict_flag": test_conflict_flag();
+      "flag_reset": test_flag_reset();
+      // the three A1 runs in one, so that the A1 list keeps to twelve runs
+      "a1_cases":   begin test_priority(); test_conflict_flag(); test_flag_reset(); end
       default:      fail($sformatf("unknown test %s", test_name));
     endcase
     wait_idle();
@@ -3123,7 +4028,7 @@
     $display("test %s: %0d operations, %0d quarters, %0d write-backs (%0d ignored), %0d requests, %0d register accesses",
              test_name, ops_checked[0] + ops_checked[1] + ops_checked[2] + ops_checked[3], quarters_checked,
              wb_accepted_total, wb_ignored_total, vm_done_total, rp_accesses);
-    if (vm_done_total != vm_accept_total && test_name != "core_reset")
+    if (vm_done_total != vm_accept_total && test_name != "core_reset" && test_name != "flag_reset" && test_name != "a1_cases")
       fail($sformatf("%0d requests accepted, %0d completed", vm_accept_total, vm_done_total));
     if (quarters_checked == 0) fail("no operand was checked");
     $display("load register: %0d loads judged, longest wait %0d edges (bound %0d), %0d not judged beside the LDS hold",
@@ -3138,6 +4043,8 @@
     void'($value$plusargs("test=%s", name));
     if (name == "lds") watchdog_cycles = 60000;
     if (name == "regport") watchdog_cycles = 150000;
+    if (name == "priority" || name == "conflict_flag" || name == "flag_reset") watchdog_cycles = 100000;
+    if (name == "a1_cases") watchdog_cycles = 300000;
     if (name == "workload" || name == "workload_loaded") begin
       void'($value$plusargs("seeds=%d", wl_seeds));
       watchdog_cycles = 10000 + 4500 * wl_seeds;
