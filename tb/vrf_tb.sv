// ===========================================================================
// vrf_tb.sv: self-checking testbench of the VRF block
// ===========================================================================

`timescale 1ns/1ps

module vrf_tb;

  // =========================================================================
  // Ports and clocks
  // =========================================================================

  real period_ns = 0.938;

  logic          clk = 1'b0;
  logic          reg_clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          reg_rst_n = 1'b0;

  logic [3:0]    issue_valid = '0;
  logic [255:0]  issue_op = '0;
  wire  [3:0]    issue_ready;
  logic [3:0]    wb_valid = '0;
  logic [11:0]   wb_wave = '0;
  logic [19:0]   wb_vgpr = '0;
  logic [7:0]    wb_quarter = '0;
  logic [1023:0] wb_data = '0;
  logic          vmem_valid = 1'b0;
  logic          vmem_store = 1'b0;
  logic [7:0]    vmem_lane_en = '0;
  logic [95:0]   vmem_addr = '0;
  logic [255:0]  vmem_wdata = '0;
  logic [1:0]    vmem_slice = '0;
  logic [2:0]    vmem_wave = '0;
  logic [4:0]    vmem_vgpr = '0;
  logic [1:0]    vmem_quarter = '0;
  wire           vmem_ready;
  wire           vmem_done;
  wire  [3:0]    opnd_valid;
  wire  [31:0]   opnd_tag;
  wire  [1023:0] opnd0_data;
  wire  [1023:0] opnd1_data;
  wire  [1023:0] opnd2_data;
  logic          rp_req = 1'b0;
  logic          rp_we = 1'b0;
  logic [7:0]    rp_addr = '0;
  logic [31:0]   rp_wdata = '0;
  wire           rp_ack;
  wire  [31:0]   rp_rdata;
  logic          scan_en = 1'b0;
  logic          scan_mode = 1'b0;
  logic [35:0]   scan_in = '0;
  wire  [35:0]   scan_out;

  vrf_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .issue_valid  (issue_valid),
    .issue_op     (issue_op),
    .issue_ready  (issue_ready),
    .wb_valid     (wb_valid),
    .wb_wave      (wb_wave),
    .wb_vgpr      (wb_vgpr),
    .wb_quarter   (wb_quarter),
    .wb_data      (wb_data),
    .vmem_valid   (vmem_valid),
    .vmem_store   (vmem_store),
    .vmem_lane_en (vmem_lane_en),
    .vmem_addr    (vmem_addr),
    .vmem_wdata   (vmem_wdata),
    .vmem_slice   (vmem_slice),
    .vmem_wave    (vmem_wave),
    .vmem_vgpr    (vmem_vgpr),
    .vmem_quarter (vmem_quarter),
    .vmem_ready   (vmem_ready),
    .vmem_done    (vmem_done),
    .opnd_valid   (opnd_valid),
    .opnd_tag     (opnd_tag),
    .opnd0_data   (opnd0_data),
    .opnd1_data   (opnd1_data),
    .opnd2_data   (opnd2_data),
    .rp_req       (rp_req),
    .rp_we        (rp_we),
    .rp_addr      (rp_addr),
    .rp_wdata     (rp_wdata),
    .rp_ack       (rp_ack),
    .rp_rdata     (rp_rdata),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The register-port clock starts at an odd offset so that its edges drift
  // against the core clock.
  initial begin
    #3.71;
    forever #5.0 reg_clk = ~reg_clk;
  end

  int edge_n = 0;

  always @(posedge clk) edge_n <= edge_n + 1;

  // =========================================================================
  // Constants from the interface specification
  // =========================================================================

  localparam int          LATENCY       = 8;
  localparam int          SPACING       = 4;
  localparam int          WB_FREE_LAST  = 5;
  localparam bit [31:0]   ID_VALUE      = 32'h5652_4630;
  localparam bit [7:0]    A_ID          = 8'h00;
  localparam bit [7:0]    A_SCRATCH     = 8'h04;
  localparam bit [7:0]    A_REPLAY0     = 8'h08;
  localparam bit [7:0]    A_LDSD_WAIT   = 8'h18;
  localparam bit [7:0]    A_VMEM_COUNT  = 8'h1C;
  localparam bit [7:0]    A_STATUS      = 8'h20;
  localparam int          RP_ACK_EDGES  = 8;
  localparam int          THROUGHPUT_TARGET = 4010;

  // Completion bounds, counted from the edge A at which a request becomes the
  // oldest unfinished one (the later of its acceptance and the completion of
  // the request before it). With L distinct dwords in its busiest bank,
  // every lane is served by edge A + 14 + L. A store's vmem_done is sampled
  // high by edge A + 15 + L. A load's quarter is in the return register one
  // edge after its last read and is taken by the slice on the next edge. The
  // load register frees within LOAD_WAIT_BOUND edges of the slice taking the
  // load before, which is at or before A, so the slice can take the next
  // load from edge A + 16 on and the load register never sets the bound.
  localparam int          LANE_BOUND      = 14;
  localparam int          LOAD_WAIT_BOUND = 15;
  localparam int          LOAD_STALL_EDGE = 4;

  // =========================================================================
  // Run control
  // =========================================================================

  string     test_name = "workload";
  bit        trace_on = 1'b0;
  bit        debug_on = 1'b0;
  bit        stepping_a1 = 1'b0;
  int        seed = 1;
  int        errors = 0;
  bit [63:0] rng = 64'h9E37_79B9_7F4A_7C15;
  event      sampled;

  // traffic generators
  int  issue_pct = 100;
  int  vmem_pct = 100;
  bit  gen_workload = 1'b0;
  bit  wl_loads = 1'b0;
  int  wl_seeds = 39;
  bit  gen_random = 1'b0;
  int  lds_span = 4096;
  int  wl_target = 1000;
  int  wl_issued [4];
  int  wl_first [4];
  int  wl_last [4];
  int  wl_fallback = 0;
  int  wb_period [4];
  int  rnd_ops_left [4];
  int  rnd_vmem_left = 0;
  bit  rnd_wb_on = 1'b0;
  bit  gen_queue = 1'b0;
  int  queue_ops_left [4];

  function automatic bit [31:0] rnd();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 7);
    rng = rng ^ (rng << 17);
    return rng[31:0];
  endfunction

  function automatic int rnd_below(int n);
    return int'(rnd() % n);
  endfunction

  function automatic bit [255:0] rnd256();
    bit [255:0] value;
    for (int i = 0; i < 8; i++) value[32*i +: 32] = rnd();
    return value;
  endfunction

  function automatic void fail(string what);
    errors++;
    $display("BENCH FAIL edge %0d: %s", edge_n, what);
    $error("%s", what);
    if (errors >= 10) begin
      $display("BENCH FAIL: stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  // The reset synchronizers hold their outputs inactive while scan_mode is 1,
  // so a reset port then acts on nothing behind them.
  function automatic bit core_in_reset();
    return !rst_n && !scan_mode;
  endfunction

  function automatic bit reg_in_reset();
    return !reg_rst_n && !scan_mode;
  endfunction

  realtime core_reset_from = 0;

  always @(negedge rst_n) core_reset_from = $realtime;

  // core reset edges for the trace
  bit core_reset_traced = 1'b1;

  always @(rst_n or scan_mode) begin
    if (core_in_reset() != core_reset_traced) begin
      core_reset_traced = core_in_reset();
      if (trace_on) $display("TRACE %0d RST %0d", edge_n, !core_reset_traced);
    end
  end

  // register-port reset edges for the trace
  bit reg_reset_traced = 1'b1;

  always @(reg_rst_n or scan_mode) begin
    if (reg_in_reset() != reg_reset_traced) begin
      reg_reset_traced = reg_in_reset();
      if (trace_on) $display("TRACE %0d RRST %0d", edge_n, !reg_reset_traced);
    end
  end

  // =========================================================================
  // Operation fields
  // =========================================================================

  localparam bit [1:0] K_NONE   = 2'd0;
  localparam bit [1:0] K_VGPR   = 2'd1;
  localparam bit [1:0] K_LDS    = 2'd2;
  localparam bit [1:0] K_SCALAR = 2'd3;

  function automatic bit [1:0] src_kind(bit [63:0] op, int k);
    return op[40 + 7*k +: 2];
  endfunction

  function automatic bit [4:0] src_vgpr(bit [63:0] op, int k);
    return op[35 + 7*k +: 5];
  endfunction

  function automatic bit [63:0] make_op(bit [31:0] imm, bit [2:0] wave,
                                        bit [1:0] k0, bit [4:0] v0,
                                        bit [1:0] k1, bit [4:0] v1,
                                        bit [1:0] k2, bit [4:0] v2,
                                        bit [7:0] tag);
    return {tag, k2, v2, k1, v1, k0, v0, wave, imm};
  endfunction

  function automatic int reg_index(bit [2:0] wave, bit [4:0] vgpr);
    return {wave, vgpr};
  endfunction

  function automatic int bank_of(int r, int q);
    return (r[4:0] + r[7:5] + q) % 4;
  endfunction

  // =========================================================================
  // Shadow state
  // =========================================================================

  bit [255:0] vgpr       [4][256][4];
  bit         vgpr_known [4][256][4];
  bit         vgpr_forbid_on [4][256][4];
  bit [255:0] vgpr_forbid    [4][256][4];
  bit [31:0]  lds        [4096];
  bit         lds_known  [4096];

  typedef struct packed {
    bit         store;
    bit [7:0]   lane_en;
    bit [95:0]  addr;
    bit [255:0] wdata;
    bit [1:0]   slice;
    bit [2:0]   wave;
    bit [4:0]   vgpr;
    bit [1:0]   quarter;
  } vmem_req_t;

  typedef struct packed {
    vmem_req_t  req;
    bit [255:0] load_data;
    bit         load_known;
    bit [31:0]  accept_edge;
  } vmem_out_t;

  typedef struct packed {
    bit [31:0]  not_before;
    bit [63:0]  op;
  } issue_item_t;

  typedef struct packed {
    bit         on_ready;
    bit [2:0]   wave;
    bit [4:0]   vgpr;
    bit [1:0]   quarter;
    bit [255:0] data;
  } wb_item_t;

  issue_item_t iq [4][$];
  wb_item_t    wq [4][$];
  vmem_req_t   mq [$];
  vmem_out_t   vq [$];

  // pending operations, oldest at head
  int          pend_head [4];
  int          pend_tail [4];
  int          pend_edge [4][4];
  bit [63:0]   pend_op   [4][4];
  bit [255:0]  pend_alt  [4][4][3][4][6];
  int          pend_nalt [4][4][3][4];
  bit          pend_forbid_on [4][4][3][4];
  bit [255:0]  pend_forbid    [4][4][3][4];
  bit          pend_lds_any [4][4];
  bit          pend_lds_known [4][4];
  bit [31:0]   pend_lds_alt [4][4][16];
  int          pend_lds_n   [4][4];
  bit [31:0]   pend_lds_seen [4][4];

  // per-register history used by the generators
  int          last_read  [4][256];
  int          last_write [4][256];
  bit          load_pending [4][256];

  // sampled outputs and port state
  bit [3:0]    ready_now;
  bit [3:0]    ready_prev;
  bit          vready_now;
  bit          vready_prev;
  bit [3:0]    wb_open;
  int          last_accept [4];
  bit [3:0]    have_last;
  bit [7:0]    last_tag  [4];
  bit [767:0]  last_data [4];
  bit          core_running = 1'b0;
  int          reset_edges = 0;
  int          release_edge = 0;
  bit [3:0]    ready_seen;
  int          ready_first [4];
  bit          vready_seen = 1'b0;
  int          vready_first = 0;
  int          wb_last_ignored [4];
  int          wb_first_taken [4];

  // counts
  int          ops_accepted [4];
  int          ops_checked [4];
  int          quarters_checked = 0;
  int          wb_accepted_total = 0;
  int          wb_ignored_total = 0;
  int          vm_accept_total = 0;
  int          last_vm_accept = -1;
  int          vm_done_total = 0;
  int          vm_prev_done_edge = 0;
  int          store_latency_max = 0;
  int          last_store_latency = 0;
  int          last_vm_done_edge = -1;
  int          last_done_slice_edge = -1;

  // LDS-direct arbitration predictor
  bit          ldsd_pend  [4];
  bit [11:0]   ldsd_addr  [4];
  int          ldsd_age   [4];
  int          ldsd_wait_total = 0;

  initial begin
    /*verilator unroll_disable*/
    for (int s = 0; s < 4; s++) begin
      pend_head[s] = 0;
      pend_tail[s] = 0;
      last_accept[s] = -100;
      ops_accepted[s] = 0;
      ops_checked[s] = 0;
      ldsd_pend[s] = 1'b0;
      ldsd_addr[s] = '0;
      ldsd_age[s] = 0;
      /*verilator unroll_disable*/
      for (int r = 0; r < 256; r++) begin
        last_read[s][r] = -100;
        last_write[s][r] = -100;
        load_pending[s][r] = 1'b0;
        /*verilator unroll_disable*/
        for (int q = 0; q < 4; q++) begin
          vgpr[s][r][q] = '0;
          vgpr_known[s][r][q] = 1'b0;
          vgpr_forbid_on[s][r][q] = 1'b0;
          vgpr_forbid[s][r][q] = '0;
        end
      end
    end
    /*verilator unroll_disable*/
    for (int a = 0; a < 4096; a++) begin
      lds[a] = '0;
      lds_known[a] = 1'b0;
    end
    ready_now = '0;
    ready_prev = '0;
    vready_now = 1'b0;
    vready_prev = 1'b0;
    wb_open = '0;
    have_last = '0;
    ready_seen = '0;
  end

  // =========================================================================
  // Scoreboard
  // =========================================================================

  function automatic bit [31:0] lane_addr(vmem_req_t req, int i);
    return {20'd0, req.addr[12*i +: 12]};
  endfunction

  // value a store leaves in one dword, the highest enabled lane winning
  function automatic bit store_hits(vmem_req_t req, int a, output bit [31:0] value);
    bit hit = 1'b0;
    value = '0;
    for (int i = 0; i < 8; i++) begin
      if (req.lane_en[i] && lane_addr(req, i) == a) begin
        hit = 1'b1;
        value = req.wdata[32*i +: 32];
      end
    end
    return hit;
  endfunction

  function automatic void add_lds_alt(int s, int e, bit [31:0] value);
    for (int j = 0; j < pend_lds_n[s][e]; j++)
      if (pend_lds_alt[s][e][j] == value) return;
    if (pend_lds_n[s][e] < 16) begin
      pend_lds_alt[s][e][pend_lds_n[s][e]] = value;
      pend_lds_n[s][e]++;
    end
  endfunction

  function automatic void write_vgpr(int s, int r, int q, bit [255:0] data, bit known,
                                     int at, bit is_wb);
    vgpr[s][r][q] = data;
    vgpr_known[s][r][q] = known;
    vgpr_forbid_on[s][r][q] = 1'b0;
    if (!is_wb) return;
    /*verilator unroll_disable*/
    for (int p = pend_head[s]; p < pend_tail[s]; p++) begin
      int e = p % 4;
      int age = at - pend_edge[s][e];
      if (age >= 1 && age <= WB_FREE_LAST) begin
        for (int k = 0; k < 3; k++) begin
          if (src_kind(pend_op[s][e], k) == K_VGPR &&
              reg_index(pend_op[s][e][34:32], src_vgpr(pend_op[s][e], k)) == r &&
              pend_nalt[s][e][k][q] > 0 && pend_nalt[s][e][k][q] < 6) begin
            pend_alt[s][e][k][q][pend_nalt[s][e][k][q]] = data;
            pend_nalt[s][e][k][q]++;
          end
        end
      end
    end
  endfunction

  function automatic void accept_op(int s, int at, bit [63:0] op);
    int e = pend_tail[s] % 4;
    bit [11:0] a = op[11:0];
    bit [31:0] value;
    if (pend_tail[s] - pend_head[s] >= 4) fail($sformatf("slice %0d: more than four operations in flight", s));
    pend_tail[s]++;
    pend_edge[s][e] = at;
    pend_op[s][e] = op;
    /*verilator unroll_disable*/
    for (int k = 0; k < 3; k++) begin
      for (int q = 0; q < 4; q++) begin
        int r = reg_index(op[34:32], src_vgpr(op, k));
        pend_nalt[s][e][k][q] = vgpr_known[s][r][q] ? 1 : 0;
        pend_alt[s][e][k][q][0] = vgpr[s][r][q];
        pend_forbid_on[s][e][k][q] = vgpr_forbid_on[s][r][q];
        pend_forbid[s][e][k][q] = vgpr_forbid[s][r][q];
        if (src_kind(op, k) == K_VGPR) last_read[s][r] = at;
      end
    end
    pend_lds_any[s][e] = 1'b0;
    /*verilator unroll_disable*/
    for (int k = 0; k < 3; k++)
      if (src_kind(op, k) == K_LDS) pend_lds_any[s][e] = 1'b1;
    pend_lds_n[s][e] = 0;
    pend_lds_known[s][e] = lds_known[a];
    if (pend_lds_any[s][e]) begin
      add_lds_alt(s, e, lds[a]);
      foreach (vq[i])
        if (vq[i].req.store && store_hits(vq[i].req, a, value)) add_lds_alt(s, e, value);
      ldsd_pend[s] = 1'b1;
      ldsd_addr[s] = a;
      ldsd_age[s] = at;
    end
    ops_accepted[s]++;
    last_accept[s] = at;
    if (trace_on) $display("TRACE %0d ISS %0d %016h", at, s, op);
  endfunction

  // one edge of the LDS-direct arbitration of section 7.2
  function automatic void ldsd_step(int at);
    bit waiting = 1'b0;
    /*verilator unroll_disable*/
    for (int b = 0; b < 16; b++) begin
      int winner = -1;
      for (int s = 0; s < 4; s++) begin
        if (ldsd_pend[s] && ldsd_age[s] + 2 <= at && ldsd_addr[s][3:0] == b) begin
          if (winner < 0 || ldsd_age[s] < ldsd_age[winner]) winner = s;
        end
      end
      if (winner >= 0) begin
        bit [11:0] a = ldsd_addr[winner];
        for (int s = 0; s < 4; s++)
          if (ldsd_pend[s] && ldsd_age[s] + 2 <= at && ldsd_addr[s] == a) ldsd_pend[s] = 1'b0;
      end
    end
    /*verilator unroll_disable*/
    for (int s = 0; s < 4; s++)
      if (ldsd_pend[s] && ldsd_age[s] + 2 <= at) waiting = 1'b1;
    if (waiting) ldsd_wait_total++;
  endfunction

  function automatic void accept_vmem(int at, vmem_req_t req);
    vmem_out_t entry;
    bit [31:0] value;
    entry.req = req;
    entry.accept_edge = at;
    entry.load_data = '0;
    entry.load_known = 1'b1;
    if (!req.store) begin
      for (int i = 0; i < 8; i++) begin
        if (req.lane_en[i]) begin
          entry.load_data[32*i +: 32] = lds[lane_addr(req, i)];
          if (!lds_known[lane_addr(req, i)]) entry.load_known = 1'b0;
        end
      end
    end else begin
      for (int s = 0; s < 4; s++)
        for (int p = pend_head[s]; p < pend_tail[s]; p++)
          if (pend_lds_any[s][p % 4] && store_hits(req, pend_op[s][p % 4][11:0], value))
            add_lds_alt(s, p % 4, value);
    end
    vq.push_back(entry);
    vm_accept_total++;
    last_vm_accept = at;
    if (trace_on)
      $display("TRACE %0d VM %0d %02h %024h %064h %0d %0d %0d %0d", at, req.store, req.lane_en,
               req.addr, req.wdata, req.slice, req.wave, req.vgpr, req.quarter);
  endfunction

  function automatic int busiest_bank_dwords(vmem_req_t req);
    int most = 0;
    for (int b = 0; b < 16; b++) begin
      int count = 0;
      for (int i = 0; i < 8; i++) begin
        bit repeated = 1'b0;
        if (!req.lane_en[i] || req.addr[12*i +: 4] != b) continue;
        for (int j = 0; j < i; j++)
          if (req.lane_en[j] && req.addr[12*j +: 12] == req.addr[12*i +: 12]) repeated = 1'b1;
        if (!repeated) count++;
      end
      if (count > most) most = count;
    end
    return most;
  endfunction

  function automatic void finish_vmem(int at, output vmem_out_t entry, output bit is_store);
    int start;
    int bound;
    is_store = 1'b0;
    entry = '0;
    if (vq.size() == 0) begin
      fail("vmem_done with no request outstanding");
      return;
    end
    entry = vq.pop_front();
    is_store = entry.req.store;
    start = int'(entry.accept_edge);
    if (vm_prev_done_edge > start) start = vm_prev_done_edge;
    if (is_store) begin
      bound = start + LANE_BOUND + busiest_bank_dwords(entry.req) + 1;
      last_store_latency = at - start;
      if (at - start > store_latency_max) store_latency_max = at - start;
      if (at + 1 > bound)
        fail($sformatf("store accepted at edge %0d, oldest from edge %0d: vmem_done sampled at edge %0d, bound %0d",
                       entry.accept_edge, start, at + 1, bound));
    end else begin
      bound = start + LANE_BOUND + busiest_bank_dwords(entry.req) + 2;
      if (at > bound)
        fail($sformatf("load accepted at edge %0d, oldest from edge %0d: taken by slice %0d at edge %0d, bound %0d",
                       entry.accept_edge, start, entry.req.slice, at, bound));
    end
    vm_prev_done_edge = at;
    vm_done_total++;
    last_vm_done_edge = at;
    if (trace_on) $display("TRACE %0d DONE", at);
    if (!is_store) begin
      int r = reg_index(entry.req.wave, entry.req.vgpr);
      write_vgpr(entry.req.slice, r, entry.req.quarter, entry.load_data, entry.load_known, at, 1'b0);
      load_pending[entry.req.slice][r] = 1'b0;
      last_done_slice_edge = at;
    end
  endfunction

  function automatic void apply_store(vmem_req_t req);
    for (int i = 0; i < 8; i++) begin
      if (req.lane_en[i]) begin
        lds[lane_addr(req, i)] = req.wdata[32*i +: 32];
        lds_known[lane_addr(req, i)] = 1'b1;
      end
    end
  endfunction

  function automatic bit [255:0] opnd_slice(int k, int s);
    if (k == 0) return opnd0_data[256*s +: 256];
    if (k == 1) return opnd1_data[256*s +: 256];
    return opnd2_data[256*s +: 256];
  endfunction

  function automatic void check_quarter(int s, int e, int q);
    bit [63:0]  op = pend_op[s][e];
    bit [255:0] actual;
    bit [31:0]  broadcast;
    bit         ok;
    string      where;
    where = $sformatf("slice %0d op %016h accepted at edge %0d quarter %0d", s, op, pend_edge[s][e], q);
    if (opnd_tag[8*s +: 8] !== op[63:56])
      fail($sformatf("%s: tag %h, expected %h", where, opnd_tag[8*s +: 8], op[63:56]));
    broadcast = op[31:0];
    if (pend_lds_any[s][e]) begin
      if (q == 0) begin
        pend_lds_seen[s][e] = '0;
        for (int k = 0; k < 3; k++)
          if (src_kind(op, k) == K_LDS || src_kind(op, k) == K_SCALAR) pend_lds_seen[s][e] = opnd_slice(k, s)[31:0];
        ok = 1'b0;
        for (int j = 0; j < pend_lds_n[s][e]; j++)
          if (pend_lds_alt[s][e][j] == pend_lds_seen[s][e]) ok = 1'b1;
        if (!pend_lds_known[s][e] && pend_lds_n[s][e] <= 1)
          fail($sformatf("%s: LDS dword %03h read before it was written", where, op[11:0]));
        else if (!ok)
          fail($sformatf("%s: LDS-direct value %h is none of the %0d allowed (first %h)", where,
                         pend_lds_seen[s][e], pend_lds_n[s][e], pend_lds_alt[s][e][0]));
      end
      broadcast = pend_lds_seen[s][e];
    end
    /*verilator unroll_disable*/
    for (int k = 0; k < 3; k++) begin
      actual = opnd_slice(k, s);
      case (src_kind(op, k))
        K_NONE:
          if (actual !== '0) fail($sformatf("%s: source %0d of kind none is %h", where, k, actual));
        K_VGPR: begin
          ok = 1'b0;
          for (int j = 0; j < pend_nalt[s][e][k][q]; j++)
            if (actual === pend_alt[s][e][k][q][j]) ok = 1'b1;
          if (pend_nalt[s][e][k][q] == 0) begin
            if (!pend_forbid_on[s][e][k][q])
              fail($sformatf("%s: source %0d reads a register quarter never written", where, k));
            else if (actual === pend_forbid[s][e][k][q])
              fail($sformatf("%s: source %0d shows a write-back that should have been ignored", where, k));
          end else if (!ok)
            fail($sformatf("%s: source %0d is %h, expected %h (%0d values allowed)", where, k, actual,
                           pend_alt[s][e][k][q][0], pend_nalt[s][e][k][q]));
        end
        default:
          if (actual !== {8{broadcast}})
            fail($sformatf("%s: source %0d is %h, expected %h in every lane", where, k, actual, broadcast));
      endcase
    end
    quarters_checked++;
  endfunction

  function automatic void check_operands(int at);
    /*verilator unroll_disable*/
    for (int s = 0; s < 4; s++) begin
      bit due = 1'b0;
      int e = pend_head[s] % 4;
      int q = 0;
      bit [767:0] now_data;
      if (pend_tail[s] > pend_head[s]) begin
        q = at - pend_edge[s][e] - LATENCY;
        due = q >= 0 && q <= 3;
      end
      now_data = {opnd2_data[256*s +: 256], opnd1_data[256*s +: 256], opnd0_data[256*s +: 256]};
      if (opnd_valid[s] === 1'b1 && trace_on)
        $display("TRACE %0d OPND %0d %02h %064h %064h %064h", at, s, opnd_tag[8*s +: 8],
                 opnd0_data[256*s +: 256], opnd1_data[256*s +: 256], opnd2_data[256*s +: 256]);
      if (due) begin
        if (opnd_valid[s] !== 1'b1)
          fail($sformatf("slice %0d: opnd_valid low for quarter %0d of the operation accepted at edge %0d",
                         s, q, pend_edge[s][e]));
        else
          check_quarter(s, e, q);
        if (q == 3) begin
          pend_head[s]++;
          ops_checked[s]++;
        end
      end else begin
        if (opnd_valid[s] !== 1'b0)
          fail($sformatf("slice %0d: opnd_valid is %b with no quarter due", s, opnd_valid[s]));
        else if (have_last[s] && (opnd_tag[8*s +: 8] !== last_tag[s] || now_data !== last_data[s]))
          fail($sformatf("slice %0d: operand outputs changed while opnd_valid was low", s));
      end
      if (opnd_valid[s] === 1'b1) begin
        have_last[s] = 1'b1;
        last_tag[s] = opnd_tag[8*s +: 8];
        last_data[s] = now_data;
      end
    end
  endfunction

  function automatic void core_reset_state();
    /*verilator unroll_disable*/
    for (int s = 0; s < 4; s++) begin
      pend_head[s] = pend_tail[s];
      ldsd_pend[s] = 1'b0;
      for (int r = 0; r < 256; r++) begin
        load_pending[s][r] = 1'b0;
        for (int q = 0; q < 4; q++) vgpr_known[s][r][q] = 1'b0;
      end
    end
    /*verilator unroll_disable*/
    for (int a = 0; a < 4096; a++) lds_known[a] = 1'b0;
    vq.delete();
    load_open = '{0, 0, 0, 0};
    load_late = '{0, 0, 0, 0};
    vm_outstanding_prev = 1'b0;
    wb_open = '0;
    have_last = '0;
    ready_seen = '0;
    vready_seen = 1'b0;
    vm_prev_done_edge = 0;
  endfunction

  // Load-register wait. A load taken at edge t that is still held at edge
  // t + 4 or later keeps issue_ready of its slice low after the next edge,
  // so issue_ready high after edge n (n >= t + 5) shows that it left by edge
  // n - 1. Low with no accept in the last three edges and no LDS hold shows
  // that it was still held at edge n - 1. The hold is ruled out when another
  // slice's issue_ready is high or no request was outstanding. A load that
  // only the hold could explain is counted as not judged.
  int  load_taken_edge [4] = '{0, 0, 0, 0};
  bit  load_open [4] = '{0, 0, 0, 0};
  bit  load_late [4] = '{0, 0, 0, 0};
  int  loads_judged = 0;
  int  loads_unjudged = 0;
  int  load_wait_longest = 0;
  bit  vm_outstanding_prev = 1'b0;

  function automatic void close_load(int s, int left_by);
    if (load_late[s]) begin
      loads_unjudged++;
    end else begin
      loads_judged++;
      if (left_by - load_taken_edge[s] > load_wait_longest) load_wait_longest = left_by - load_taken_edge[s];
    end
    load_open[s] = 1'b0;
    load_late[s] = 1'b0;
  endfunction

  // The load before leaves at the latest on the edge before the slice takes
  // the next one, because ld_ready follows the empty load register.
  function automatic void note_load_taken(int s, int n);
    if (load_open[s]) close_load(s, n - 1);
    load_open[s] = 1'b1;
    load_late[s] = 1'b0;
    load_taken_edge[s] = n;
  endfunction

  function automatic void check_load_wait(int n);
    /*verilator unroll_disable*/
    for (int s = 0; s < 4; s++) begin
      int  t = load_taken_edge[s];
      bit  hold_excluded = (ready_now & ~(4'b1 << s)) != '0 || !vm_outstanding_prev;
      if (!load_open[s] || n < t + LOAD_STALL_EDGE + 1) continue;
      if (ready_now[s]) begin
        close_load(s, n - 1);
      end else if (n - last_accept[s] >= SPACING - 1 && hold_excluded && n > t + LOAD_WAIT_BOUND) begin
        fail($sformatf("slice %0d: load taken at edge %0d still in the load register at edge %0d, bound %0d edges",
                       s, t, n - 1, LOAD_WAIT_BOUND));
        load_open[s] = 1'b0;
      end else if (n == t + LOAD_WAIT_BOUND + 1) begin
        load_late[s] = 1'b1;
      end
    end
  endfunction

  // Runs at every falling edge of clk, after edge n, before new inputs.
  function automatic void monitor();
    int          n = edge_n;
    bit [3:0]    accepted;
    bit          vm_accepted;
    vmem_out_t   done_entry;
    bit          done_store = 1'b0;
    bit          done_now;

    if (core_in_reset()) begin
      if (core_running) core_reset_state();
      core_running = 1'b0;
      reset_edges++;
      ready_now = '0;
      ready_prev = '0;
      vready_now = 1'b0;
      vready_prev = 1'b0;
      for (int s = 0; s < 4; s++)
        if (wb_valid[s]) wb_last_ignored[s] = n;
      for (int s = 0; s < 4; s++)
        if (wb_valid[s] && !vgpr_known[s][reg_index(wb_wave[3*s +: 3], wb_vgpr[5*s +: 5])][wb_quarter[2*s +: 2]]) begin
          vgpr_forbid_on[s][reg_index(wb_wave[3*s +: 3], wb_vgpr[5*s +: 5])][wb_quarter[2*s +: 2]] = 1'b1;
          vgpr_forbid[s][reg_index(wb_wave[3*s +: 3], wb_vgpr[5*s +: 5])][wb_quarter[2*s +: 2]] = wb_data[256*s +: 256];
          wb_ignored_total++;
        end
      if (debug_on) $display("DEBUG %0d core reset, ready %b", n, issue_ready);
      if (reset_edges >= 3) begin
        if (opnd_valid !== 4'b0) fail($sformatf("opnd_valid is %b in core reset", opnd_valid));
        if (vmem_done !== 1'b0) fail("vmem_done high in core reset");
      end
      return;
    end

    if (!core_running) begin
      core_running = 1'b1;
      release_edge = n;
      reset_edges = 0;
    end

    // transfers at edge n
    /*verilator unroll_disable*/
    for (int s = 0; s < 4; s++) accepted[s] = issue_valid[s] && ready_prev[s];
    vm_accepted = vmem_valid && vready_prev;
    done_now = vmem_done === 1'b1;
    if (vmem_done !== 1'b0 && vmem_done !== 1'b1) fail("vmem_done unknown");

    // loads complete before write-backs of the same edge, which win
    if (done_now) begin
      finish_vmem(n, done_entry, done_store);
      if (!done_store) note_load_taken(done_entry.req.slice, n);
    end

    /*verilator unroll_disable*/
    for (int s = 0; s < 4; s++) begin
      if (wb_valid[s]) begin
        int r = reg_index(wb_wave[3*s +: 3], wb_vgpr[5*s +: 5]);
        int q = wb_quarter[2*s +: 2];
        if (wb_open[s]) begin
          write_vgpr(s, r, q, wb_data[256*s +: 256], 1'b1, n, 1'b1);
          wb_accepted_total++;
          if (wb_first_taken[s] < 0) wb_first_taken[s] = n;
          if (trace_on) $display("TRACE %0d WB %0d %0d %0d %0d %064h", n, s, wb_wave[3*s +: 3],
                                 wb_vgpr[5*s +: 5], q, wb_data[256*s +: 256]);
        end else if (!vgpr_known[s][r][q]) begin
          wb_last_ignored[s] = n;
          if (debug_on) $display("DEBUG %0d ignored wb slice %0d reg %0d q %0d", n, s, r, q);
          vgpr_forbid_on[s][r][q] = 1'b1;
          vgpr_forbid[s][r][q] = wb_data[256*s +: 256];
          wb_ignored_total++;
        end
      end
    end

    ldsd_step(n);

    /*verilator unroll_disable*/
    for (int s = 0; s < 4; s++)
      if (accepted[s]) accept_op(s, n, issue_op[64*s +: 64]);

    // a store completing now is still free for an operation accepted now
    if (done_now && done_store) begin
      for (int s = 0; s < 4; s++) begin
        bit [31:0] value;
        int        e = (pend_tail[s] - 1) % 4;
        if (accepted[s] && pend_lds_any[s][e] && store_hits(done_entry.req, pend_op[s][e][11:0], value))
          add_lds_alt(s, e, value);
      end
      apply_store(done_entry.req);
    end

    if (vm_accepted) begin
      vmem_req_t req;
      req = {vmem_store, vmem_lane_en, vmem_addr, vmem_wdata, vmem_slice, vmem_wave, vmem_vgpr, vmem_quarter};
      accept_vmem(n, req);
    end

    // outputs of the cycle after edge n
    if ($isunknown(issue_ready) || $isunknown(vmem_ready) || $isunknown(opnd_valid))
      fail($sformatf("unknown handshake output: issue_ready %b vmem_ready %b opnd_valid %b",
                     issue_ready, vmem_ready, opnd_valid));
    ready_now = issue_ready;
    vready_now = vmem_ready === 1'b1;
    if (vready_now && !vready_seen) begin
      vready_seen = 1'b1;
      vready_first = n;
    end
    /*verilator unroll_disable*/
    for (int s = 0; s < 4; s++) begin
      if (ready_now[s] && n - last_accept[s] < SPACING - 1)
        fail($sformatf("slice %0d: issue_ready high %0d cycles after an accept", s, n - last_accept[s]));
      if (debug_on && gen_workload && !ready_now[s] && n - last_accept[s] >= SPACING - 1 && ready_seen[s])
        $display("DEBUG %0d slice %0d issue_ready low %0d edges after its last accept", n, s, n - last_accept[s]);
      if (ready_now[s] && !ready_seen[s]) begin
        ready_seen[s] = 1'b1;
        ready_first[s] = n;
        if (debug_on) $display("DEBUG %0d slice %0d ready first high, release at %0d", n, s, release_edge);
        if (n - release_edge > 5)
          fail($sformatf("slice %0d: issue_ready first high %0d edges after the core reset release",
                         s, n - release_edge + 1));
      end
    end
    check_operands(n);
    check_load_wait(n);

    ready_prev = ready_now;
    vready_prev = vready_now;
    vm_outstanding_prev = vq.size() > 0;
    wb_open = wb_open | ready_now;
  endfunction

  // Both readies are gated by the synchronized core reset, which asserts
  // without a clock, so they must be low at every clk edge after rst_n falls.
  // The monitor counts no transfer at such an edge, and a handshake that the
  // port completes there would be lost unseen. The check starts once the
  // first reset has acted.
  always @(posedge clk) begin
    realtime since;
    since = $realtime - core_reset_from;
    if (core_in_reset() && (release_edge > 0 || reset_edges >= 3) && since > 0.0) begin
      for (int s = 0; s < 4; s++)
        if (issue_ready[s] !== 1'b0)
          fail($sformatf("slice %0d: issue_ready %b at edge %0d, %.3f ns after rst_n fell%s", s, issue_ready[s],
                         edge_n + 1, since, issue_valid[s] ? ", so an operation is accepted in core reset" : ""));
      if (vmem_ready !== 1'b0)
        fail($sformatf("vmem_ready %b at edge %0d, %.3f ns after rst_n fell%s", vmem_ready, edge_n + 1, since,
                       vmem_valid ? ", so a request is accepted in core reset" : ""));
    end
  end

  // =========================================================================
  // Input drivers and traffic generators
  // =========================================================================

  function automatic bit reg_readable(int s, int r, int at);
    for (int q = 0; q < 4; q++)
      if (!vgpr_known[s][r][q]) return 1'b0;
    return !load_pending[s][r] && last_write[s][r] <= at;
  endfunction

  // the last four registers written back on each slice, newest first
  int recent_wb [4][4];
  int recent_count [4] = '{0, 0, 0, 0};

  function automatic void push_wb_register(int s, int r, int first_edge);
    /*verilator unroll_disable*/
    for (int q = 0; q < 4; q++)
      wq[s].push_back('{on_ready: 1'b0, wave: r[7:5], vgpr: r[4:0], quarter: q[1:0], data: rnd256()});
    last_write[s][r] = first_edge + 3;
    for (int j = 3; j > 0; j--) recent_wb[s][j] = recent_wb[s][j - 1];
    recent_wb[s][0] = r;
    if (recent_count[s] < 4) recent_count[s]++;
  endfunction

  // Workload traffic. Each operation reads three registers of different bank
  // classes ((v + w) mod 4). Every bank serves three reads in the four cycles
  // of one operation, whatever the classes, and has one cycle left.
  // Write-backs fill three of those four free cycles (a whole register in
  // every period but the fourth, and every fourth operation has an LDS-direct
  // source in place of its third register, which frees another). With
  // wl_loads set, one load per slice in 16 cycles takes part of what is left.
  // LDS-direct dwords and load lanes are spread over the LDS banks, so no
  // vector-memory lane waits long enough for the LDS hold.
  function automatic void workload_step();
    int n = edge_n;
    int r;
    bit found;
    /*verilator unroll_disable*/
    for (int s = 0; s < 4; s++) begin
      if (wq[s].size() == 0 && n % 4 == 0 && wl_issued[s] < wl_target) begin
        wb_period[s]++;
        if (wb_period[s] % 4 != 3) begin
          found = 1'b0;
          for (int t = 0; t < 16 && !found; t++) begin
            r = rnd_below(256);
            found = last_read[s][r] <= n - WB_FREE_LAST && !load_pending[s][r] && last_write[s][r] < n;
          end
          if (found) push_wb_register(s, r, n + 1);
        end
      end
    end
    /*verilator unroll_disable*/
    for (int s = 0; s < 4; s++) begin
      if (ready_now[s] && iq[s].size() == 0 && wl_issued[s] < wl_target) begin
        int          i = wl_issued[s];
        bit [2:0]    w = rnd_below(8);
        bit [1:0]    kind [3];
        bit [4:0]    v [3];
        bit [31:0]   imm = rnd();
        for (int j = 0; j < 3; j++) begin
          int cls = (i + j) % 4;
          kind[j] = K_VGPR;
          v[j] = '0;
          if (j == 2 && i % 4 == 3) begin
            kind[j] = K_LDS;
            imm[11:0] = rnd_below(1024);
          end else begin
            found = 1'b0;
            for (int t = 0; t < 24 && !found; t++) begin
              v[j] = ((cls - w + 8) % 4) + 4 * rnd_below(8);
              found = reg_readable(s, reg_index(w, v[j]), n + 1);
            end
            if (!found) begin
              kind[j] = K_SCALAR;
              wl_fallback++;
            end
          end
        end
        iq[s].push_back('{not_before: 0, op: make_op(imm, w, kind[0], v[0], kind[1], v[1], kind[2], v[2], rnd())});
        for (int j = 0; j < 3; j++)
          if (kind[j] == K_VGPR) last_read[s][reg_index(w, v[j])] = n + 1;
        if (i == 0) wl_first[s] = n + 1;
        if (i == wl_target - 1) wl_last[s] = n + 1;
        wl_issued[s]++;
      end
    end
    if (wl_loads && mq.size() == 0 && n % 4 == 0 && wl_issued[(n / 4) % 4] < wl_target) begin
      int        s = (n / 4) % 4;
      vmem_req_t req;
      int        b0 = rnd_below(16);
      found = 1'b0;
      for (int t = 0; t < 16 && !found; t++) begin
        r = rnd_below(256);
        found = last_read[s][r] <= n - 8 && !load_pending[s][r] && last_write[s][r] < n;
      end
      if (found) begin
        req = '0;
        req.lane_en = rnd_below(4) == 0 ? 8'(rnd() | 1) : 8'hFF;
        for (int i = 0; i < 8; i++) req.addr[12*i +: 12] = 12'(16 * rnd_below(64) + (b0 + i) % 16);
        req.wdata = rnd256();
        req.slice = s;
        req.wave = r[7:5];
        req.vgpr = r[4:0];
        req.quarter = rnd_below(4);
        load_pending[s][r] = 1'b1;
        mq.push_back(req);
      end
    end
  endfunction

  function automatic bit vmem_overlaps(vmem_req_t req);
    bit [31:0] unused;
    foreach (vq[j]) begin
      for (int i = 0; i < 8; i++) begin
        if (!req.lane_en[i]) continue;
        if (vq[j].req.store && store_hits(vq[j].req, lane_addr(req, i), unused)) return 1'b1;
        if (req.store) begin
          for (int k = 0; k < 8; k++)
            if (vq[j].req.lane_en[k] && lane_addr(vq[j].req, k) == lane_addr(req, i)) return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  function automatic vmem_req_t random_vmem();
    vmem_req_t req;
    req = '0;
    req.store = rnd_below(100) < 40;
    req.lane_en = rnd_below(100) < 70 ? 8'hFF : 8'(rnd() | (8'h01 << rnd_below(8)));
    /*verilator unroll_disable*/
    for (int i = 0; i < 8; i++) begin
      req.addr[12*i +: 12] = rnd_below(lds_span);
      if (i > 0 && rnd_below(100) < 12) req.addr[12*i +: 12] = req.addr[12*rnd_below(i) +: 12];
    end
    req.wdata = rnd256();
    req.slice = rnd_below(4);
    req.wave = rnd_below(8);
    req.vgpr = rnd_below(32);
    req.quarter = rnd_below(4);
    return req;
  endfunction

  function automatic bit [1:0] random_kind();
    int pick = rnd_below(100);
    if (pick < 70) return K_VGPR;
    if (pick < 80) return K_LDS;
    if (pick < 90) return K_SCALAR;
    return K_NONE;
  endfunction

  // Some operations read a register just written back, whose quarters may
  // still wait in the write queues and then come from the bypass.
  function automatic bit [63:0] random_op(int s);
    bit [2:0]  w = rnd_below(8);
    bit [1:0]  kind [3];
    bit [4:0]  v [3];
    bit [31:0] imm = rnd();
    bit        found;
    int        recent = -1;
    if (recent_count[s] > 0 && rnd_below(100) < 40) begin
      recent = recent_wb[s][rnd_below(recent_count[s])];
      w = recent[7:5];
    end
    /*verilator unroll_disable*/
    for (int j = 0; j < 3; j++) begin
      kind[j] = random_kind();
      v[j] = rnd_below(32);
      if (kind[j] == K_VGPR) begin
        found = 1'b0;
        for (int t = 0; t < 12 && !found; t++) begin
          v[j] = (j > 0 && rnd_below(100) < 40) ? 5'(((v[0] + 4 * rnd_below(8)) % 32)) : 5'(rnd_below(32));
          if (j == 0 && t == 0 && recent >= 0) v[j] = recent[4:0];
          found = 1'b1;
          for (int q = 0; q < 4; q++)
            if (!vgpr_known[s][reg_index(w, v[j])][q]) found = 1'b0;
        end
        if (!found) kind[j] = K_SCALAR;
      end
    end
    imm[11:0] = rnd_below(lds_span);
    return make_op(imm, w, kind[0], v[0], kind[1], v[1], kind[2], v[2], rnd());
  endfunction

  function automatic void random_step();
    /*verilator unroll_disable*/
    for (int s = 0; s < 4; s++) begin
      if (iq[s].size() == 0 && rnd_ops_left[s] > 0) begin
        iq[s].push_back('{not_before: 0, op: random_op(s)});
        rnd_ops_left[s]--;
      end
      if (rnd_wb_on && wq[s].size() == 0)
        push_wb_register(s, recent_count[s] > 0 && rnd_below(100) < 25 ? recent_wb[s][0] : rnd_below(256), edge_n + 1);
    end
    if (mq.size() == 0 && rnd_vmem_left > 0 && rnd_below(100) < 60) begin
      vmem_req_t req;
      for (int t = 0; t < 4; t++) begin
        req = random_vmem();
        if (!vmem_overlaps(req)) begin
          mq.push_back(req);
          rnd_vmem_left--;
          break;
        end
      end
    end
  endfunction

  // Write-queue traffic. Three-VGPR operations at the bus rate hold every
  // bank with replays while a whole register is written back in every cycle
  // and loads land in waves 4 to 7, so entries wait behind the head of each
  // queue and a load restarts its ring. The next register written back is
  // often one that the newest operation reads, so its quarters reach the
  // queues while that operation's reads wait for their banks, or one that
  // differs from the register before in a single address bit. Each register
  // is written one to three times in a row. Operations read waves 0 to 3
  // only, so the loads never change an operand.
  bit [63:0] queue_last_op [4];
  int        queue_repeats [4] = '{0, 0, 0, 0};

  function automatic int queue_source(int s, int r0);
    int pick = rnd_below(100);
    int r = recent_wb[s][rnd_below(recent_count[s])];
    if (pick < 40) return r0;
    if (pick < 70 && r[7:5] == r0[7:5]) return r;
    return r0 ^ (1 << rnd_below(5));
  endfunction

  function automatic void queue_step();
    /*verilator unroll_disable*/
    for (int s = 0; s < 4; s++) begin
      if (queue_ops_left[s] > 0 && wq[s].size() == 0) begin
        bit [63:0] op = queue_last_op[s];
        int last = recent_count[s] > 0 ? recent_wb[s][0] : rnd_below(128);
        int pick = rnd_below(100);
        int r = {op[34:32], src_vgpr(op, rnd_below(3))};
        if (queue_repeats[s] > 0) begin
          r = last;
          queue_repeats[s]--;
        end else begin
          if (pick < 50) r = r ^ (rnd_below(100) < 30 ? 1 << rnd_below(7) : 0);
          else if (pick < 85) r = last ^ (1 << rnd_below(7));
          else r = rnd_below(128);
          queue_repeats[s] = rnd_below(3);
        end
        push_wb_register(s, r, edge_n + 1);
      end
      if (queue_ops_left[s] > 0 && iq[s].size() == 0 && recent_count[s] > 0) begin
        int r0 = recent_wb[s][rnd_below(recent_count[s] < 3 ? recent_count[s] : 3)];
        int r [3];
        if (rnd_below(100) < 20) r0 = r0 ^ (1 << rnd_below(7));
        for (int k = 0; k < 3; k++) r[k] = queue_source(s, r0);
        queue_last_op[s] = make_op(rnd(), r0[7:5], K_VGPR, r[0][4:0], K_VGPR, r[1][4:0], K_VGPR, r[2][4:0],
                                   8'(queue_ops_left[s]));
        iq[s].push_back('{not_before: 0, op: queue_last_op[s]});
        queue_ops_left[s]--;
      end
    end
    if (mq.size() == 0 && queue_ops_left[edge_n % 4] > 0 && rnd_below(100) < 30)
      mq.push_back(load_req(edge_n % 4, 128 + rnd_below(128), rnd_below(4), spread_addr(rnd_below(64)), 8'hFF));
  endfunction

  bit drive_held = 1'b0;

  // New inputs for the next edge, driven a quarter period after the falling edge.
  function automatic void drive();
    if (drive_held) return;
    if (gen_workload) workload_step();
    if (gen_random) random_step();
    if (gen_queue) queue_step();
    /*verilator unroll_disable*/
    for (int s = 0; s < 4; s++) begin
      if (iq[s].size() > 0 && int'(iq[s][0].not_before) <= edge_n && rnd_below(100) < issue_pct) begin
        issue_valid[s] = 1'b1;
        issue_op[64*s +: 64] = iq[s][0].op;
      end else begin
        issue_valid[s] = 1'b0;
        issue_op[64*s +: 64] = {rnd(), rnd()};
      end
      if (wq[s].size() > 0 && (!wq[s][0].on_ready || ready_now[s])) begin
        wb_item_t item = wq[s].pop_front();
        wb_valid[s] = 1'b1;
        wb_wave[3*s +: 3] = item.wave;
        wb_vgpr[5*s +: 5] = item.vgpr;
        wb_quarter[2*s +: 2] = item.quarter;
        wb_data[256*s +: 256] = item.data;
      end else begin
        wb_valid[s] = 1'b0;
        wb_wave[3*s +: 3] = rnd();
        wb_vgpr[5*s +: 5] = rnd();
        wb_quarter[2*s +: 2] = rnd();
        wb_data[256*s +: 256] = rnd256();
      end
    end
    if (mq.size() > 0 && (vmem_valid || rnd_below(100) < vmem_pct)) begin
      vmem_valid = 1'b1;
      {vmem_store, vmem_lane_en, vmem_addr, vmem_wdata, vmem_slice, vmem_wave, vmem_vgpr, vmem_quarter} = mq[0];
    end else begin
      vmem_valid = 1'b0;
      {vmem_store, vmem_lane_en, vmem_addr, vmem_wdata, vmem_slice, vmem_wave, vmem_vgpr, vmem_quarter} =
        {rnd256(), rnd256()};
    end
  endfunction

  // pops what the edge just accepted
  function automatic void retire_inputs();
    /*verilator unroll_disable*/
    for (int s = 0; s < 4; s++)
      if (issue_valid[s] && ready_prev[s] && !core_in_reset() && iq[s].size() > 0) void'(iq[s].pop_front());
    if (vmem_valid && vready_prev && !core_in_reset() && mq.size() > 0) void'(mq.pop_front());
  endfunction

  initial begin
    forever begin
      @(negedge clk);
      retire_inputs();
      monitor();
      -> sampled;
      #(period_ns / 4.0);
      drive();
    end
  end

  // =========================================================================
  // Register port host
  // =========================================================================

  bit [31:0] scratch_value = '0;
  bit [31:0] scratch_other = '0;
  bit        scratch_either = 1'b0;
  int        rp_accesses = 0;
  int        reg_reset_edges = 0;
  int        reg_high_edges = 0;
  bit        rp_ack_prev = 1'b0;
  bit        rp_req_sampled = 1'b0;
  int        rp_raised = 0;
  int        rp_ack_rises = 0;
  realtime   rp_raise_time = 0;
  realtime   rp_ack_time = 0;

  always @(posedge reg_clk) rp_req_sampled <= rp_req;

  // An access that the core made just before its reset is still acknowledged
  // through the two synchronizer flops and the acknowledge register, up to
  // three reg_clk edges later. Only a later rise is an acknowledge in reset.
  // Four-phase checks: an acknowledge rises only for a request that the port
  // sampled, and only once for each request.
  always @(negedge reg_clk) begin
    reg_reset_edges = !reg_in_reset() ? 0 : reg_reset_edges + 1;
    reg_high_edges = !reg_in_reset() ? reg_high_edges + 1 : 0;
    if (reg_reset_edges >= 2 && (rp_ack !== 1'b0 || rp_rdata !== '0))
      fail($sformatf("rp_ack %b rp_rdata %h while reg_clk is in reset", rp_ack, rp_rdata));
    if (core_in_reset() && rp_ack === 1'b1 && !rp_ack_prev && $realtime - 5.0 - core_reset_from > 30.0)
      fail($sformatf("rp_ack rose %.2f ns after rst_n fell, while the core domain was in reset",
                     $realtime - 5.0 - core_reset_from));
    if (rp_ack === 1'b1 && !rp_ack_prev) begin
      rp_ack_rises++;
      if (!rp_req_sampled) fail("rp_ack rose with no request sampled");
      if (rp_ack_rises > rp_raised)
        fail($sformatf("rp_ack rose %0d times for %0d requests", rp_ack_rises, rp_raised));
    end
    rp_ack_prev = rp_ack === 1'b1;
  end

  // style 0: inputs 1 ns after the edge; 1: all 4.8 ns after it; 2: request
  // at 1 ns with wrong data, correct data 4.8 ns after the edge
  task automatic rp_access(input bit we, input bit [7:0] addr, input bit [31:0] wdata, input int style,
                           output bit [31:0] rdata, output bit acked);
    int        waited = 0;
    int        allowed = RP_ACK_EDGES;
    logic [31:0] held;
    acked = 1'b0;
    rdata = '0;
    @(posedge reg_clk);
    if (style == 1) begin
      rp_wdata = ~wdata;
      #4.8;
    end else begin
      #1.0;
    end
    if (reg_in_reset()) return;
    rp_we = we;
    rp_addr = addr;
    rp_wdata = style == 2 ? ~wdata : wdata;
    rp_req = 1'b1;
    rp_raised++;
    if (trace_on) $display("TRACE %0d RQ %0d %02h %08h", edge_n, we, addr, wdata);
    rp_raise_time = $realtime;
    if (reg_high_edges < 4) allowed = RP_ACK_EDGES + 3;
    if (style == 2) begin
      #3.8;
      rp_wdata = wdata;
    end
    @(posedge reg_clk);
    forever begin
      @(negedge reg_clk);
      if (reg_in_reset()) begin
        rp_req = 1'b0;
        rp_raised = rp_ack_rises;
        return;
      end
      if (rp_ack === 1'b1) break;
      waited = !core_in_reset() ? waited + 1 : 0;
      if (waited > allowed) begin
        fail($sformatf("register port: no acknowledge %0d reg_clk edges after the request (address %h)",
                       waited, addr));
        rp_req = 1'b0;
        return;
      end
    end
    rdata = rp_rdata;
    held = rp_rdata;
    acked = 1'b1;
    rp_ack_time = $realtime;
    rp_accesses++;
    if (trace_on) $display("TRACE %0d RP %0d %02h %08h %08h", edge_n, we, addr, wdata, rdata);
    @(posedge reg_clk);
    #1.0;
    rp_req = 1'b0;
    rp_addr = rnd();
    rp_wdata = rnd();
    waited = 0;
    forever begin
      @(negedge reg_clk);
      if (reg_in_reset() || rp_ack !== 1'b1) break;
      if (rp_rdata !== held) fail($sformatf("rp_rdata changed while rp_ack was high (%s of %h)", we ? "write" : "read", addr));
      waited++;
      if (waited > 2 * RP_ACK_EDGES) begin
        fail("register port: acknowledge stays high after the request fell");
        break;
      end
    end
  endtask

  // A write returns the value that the register held before it.
  task automatic rp_write(input bit [7:0] addr, input bit [31:0] value, input int style = 0);
    bit [31:0] previous;
    bit        acked;
    rp_access(1'b1, addr, value, style, previous, acked);
    if (acked && addr == A_SCRATCH) begin
      if (previous !== scratch_value && !(scratch_either && previous === scratch_other))
        fail($sformatf("write of SCRATCH returns %h, the value before it was %h", previous, scratch_value));
      scratch_value = value;
      scratch_either = 1'b0;
    end
    if (acked && addr == A_ID && previous !== ID_VALUE)
      fail($sformatf("write of ID returns %h", previous));
  endtask

  task automatic rp_read(input bit [7:0] addr, output bit [31:0] value);
    bit acked;
    rp_access(1'b0, addr, '0, 0, value, acked);
    if (!acked) fail($sformatf("register port: read of %h was not acknowledged", addr));
  endtask

  task automatic rp_expect(input bit [7:0] addr, input bit [31:0] expected, input bit [31:0] mask = '1);
    bit [31:0] value;
    rp_read(addr, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("register %h reads %h, expected %h (mask %h)", addr, value, expected, mask));
  endtask

  task automatic rp_expect_scratch();
    bit [31:0] value;
    rp_read(A_SCRATCH, value);
    if (value !== scratch_value && !(scratch_either && value === scratch_other))
      fail($sformatf("SCRATCH reads %h, expected %h", value, scratch_value));
    scratch_value = value;
    scratch_either = 1'b0;
  endtask

  // VMEM_COUNT against the requests accepted while the clear and the read were in flight
  int vm_clear_lo = 0;
  int vm_clear_hi = 0;
  int ldsd_clear_lo = 0;
  int ldsd_clear_hi = 0;

  task automatic rp_clear_counters();
    vm_clear_lo = vm_accept_total;
    ldsd_clear_lo = ldsd_wait_total;
    rp_write(A_VMEM_COUNT, rnd());
    rp_write(A_LDSD_WAIT, rnd());
    /*verilator unroll_disable*/
    for (int s = 0; s < 4; s++) rp_write(A_REPLAY0 + 8'(4 * s), rnd());
    vm_clear_hi = vm_accept_total;
    ldsd_clear_hi = ldsd_wait_total;
  endtask

  task automatic rp_check_counters();
    bit [31:0] value;
    int        lo;
    int        hi;
    lo = vm_accept_total;
    rp_read(A_VMEM_COUNT, value);
    hi = vm_accept_total;
    if (int'(value) < lo - vm_clear_hi || int'(value) > hi - vm_clear_lo)
      fail($sformatf("VMEM_COUNT reads %0d, expected %0d to %0d", value, lo - vm_clear_hi, hi - vm_clear_lo));
    lo = ldsd_wait_total;
    rp_read(A_LDSD_WAIT, value);
    hi = ldsd_wait_total;
    if (int'(value) < lo - ldsd_clear_hi || int'(value) > hi - ldsd_clear_lo)
      fail($sformatf("LDSD_WAIT reads %0d, expected %0d to %0d", value, lo - ldsd_clear_hi, hi - ldsd_clear_lo));
  endtask

  bit rp_loop_on = 1'b0;

  task automatic rp_random_loop();
    bit [31:0] value;
    while (rp_loop_on) begin
      case (rnd_below(8))
        0, 1: rp_write(A_SCRATCH, rnd());
        2: rp_expect_scratch();
        3: rp_expect(A_ID, ID_VALUE);
        4: rp_expect(8'h24 + 8'(4 * rnd_below(55)), '0);
        5: rp_expect(A_STATUS, '0, {31'd0, !stepping_a1});
        6: rp_check_counters();
        default: rp_read(A_REPLAY0 + 8'(4 * rnd_below(4)), value);
      endcase
    end
  endtask

  // =========================================================================
  // Test steps
  // =========================================================================

  task automatic cycles(int n);
    repeat (n) @(sampled);
  endtask

  function automatic bit traffic_idle();
    /*verilator unroll_disable*/
    for (int s = 0; s < 4; s++)
      if (iq[s].size() > 0 || wq[s].size() > 0 || pend_tail[s] > pend_head[s]) return 1'b0;
    return mq.size() == 0 && vq.size() == 0;
  endfunction

  task automatic wait_idle(int limit = 4000);
    int waited = 0;
    while (!traffic_idle()) begin
      @(sampled);
      waited++;
      if (waited > limit) begin
        fail($sformatf("traffic did not complete within %0d cycles", limit));
        return;
      end
    end
    cycles(2);
  endtask

  bit side_done = 1'b1;

  task automatic wait_side();
    int waited = 0;
    while (!side_done) begin
      @(sampled);
      waited++;
      if (waited > 2000) begin
        fail("register-port access did not complete");
        return;
      end
    end
  endtask

  task automatic wait_ready(int s, int limit = 64);
    int waited = 0;
    while (!ready_now[s]) begin
      @(sampled);
      waited++;
      if (waited > limit) begin
        fail($sformatf("slice %0d: issue_ready stays low", s));
        return;
      end
    end
  endtask

  task automatic fill_registers(int w_lo, int w_hi, int v_lo, int v_hi);
    /*verilator unroll_disable*/
    for (int s = 0; s < 4; s++)
      for (int w = w_lo; w <= w_hi; w++)
        for (int v = v_lo; v <= v_hi; v++)
          push_wb_register(s, reg_index(w, v), edge_n + 1);
  endtask

  task automatic fill_lds(int first, int count);
    vmem_req_t req;
    /*verilator unroll_disable*/
    for (int a = first; a < first + count; a += 8) begin
      req = '0;
      req.store = 1'b1;
      req.lane_en = 8'hFF;
      /*verilator unroll_disable*/
      for (int i = 0; i < 8; i++) req.addr[12*i +: 12] = a + i;
      req.wdata = rnd256();
      mq.push_back(req);
    end
  endtask

  task automatic issue(int s, bit [63:0] op, int not_before = 0);
    iq[s].push_back('{not_before: not_before, op: op});
  endtask

  function automatic vmem_req_t load_req(int s, int r, int q, bit [95:0] addr, bit [7:0] lane_en);
    vmem_req_t req;
    req = '0;
    req.lane_en = lane_en;
    req.addr = addr;
    req.wdata = rnd256();
    req.slice = s;
    req.wave = r[7:5];
    req.vgpr = r[4:0];
    req.quarter = q;
    return req;
  endfunction

  function automatic bit [95:0] spread_addr(int row);
    bit [95:0] addr;
    for (int i = 0; i < 8; i++) addr[12*i +: 12] = 12'(row * 16 + i * 2 + (row % 2));
    return addr;
  endfunction

  // operation reading all four quarters of one register on source 0
  function automatic bit [63:0] read_op(int r, bit [7:0] tag);
    return make_op(rnd(), r[7:5], K_VGPR, r[4:0], K_NONE, 0, K_SCALAR, 0, tag);
  endfunction

  // -------------------------------------------------------------------------
  // Workload
  // -------------------------------------------------------------------------

  // One pass of the workload at seed k from a drained block, in cycles from
  // the first issue handshake to the last operand quarter on the slowest
  // slice. The write-back and load cadences follow edge_n modulo 16, so the
  // pass starts at phase k mod 16 of it, and the generator is seeded at that
  // edge. A seed then gives the same figure wherever it stands in the sweep.
  task automatic workload_pass(int k, output int taken);
    int first = 1 << 30;
    int last = 0;
    int checked [4];
    /*verilator unroll_disable*/
    for (int s = 0; s < 4; s++) begin
      checked[s] = ops_checked[s];
      wl_issued[s] = 0;
      wb_period[s] = 0;
    end
    while (edge_n % 16 != k % 16) cycles(1);
    rng = 64'h9E37_79B9_7F4A_7C15 ^ (64'(k) * 64'h2545_F491_4F6C_DD1D);
    void'(rnd());
    gen_workload = 1'b1;
    while (wl_issued[0] < wl_target || wl_issued[1] < wl_target ||
           wl_issued[2] < wl_target || wl_issued[3] < wl_target) cycles(1);
    wait_idle();
    gen_workload = 1'b0;
    /*verilator unroll_disable*/
    for (int s = 0; s < 4; s++) begin
      if (wl_first[s] < first) first = wl_first[s];
      if (wl_last[s] + LATENCY + 3 > last) last = wl_last[s] + LATENCY + 3;
      if (ops_checked[s] - checked[s] != wl_target)
        fail($sformatf("slice %0d: %0d operations checked", s, ops_checked[s] - checked[s]));
    end
    taken = last - first;
  endtask

  // The workload at seeds seed to seed + wl_seeds - 1, the block drained
  // between seeds, so every phase of the cadences is met. The figure is the
  // worst seed's.
  task automatic test_workload(bit loads);
    string name = loads ? "workload_loaded" : "workload";
    int    taken;
    int    best = 1 << 30;
    int    worst = 0;
    int    worst_seed = seed;
    fill_registers(0, 7, 0, 31);
    fill_lds(0, 1024);
    wait_idle();
    wl_loads = loads;
    $display("CASE R5 %0d three-source operations per slice at the bus rate with two staging slots, %s, seeds %0d to %0d",
             wl_target, loads ? "with load returns" : "without load returns", seed, seed + wl_seeds - 1);
    /*verilator unroll_disable*/
    for (int k = seed; k < seed + wl_seeds; k++) begin
      workload_pass(k, taken);
      $display("%s seed %0d: %0d cycles", name, k, taken);
      if (taken < best) best = taken;
      if (taken > worst) begin
        worst = taken;
        worst_seed = k;
      end
    end
    wl_loads = 1'b0;
    if (wl_fallback > 0) fail($sformatf("workload had %0d sources without a free register", wl_fallback));
    $display("%s: %0d seeds, %0d to %0d cycles, worst at seed %0d", name, wl_seeds, best, worst, worst_seed);
    if (loads) begin
      $display("FIGURE loaded_throughput_cycles %0d", worst);
    end else begin
      $display("FIGURE throughput_cycles %0d", worst);
      if (worst > THROUGHPUT_TARGET)
        fail($sformatf("throughput %0d cycles at seed %0d, target %0d", worst, worst_seed, THROUGHPUT_TARGET));
    end
  endtask

  // -------------------------------------------------------------------------
  // Random traffic
  // -------------------------------------------------------------------------

  task automatic random_phase(int ops, int vmem_requests);
    /*verilator unroll_disable*/
    for (int s = 0; s < 4; s++) rnd_ops_left[s] = ops;
    rnd_vmem_left = vmem_requests;
    rnd_wb_on = 1'b1;
    gen_random = 1'b1;
    while (rnd_ops_left[0] + rnd_ops_left[1] + rnd_ops_left[2] + rnd_ops_left[3] + rnd_vmem_left > 0)
      cycles(1);
    rnd_wb_on = 1'b0;
    gen_random = 1'b0;
    wait_idle();
  endtask

  task automatic test_random();
    int expected;
    issue_pct = 80;
    vmem_pct = 70;
    fill_registers(0, 7, 0, 31);
    fill_lds(0, 4096);
    wait_idle();
    rp_clear_counters();
    rp_loop_on = 1'b1;
    expected = ops_checked[0];
    fork
      rp_random_loop();
      begin
        random_phase(800, 900);
        rp_loop_on = 1'b0;
      end
    join
    rp_check_counters();
    if (ops_checked[0] - expected != 800) fail($sformatf("slice 0: %0d random operations checked", ops_checked[0] - expected));
  endtask

  // -------------------------------------------------------------------------
  // Resets
  // -------------------------------------------------------------------------

  task automatic core_reset_case(int pause);
    int        base;
    int        written [4];
    bit [3:0]  opened;
    bit [31:0] value;
    issue_pct = 80;
    vmem_pct = 70;
    lds_span = 4096;
    /*verilator unroll_disable*/
    for (int s = 0; s < 4; s++) rnd_ops_left[s] = 1000;
    rnd_vmem_left = 1000;
    rnd_wb_on = 1'b1;
    gen_random = 1'b1;
    cycles(pause);

    // reset in mid-traffic, with a register-port write pending across it
    rst_n = 1'b0;
    gen_random = 1'b0;
    rnd_wb_on = 1'b0;
    /*verilator unroll_disable*/
    for (int s = 0; s < 4; s++) begin
      iq[s].delete();
      wq[s].delete();
    end
    mq.delete();
    scratch_value = '0;
    side_done = 1'b0;
    fork
      begin
        rp_write(A_SCRATCH, 32'hC0DE_0000 + 32'(pause));
        side_done = 1'b1;
      end
    join_none

    // Whole registers are written back in every cycle through the reset and
    // its release. Every quarter up to the first cycle with issue_ready high
    // must be ignored and every later one taken.
    $display("CASE R10 core reset after %0d cycles of traffic, write-backs in every cycle through the release", pause);
    written = '{0, 0, 0, 0};
    opened = '0;
    /*verilator unroll_disable*/
    for (int s = 0; s < 4; s++) begin
      wb_first_taken[s] = -1;
      issue(s, make_op(rnd(), 3'd0, K_SCALAR, 0, K_NONE, 0, K_SCALAR, 0, 8'(s)));
    end
    base = -1;
    forever begin
      /*verilator unroll_disable*/
      for (int s = 0; s < 4; s++) begin
        if (wq[s].size() == 0 && wb_first_taken[s] < 0) begin
          push_wb_register(s, reg_index(5, 5'(written[s])), edge_n + 1);
          written[s]++;
        end
      end
      if (opened == 4'hF) break;
      @(sampled);
      if (base < 0) begin
        if (reset_edges >= 12) begin
          #(period_ns / 8.0);
          rst_n = 1'b1;
          base = edge_n;
        end
      end else begin
        opened = opened | ready_now;
        if (edge_n - base > 12) begin
          fail("issue_ready did not rise after the core reset");
          break;
        end
      end
    end
    wait_idle();
    /*verilator unroll_disable*/
    for (int s = 0; s < 4; s++)
      if (wb_first_taken[s] < 0 || wb_last_ignored[s] != wb_first_taken[s] - 1)
        fail($sformatf("R10: slice %0d ignored its last write-back at edge %0d and took its first at edge %0d",
                       s, wb_last_ignored[s], wb_first_taken[s]));
    wait_side();

    // read back every quarter, the ignored ones included
    wait_idle();
    /*verilator unroll_disable*/
    for (int s = 0; s < 4; s++)
      for (int v = 0; v < written[s]; v++)
        issue(s, read_op(reg_index(5, v), 8'(v)));
    wait_idle();
    rp_expect_scratch();
    rp_expect(A_VMEM_COUNT, '0);
    rp_expect(A_LDSD_WAIT, '0);
    rp_expect(A_ID, ID_VALUE);

    fill_registers(0, 7, 0, 31);
    fill_lds(0, 4096);
    wait_idle();
    rp_read(A_VMEM_COUNT, value);
    if (value !== 32'd512) fail($sformatf("VMEM_COUNT reads %0d after 512 stores", value));
  endtask

  // The first operation after the release reads a register written back in
  // the first cycle with issue_ready high.
  task automatic first_cycle_case();
    int r = reg_index(6, 3);
    bit [63:0] op;
    rst_n = 1'b0;
    /*verilator unroll_disable*/
    for (int s = 0; s < 4; s++) begin
      iq[s].delete();
      wq[s].delete();
    end
    mq.delete();
    scratch_value = '0;
    cycles(6);
    /*verilator unroll_disable*/
    for (int s = 0; s < 4; s++) begin
      wq[s].push_back('{on_ready: 1'b1, wave: 3'd6, vgpr: 5'd3, quarter: 2'd0, data: rnd256()});
      /*verilator unroll_disable*/
      for (int q = 1; q < 4; q++)
        wq[s].push_back('{on_ready: 1'b0, wave: 3'd6, vgpr: 5'd3, quarter: 2'(q), data: rnd256()});
      op = make_op(rnd(), 3'd6, K_SCALAR, 5'd3, K_NONE, 0, K_SCALAR, 0, 8'hA0 + 8'(s));
      issue(s, op);
      issue(s, read_op(r, 8'hB0 + 8'(s)), 0);
    end
    #(period_ns / 3.0);
    rst_n = 1'b1;
    side_done = 1'b0;
    fork
      begin
        // a register-port request right after the core reset ends
        rp_expect_scratch();
        rp_write(A_SCRATCH, 32'h0000_F1F1);
        rp_expect_scratch();
        side_done = 1'b1;
      end
    join_none
    wait_idle();
    wait_side();
  endtask

  // With scan_mode high the synchronized resets stay inactive, so both reset
  // ports are asserted in mid-traffic and nothing may notice. scan_mode falls
  // only after the synchronizers have left reset, because they follow their
  // own flops again from then on.
  task automatic scan_mode_reset_case();
    int checked;
    $display("CASE scan-mode resets: rst_n and reg_rst_n ignored while scan_mode is 1, a normal reset once it is 0");
    fill_registers(0, 7, 0, 31);
    fill_lds(0, 4096);
    wait_idle();
    rp_write(A_SCRATCH, 32'h5CA1_0001);
    rp_expect_scratch();
    scan_mode = 1'b1;
    cycles(4);
    checked = ops_checked[0] + ops_checked[1] + ops_checked[2] + ops_checked[3];
    rp_clear_counters();
    for (int s = 0; s < 4; s++) rnd_ops_left[s] = 60;
    rnd_vmem_left = 60;
    rnd_wb_on = 1'b1;
    gen_random = 1'b1;
    cycles(40);

    fork
      begin
        rp_expect_scratch();
        rp_write(A_SCRATCH, 32'h5CA1_0002);
        rp_expect(A_ID, ID_VALUE);
        rp_expect_scratch();
      end
      begin
        #(period_ns / 3.0);
        rst_n = 1'b0;
        @(posedge reg_clk);
        #2.2;
        reg_rst_n = 1'b0;
        repeat (6) @(posedge reg_clk);
        #1.3;
        rst_n = 1'b1;
        @(posedge reg_clk);
        #4.1;
        reg_rst_n = 1'b1;
      end
    join
    while (rnd_ops_left[0] + rnd_ops_left[1] + rnd_ops_left[2] + rnd_ops_left[3] + rnd_vmem_left > 0)
      cycles(1);
    gen_random = 1'b0;
    rnd_wb_on = 1'b0;
    wait_idle();
    if (ops_checked[0] + ops_checked[1] + ops_checked[2] + ops_checked[3] - checked != 240)
      fail($sformatf("scan-mode resets: %0d of 240 operations checked",
                     ops_checked[0] + ops_checked[1] + ops_checked[2] + ops_checked[3] - checked));
    repeat (3) @(posedge reg_clk);
    scan_mode = 1'b0;
    cycles(4);
    rp_check_counters();
    rp_expect_scratch();

    // functional resets work again
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    cycles(6);
    scratch_value = '0;
    #(period_ns / 3.0);
    rst_n = 1'b1;
    repeat (2) @(posedge reg_clk);
    #2.2;
    reg_rst_n = 1'b1;
    for (int s = 0; s < 4; s++) wait_ready(s, 16);
    rp_expect_scratch();
    rp_expect(A_VMEM_COUNT, '0);
    fill_registers(0, 0, 0, 7);
    fill_lds(0, 64);
    wait_idle();
    for (int s = 0; s < 4; s++) begin
      issue(s, make_op(12'(8 * s), 3'd0, K_VGPR, 5'(s), K_LDS, 0, K_VGPR, 5'(s + 4), 8'(s)));
      issue(s, read_op(reg_index(0, 5'(7 - s)), 8'(s)));
    end
    wait_idle();
  endtask

  // rst_n falls offset_ns after edge E - 1, with an operation of slice s and
  // a one-lane store valid from just after that edge and both readies high.
  // Neither may be taken at E. Both are sent again after the release and
  // must be taken in the first cycle with ready high.
  task automatic ready_fall_case(int s, real offset_ns);
    bit [63:0] op = make_op(rnd(), 3'd0, K_SCALAR, 0, K_NONE, 0, K_SCALAR, 0, 8'hE0 + 8'(s));
    vmem_req_t req;
    int        ops_before = ops_accepted[s];
    int        requests_before = vm_accept_total;
    int        fall_edge;
    req = '0;
    req.store = 1'b1;
    req.lane_en = 8'h01;
    req.addr[11:0] = 12'(16 * s + 3);
    req.wdata = rnd256();

    wait_idle();
    wait_ready(s);
    while (!vready_now) @(sampled);
    drive_held = 1'b1;
    @(posedge clk);
    #0.02;
    if (issue_ready[s] !== 1'b1 || vmem_ready !== 1'b1)
      fail($sformatf("ready fall, slice %0d: issue_ready %b and vmem_ready %b before the reset", s,
                     issue_ready[s], vmem_ready));
    issue_valid[s] = 1'b1;
    issue_op[64*s +: 64] = op;
    vmem_valid = 1'b1;
    {vmem_store, vmem_lane_en, vmem_addr, vmem_wdata, vmem_slice, vmem_wave, vmem_vgpr, vmem_quarter} = req;
    #(offset_ns - 0.02);
    rst_n = 1'b0;
    @(posedge clk);
    fall_edge = edge_n;
    #0.02;
    issue_valid[s] = 1'b0;
    vmem_valid = 1'b0;
    drive_held = 1'b0;
    cycles(6);
    if (ops_accepted[s] != ops_before || vm_accept_total != requests_before)
      fail($sformatf("ready fall, slice %0d: %0d operations and %0d requests counted as accepted from edge %0d",
                     s, ops_accepted[s] - ops_before, vm_accept_total - requests_before, fall_edge));

    // sent again from the release on
    #(period_ns / 3.0);
    rst_n = 1'b1;
    issue(s, op);
    mq.push_back(req);
    wait_idle();
    if (last_accept[s] != ready_first[s] + 1 || last_vm_accept != vready_first + 1)
      fail($sformatf("ready fall, slice %0d: operation taken at edge %0d and store at edge %0d, readies first high after edges %0d and %0d",
                     s, last_accept[s], last_vm_accept, ready_first[s], vready_first));
    if (ops_accepted[s] != ops_before + 1 || vm_accept_total != requests_before + 1)
      fail($sformatf("ready fall, slice %0d: %0d operations and %0d requests accepted after the release", s,
                     ops_accepted[s] - ops_before, vm_accept_total - requests_before));
  endtask

  task automatic test_core_reset();
    issue_pct = 100;
    $display("CASE R10 rst_n falling 0.05 to 0.45 ns after an edge with an operation and a store valid and both readies high");
    /*verilator unroll_disable*/
    for (int s = 0; s < 4; s++) begin
      ready_fall_case(s, 0.30);
      ready_fall_case(s, 0.05);
      ready_fall_case(s, 0.45);
    end
    fill_registers(0, 7, 0, 31);
    fill_lds(0, 4096);
    wait_idle();
    rp_write(A_SCRATCH, 32'h1234_5678);
    rp_expect_scratch();
    core_reset_case(300);
    core_reset_case(157);
    first_cycle_case();
    scan_mode_reset_case();
  endtask

  task automatic test_reg_reset();
    bit [31:0] value;
    issue_pct = 80;
    vmem_pct = 70;
    fill_registers(0, 7, 0, 31);
    fill_lds(0, 4096);
    wait_idle();
    rp_write(A_SCRATCH, 32'h5555_AAAA);
    /*verilator unroll_disable*/
    for (int round = 0; round < 3; round++) begin
      /*verilator unroll_disable*/
      for (int s = 0; s < 4; s++) rnd_ops_left[s] = 60;
      rnd_vmem_left = 60;
      rnd_wb_on = 1'b1;
      gen_random = 1'b1;
      fork
        begin
          // a write is cut short by the reset, so either value may stay
          scratch_other = 32'hDEAD_0000 + 32'(round);
          scratch_either = 1'b1;
          rp_write(A_SCRATCH, scratch_other);
        end
        begin
          repeat (round + 1) @(posedge reg_clk);
          #(2.3 + 1.7 * round);
          reg_rst_n = 1'b0;
        end
      join
      repeat (4) @(posedge reg_clk);
      #3.1;
      reg_rst_n = 1'b1;
      rp_expect_scratch();
      rp_expect(A_ID, ID_VALUE);
      rp_write(A_SCRATCH, 32'h0F0F_0000 + 32'(round));
      rp_expect_scratch();
      while (rnd_ops_left[0] + rnd_ops_left[1] + rnd_ops_left[2] + rnd_ops_left[3] + rnd_vmem_left > 0)
        cycles(1);
      gen_random = 1'b0;
      rnd_wb_on = 1'b0;
      wait_idle();
    end
    rp_read(A_REPLAY0, value);
  endtask

  // -------------------------------------------------------------------------
  // Bank conflicts and operand slots (R1, R4, replay counters)
  // -------------------------------------------------------------------------

  // VGPR sources of one operation by case: 0 to 3 different registers, then
  // two and three sources on one register
  function automatic bit [63:0] replay_op(int s, int i, output int sources);
    bit [2:0] w = 3'(i % 4);
    bit [4:0] v [3];
    bit [1:0] k [3];
    int       shape = i % 6;
    sources = shape < 4 ? shape : shape - 2;
    for (int j = 0; j < 3; j++) begin
      v[j] = 5'(rnd_below(32));
      if (shape >= 4) v[j] = v[0];
      k[j] = j < sources ? K_VGPR : (rnd_below(2) ? K_SCALAR : K_NONE);
    end
    return make_op(rnd(), w, k[0], v[0], k[1], v[1], k[2], v[2], 8'(16 * s + i));
  endfunction

  task automatic test_bank();
    int        expected [4];
    int        sources;
    int        first;
    int        last;
    string     offsets = "";
    int        stalls = 0;
    fill_registers(0, 3, 0, 31);
    fill_lds(0, 512);
    wait_idle();

    // Every read tries its bank at edge 2 and a bank grants one read a
    // cycle, so with no write queued an operation of n VGPR sources replays
    // in exactly n - 1 cycles, and only its own slice counts them.
    $display("CASE replay count: 0 to 3 VGPR sources, no write queued");
    rp_clear_counters();
    expected = '{0, 0, 0, 0};
    /*verilator unroll_disable*/
    for (int s = 0; s < 3; s++)
      for (int i = 0; i < 24 * (s + 1); i++) begin
        issue(s, replay_op(s, i, sources));
        if (sources > 1) expected[s] += sources - 1;
      end
    wait_idle();
    /*verilator unroll_disable*/
    for (int s = 0; s < 4; s++) rp_expect(A_REPLAY0 + 8'(4 * s), 32'(expected[s]));
    $display("replay cycles: %0d, %0d, %0d and %0d", expected[0], expected[1], expected[2], expected[3]);

    // A whole register written back from edge 1 puts its quarter 0 at the
    // head of a bank queue at edge 2, where it wins over first tries. Every
    // VGPR source then loses once more, so the operation replays in n cycles.
    $display("CASE replay count: 1 to 3 VGPR sources, write-back from edge 1");
    rp_clear_counters();
    expected = '{0, 0, 0, 0};
    /*verilator unroll_disable*/
    for (int s = 0; s < 4; s++)
      for (int i = 0; i < 9; i++) begin
        bit [63:0] op;
        op = make_op(rnd(), 3'(i % 4), K_VGPR, 5'(i), i % 3 > 0 ? K_VGPR : K_SCALAR, 5'(i + 7),
                     i % 3 > 1 ? K_VGPR : K_NONE, 5'(i + 13), 8'(i));
        issue(s, op, edge_n + 1);
        expected[s] += 1 + i % 3;
        while (!(last_accept[s] == edge_n && iq[s].size() == 0)) @(sampled);
        push_wb_register(s, reg_index(3, 5'(8 + i)), edge_n + 1);
        cycles(8);
      end
    wait_idle();
    /*verilator unroll_disable*/
    for (int s = 0; s < 4; s++) rp_expect(A_REPLAY0 + 8'(4 * s), 32'(expected[s]));

    // Reads are spread over several clk phases so that a count bit that
    // changes while the slice is idle is seen.
    $display("CASE replay count 3 held while SCRATCH and REPLAY2 are written and slice 3 is idle");
    /*verilator unroll_disable*/
    for (int i = 0; i < 8; i++) begin
      rp_write(i % 2 ? A_SCRATCH : A_REPLAY0 + 8'h08, rnd());
      cycles(i);
      rp_expect(A_REPLAY0 + 8'h0C, 32'(expected[3]));
    end

    rp_write(A_REPLAY0, 32'hFFFF_FFFF);
    rp_expect(A_REPLAY0, '0);

    // back-to-back scalar operations reuse slots with other immediates and tags
    $display("CASE R4 back-to-back scalar operations, new immediate and tag each");
    /*verilator unroll_disable*/
    for (int s = 0; s < 4; s++)
      for (int i = 0; i < 12; i++)
        issue(s, make_op(rnd(), 3'(i % 4), i % 3 == 0 ? K_VGPR : K_SCALAR, 5'(i), K_SCALAR, 5'(i + 1),
                         i % 2 ? K_NONE : K_SCALAR, 5'(i + 2), 8'(16 * s + i)));
    wait_ready(0);
    first = -1;
    while (iq[0].size() > 0) begin
      @(sampled);
      if (last_accept[0] == edge_n && first < 0) first = edge_n;
    end
    last = last_accept[0];
    if (last - first != 11 * SPACING)
      fail($sformatf("R4: twelve operations accepted over %0d edges, not back to back", last - first));
    wait_idle();

    // A write-back pair puts quarter 3 of X and quarter 0 of Y into bank b at
    // edges 2 and 3 of an operation whose three sources all start in bank b,
    // while a load return for bank b arrives at a lead that varies.
    /*verilator unroll_disable*/
    for (int lead = 0; lead < 10; lead++) begin
      int        planned [4];
      int        done_edge = last_done_slice_edge;
      int        b = (lead + 1) % 4;
      bit [4:0]  v0 = 5'((b + 1) % 4);
      int        z = reg_index(3, 5'(4 * (lead % 6) + 1));
      int        zq = b;
      $display("CASE R1 write-back pair into bank %0d, three-way conflict, load return at lead %0d", b, lead % 5);
      /*verilator unroll_disable*/
      for (int s = 0; s < 4; s++) begin
        int x = reg_index(2, 5'(8 + lead));
        int y = reg_index(2, 5'(11 + lead));
        wait_ready(s);
        push_wb_register(s, x, edge_n + 1);
        push_wb_register(s, y, edge_n + 5);
        issue(s, make_op(rnd(), 3'd3, K_VGPR, v0, K_VGPR, v0 + 5'd4, K_VGPR, v0 + 5'd8, 8'(lead)), edge_n + 1);
        planned[s] = edge_n + 2;
        issue(s, make_op(rnd(), 3'd3, K_VGPR, v0 + 5'd12, K_VGPR, v0 + 5'd16, K_VGPR, v0 + 5'd20, 8'(lead)));
        issue(s, make_op(rnd(), 3'd3, K_VGPR, v0 + 5'd4, K_VGPR, v0 + 5'd20, K_VGPR, v0, 8'(lead)));
      end
      /*verilator unroll_disable*/
      for (int t = 0; t < 6; t++) begin
        if (t == lead % 5) mq.push_back(load_req(lead % 4, z, zq, spread_addr(lead), 8'hFF));
        @(sampled);
        /*verilator unroll_disable*/
        for (int s = 0; s < 4; s++)
          if (edge_n == planned[s] && last_accept[s] != planned[s])
            fail($sformatf("slice %0d: write-back pair case not accepted at the planned edge %0d", s, planned[s]));
      end
      wait_idle();
      offsets = $sformatf("%s %0d", offsets, last_done_slice_edge - planned[lead % 4]);
      if (last_done_slice_edge == done_edge) fail("write-back pair case: the load did not complete");
      /*verilator unroll_disable*/
      for (int s = 0; s < 4; s++) begin
        issue(s, read_op(reg_index(2, 5'(8 + lead)), 8'hE0));
        issue(s, read_op(reg_index(2, 5'(11 + lead)), 8'hE1));
      end
      issue(lead % 4, read_op(z, 8'hE2));
      wait_idle();
    end
    $display("write-back pair case: load taken by the slice at edges%s after the operation", offsets);

    /*verilator unroll_disable*/
    for (int s = 0; s < 4; s++)
      for (int order = 0; order < 2; order++)
        for (int bank = 0; bank < 4; bank++) begin
          $display("CASE R1 sustained: slice %0d, write-back every cycle, loads into bank %0d, order %0d",
                   s, bank, order);
          load_stall_case(s, order, bank, stalls);
        end
    $display("full bank traffic: %0d issue stall cycles over 32 load groups", stalls);
  endtask

  // -------------------------------------------------------------------------
  // Load stall under full bank traffic (R1)
  // -------------------------------------------------------------------------

  // Write-back registers of wave 3, each written twice in a row, whose first
  // quarters go to banks in rising (order 0) or falling (order 1) sequence.
  // Falling order puts quarter 3 of one register and quarter 0 of the next
  // into one bank.
  function automatic bit [4:0] stall_wb_vgpr(int order, int k);
    int pair = k / 2;
    int first_bank = order == 0 ? pair % 4 : (4 - pair % 4) % 4;
    return 5'(16 * (pair / 4 % 2) + 4 * (pair / 2 % 2) + (first_bank + 1) % 4);
  endfunction

  // Three-VGPR operations at full rate and a whole register written back in
  // every cycle keep every bank busy, so four loads into one bank of the
  // slice can only drain through the issue stall. Source 0 reads the last
  // register whose second write-back has ended, so its quarters are often
  // still queued twice with different data and must come from the newer, or
  // the register being written back, whose quarter 0 is then often queued. A load entry that has
  // waited four cycles stalls issue in every cycle until it moves, and the
  // next load is taken on the edge after it moves. No operation may
  // therefore be accepted between 7 edges after one load is taken and 2
  // edges before the next (one edge of margin at each end for the registered
  // stall and ready).
  task automatic load_stall_case(int s, int order, int bank, inout int stalls);
    int k = 0;
    int i = 0;
    int case_stalls = 0;
    int accepts [$];
    int loads [$];
    /*verilator unroll_disable*/
    for (int t = 0; t < 400 && (i < 40 || iq[s].size() > 0 || loads.size() < 4); t++) begin
      if (wq[s].size() == 0 && (i < 40 || iq[s].size() > 0)) begin
        push_wb_register(s, reg_index(3, stall_wb_vgpr(order, k)), edge_n + 1);
        k++;
      end
      if (iq[s].size() == 0 && i < 40) begin
        bit [2:0] w = 3'(i % 2);
        if (k >= 3 && i % 4 != 3)
          issue(s, make_op(rnd(), 3'd3, K_VGPR, stall_wb_vgpr(order, i % 4 == 2 ? k - 1 : k % 2 ? k - 2 : k - 3),
                           K_VGPR, 5'(8 + (i + 1) % 8), K_VGPR, 5'(24 + (i + 2) % 8), 8'(i)));
        else
          issue(s, make_op(rnd(), w, K_VGPR, 5'(i % 8), K_VGPR, 5'(8 + (i + 1) % 8), K_VGPR,
                           5'(16 + (i + 2) % 8), 8'(i)));
        i++;
      end
      if (t == 16) begin
        /*verilator unroll_disable*/
        for (int j = 0; j < 4; j++)
          mq.push_back(load_req(s, reg_index(2, 5'(20 + j)), (bank + 14 - j) % 4, spread_addr(3 + j), 8'hFF));
      end
      if (!ready_now[s] && edge_n - last_accept[s] >= SPACING - 1 && iq[s].size() > 0) case_stalls++;
      @(sampled);
      if (last_accept[s] == edge_n) accepts.push_back(edge_n);
      if (last_done_slice_edge == edge_n) loads.push_back(edge_n);
    end
    if (loads.size() < 4)
      fail($sformatf("slice %0d: %0d of 4 loads into bank %0d taken during full bank traffic", s, loads.size(), bank));
    if (case_stalls == 0)
      fail($sformatf("slice %0d: no issue stall with loads waiting for bank %0d", s, bank));
    /*verilator unroll_disable*/
    for (int j = 0; j + 1 < loads.size(); j++)
      foreach (accepts[i])
        if (accepts[i] >= loads[j] + 7 && accepts[i] <= loads[j + 1] - 2)
          fail($sformatf("slice %0d: operation accepted at edge %0d while the load taken at edge %0d waited (next load at %0d)",
                         s, accepts[i], loads[j], loads[j + 1]));
    stalls += case_stalls;
    wait_idle();

    // the write-backs and loads all landed
    /*verilator unroll_disable*/
    for (int v = 0; v < 30; v += 3)
      issue(s, make_op(rnd(), 3'd3, K_VGPR, 5'(v), K_VGPR, 5'(v + 1), K_VGPR, 5'(v + 2), 8'h60));
    /*verilator unroll_disable*/
    for (int j = 0; j < 4; j++) issue(s, read_op(reg_index(2, 5'(20 + j)), 8'h61));
    wait_idle();
  endtask

  // -------------------------------------------------------------------------
  // Vector memory, LDS-direct ordering and counters (R2, R3)
  // -------------------------------------------------------------------------

  task automatic test_vmem();
    int        load_latency [4];
    int        hold_cycles;
    int        longest;
    vmem_req_t req;
    int        r;
    int        first;
    int        done_edge;
    int        predicted;
    bit [31:0] value;
    fill_registers(0, 1, 0, 31);
    fill_lds(0, 1024);
    wait_idle();

    // conflict-free requests are accepted one per cycle
    rp_clear_counters();
    first = vm_accept_total;
    fill_lds(1024, 128);
    cycles(1);
    while (mq.size() > 0) begin
      @(sampled);
      if (mq.size() > 0 && !vready_now) fail("vmem_ready low during a conflict-free burst of stores");
    end
    wait_idle();
    /*verilator unroll_disable*/
    for (int i = 0; i < 16; i++) mq.push_back(load_req(i % 4, reg_index(1, 5'(i)), i % 4, spread_addr(i), 8'hFF));
    wait_idle();
    rp_expect(A_VMEM_COUNT, 32'(vm_accept_total - first));
    rp_expect(A_LDSD_WAIT, '0);

    // store with every lane on one dword, then loads with lanes disabled
    req = '0;
    req.store = 1'b1;
    req.lane_en = 8'hFF;
    /*verilator unroll_disable*/
    for (int i = 0; i < 8; i++) req.addr[12*i +: 12] = 12'h100;
    req.wdata = rnd256();
    mq.push_back(req);
    req.lane_en = 8'h7E;
    /*verilator unroll_disable*/
    for (int i = 0; i < 8; i++) req.addr[12*i +: 12] = i < 4 ? 12'h101 : 12'h102;
    req.wdata = rnd256();
    mq.push_back(req);
    wait_idle();
    /*verilator unroll_disable*/
    for (int s = 0; s < 4; s++) begin
      bit [95:0] addr;
      /*verilator unroll_disable*/
      for (int i = 0; i < 8; i++) addr[12*i +: 12] = 12'h100 + 12'(i % 3);
      mq.push_back(load_req(s, reg_index(0, 5'(s)), s, addr, s % 2 ? 8'hA5 >> (s / 2) : 8'h5A << (s / 2)));
    end
    wait_idle();
    /*verilator unroll_disable*/
    for (int s = 0; s < 4; s++) begin
      issue(s, read_op(reg_index(0, 5'(s)), 8'(s)));
      issue(s, make_op({20'd0, 12'h100 + 12'(s % 3)}, 3'd0, K_LDS, 0, K_SCALAR, 0, K_VGPR, 5'(s), 8'(s)));
    end
    wait_idle();

    // a consumer accepted on the edge at which vmem_done is sampled high
    /*verilator unroll_disable*/
    for (int s = 0; s < 4; s++) begin
      $display("CASE R3a slice %0d: consumer of a load accepted on the vmem_done edge", s);
      r = reg_index(1, 5'(20 + s));
      mq.push_back(load_req(s, r, 2, spread_addr(s + 4), 8'hFF));
      while (vq.size() == 0) @(sampled);
      first = vq[0].accept_edge;
      done_edge = last_done_slice_edge;
      while (last_done_slice_edge == done_edge) @(sampled);
      load_latency[s] = last_done_slice_edge - first;
      issue(s, read_op(r, 8'hD0 + 8'(s)));
      cycles(1);
      if (pend_tail[s] == pend_head[s] || pend_edge[s][(pend_tail[s] - 1) % 4] != last_done_slice_edge + 1)
        fail($sformatf("slice %0d: consumer was not accepted on the vmem_done edge", s));
      wait_idle();
    end

    // The slice takes a load return one edge before, on, and one edge after
    // the accept edge of an operation that reads the quarter. The operation
    // sees the load exactly when the return is taken at or before its edge.
    /*verilator unroll_disable*/
    for (int s = 0; s < 4; s++)
      for (int offset = -1; offset <= 1; offset++) begin
        $display("CASE R3b slice %0d: operation reading a loaded quarter accepted %0d edges after the load return",
                 s, offset);
        r = reg_index(1, 5'(24 + s));
        while (!(vready_now && ready_now[s])) @(sampled);
        mq.push_back(load_req(s, r, 1, spread_addr(s + 8 + offset), 8'hFF));
        while (vq.size() == 0) @(sampled);
        first = vq[0].accept_edge;
        issue(s, read_op(r, 8'hC0 + 8'(s)), first + load_latency[s] + offset - 1);
        done_edge = last_done_slice_edge;
        while (last_done_slice_edge == done_edge || pend_tail[s] == pend_head[s]) @(sampled);
        if (pend_edge[s][(pend_tail[s] - 1) % 4] - last_done_slice_edge != offset)
          fail($sformatf("R3b slice %0d: load taken at edge %0d, operation accepted at edge %0d, planned %0d apart",
                         s, last_done_slice_edge, pend_edge[s][(pend_tail[s] - 1) % 4], offset));
        wait_idle();
        issue(s, read_op(r, 8'hC8 + 8'(s)));
        wait_idle();
      end

    // A load return and quarter 3 of a whole-register write-back of the same
    // quarter, taken on one edge: the write-back stays. The write-back is
    // aimed at the edge the load took before and moved by any miss.
    r = reg_index(0, 5'd30);
    $display("CASE write-back and load return to one quarter on one edge");
    first = 0;
    /*verilator unroll_disable*/
    for (int attempt = 0; attempt < 4; attempt++) begin
      int planned;
      mq.push_back(load_req(1, r, 3, spread_addr(12), 8'hFF));
      while (vq.size() == 0) @(sampled);
      planned = vq[0].accept_edge + load_latency[1] + first;
      while (edge_n < planned - 4) @(sampled);
      push_wb_register(1, r, edge_n + 1);
      done_edge = last_done_slice_edge;
      while (last_done_slice_edge == done_edge) @(sampled);
      wait_idle();
      issue(1, read_op(r, 8'h77));
      wait_idle();
      if (last_done_slice_edge == planned) break;
      first += last_done_slice_edge - planned;
      if (attempt == 3) fail("write-back and load return could not be brought to one edge");
    end

    // R3: LDS-direct reads of a stored dword before, on and after vmem_done.
    // Slices 0 to 2 read it on three edges of every four, slice 3 reads it on
    // the edge at which vmem_done is first sampled high.
    /*verilator unroll_disable*/
    for (int round = 0; round < 4; round++) begin
      bit [11:0] a = 12'h200 + 12'(round);
      $display("CASE R3c LDS-direct reads of dword %03h before, on and after the vmem_done edge of its store", a);
      req = '0;
      req.store = 1'b1;
      req.lane_en = 8'h01 << round;
      req.addr = {8{a}};
      req.wdata = rnd256();
      /*verilator unroll_disable*/
      for (int s = 0; s < 3; s++)
        for (int k = 0; k < 6; k++)
          issue(s, make_op({20'd0, a}, 3'd0, K_LDS, 0, K_SCALAR, 0, K_NONE, 0, 8'(k)), edge_n + s);
      cycles(2 + round);
      mq.push_back(req);
      done_edge = last_vm_done_edge;
      while (last_vm_done_edge == done_edge) @(sampled);
      issue(3, make_op({20'd0, a}, 3'd0, K_SCALAR, 0, K_LDS, 0, K_NONE, 0, 8'hF0));
      cycles(1);
      if (pend_tail[3] == pend_head[3] || pend_edge[3][(pend_tail[3] - 1) % 4] != last_vm_done_edge + 1)
        fail("slice 3: LDS-direct read was not accepted on the vmem_done edge of the store");
      wait_idle();
    end

    // LDSD_WAIT: four slices on one bank in one cycle, then on one dword
    wait_idle();
    rp_clear_counters();
    predicted = ldsd_wait_total;
    /*verilator unroll_disable*/
    for (int s = 0; s < 4; s++) wait_ready(s);
    /*verilator unroll_disable*/
    for (int s = 0; s < 4; s++)
      issue(s, make_op({20'd0, 12'h011 + 12'(16 * s)}, 3'd0, K_LDS, 0, K_NONE, 0, K_NONE, 0, 8'(s)));
    wait_idle();
    /*verilator unroll_disable*/
    for (int s = 0; s < 4; s++)
      issue(s, make_op({20'd0, 12'h033}, 3'd0, K_LDS, 0, K_NONE, 0, K_NONE, 0, 8'(s)));
    wait_idle();
    if (ldsd_wait_total - predicted != 3)
      fail($sformatf("LDS-direct predictor gives %0d waiting cycles, expected 3", ldsd_wait_total - predicted));
    rp_expect(A_LDSD_WAIT, 32'(ldsd_wait_total - predicted));

    // Four slices keep LDS bank 0 busy on every edge while a store to dword
    // 0x000 waits. The LDS hold must stop issue at every slice and the store
    // must complete within its bound.
    $display("CASE R2 staggered LDS-direct reads of bank 0 from four slices, store lane to dword 000 waiting");
    /*verilator unroll_disable*/
    for (int s = 0; s < 4; s++) wait_ready(s);
    /*verilator unroll_disable*/
    for (int s = 0; s < 4; s++)
      for (int k = 0; k < 24; k++)
        issue(s, make_op({20'd0, 12'h010 * (s + 1)}, 3'd0, K_LDS, 0, K_NONE, 0, K_NONE, 0, 8'(k)), edge_n + s);
    cycles(12);
    req = '0;
    req.store = 1'b1;
    req.lane_en = 8'h01;
    req.addr = {8{12'h000}};
    req.wdata = rnd256();
    mq.push_back(req);
    done_edge = last_vm_done_edge;
    hold_cycles = 0;
    // with no load in flight, only the LDS hold keeps issue_ready low past the spacing
    while (last_vm_done_edge == done_edge) begin
      bit held = 1'b0;
      /*verilator unroll_disable*/
      for (int s = 0; s < 4; s++)
        if (!ready_now[s] && edge_n - last_accept[s] >= SPACING - 1 && iq[s].size() > 0) held = 1'b1;
      if (held) hold_cycles++;
      @(sampled);
    end
    if (hold_cycles == 0) fail("R2: issue_ready was never held low while the store waited");
    if (last_store_latency + 1 > LANE_BOUND + 2)
      fail($sformatf("R2: vmem_done sampled %0d edges after the store became the oldest, bound %0d",
                     last_store_latency + 1, LANE_BOUND + 2));
    $display("R2: store completed after %0d cycles with %0d cycles of LDS hold", last_store_latency, hold_cycles);
    wait_idle();
    /*verilator unroll_disable*/
    for (int s = 0; s < 4; s++)
      issue(s, make_op({20'd0, 12'h000}, 3'd0, K_LDS, 0, K_NONE, 0, K_NONE, 0, 8'hAA));
    wait_idle();
    $display("store completion, longest: %0d cycles", store_latency_max);

    // The waiting store lane met LDS-direct reads of its bank, which sets the
    // conflict flag of the A1 stepping. A0 reads zero.
    rp_expect(A_STATUS, {31'd0, stepping_a1}, 32'h1);
    rp_write(A_STATUS, 32'h1);
    rp_expect(A_STATUS, '0, 32'h1);

    /*verilator unroll_disable*/
    for (int kind = 0; kind < 2; kind++) begin
      /*verilator unroll_disable*/
      for (int phase = 0; phase < 4; phase++) begin
        string lane = kind == 0 ? "store" : "load";
        $display("CASE S2 LDS-direct reads of bank 0 by all slices every four edges, %s lane accepted at phase %0d",
                 lane, phase);
        lds_hold_case(kind == 0, phase);
      end
    end
    rp_write(A_STATUS, 32'h1);

    longest = 0;
    fill_registers(2, 2, 20, 23);
    /*verilator unroll_disable*/
    for (int phase = 0; phase < 4; phase++) begin
      $display("CASE S2 issue_stall: slice %0d, four loads for bank %0d behind busy queues, phase %0d",
               phase, phase, phase);
      busy_queue_case(phase, phase, phase, 4, 0, load_latency[phase], longest);
    end
    $display("S2: longest wait in the load register %0d cycles", longest);
  endtask

  // -------------------------------------------------------------------------
  // LDS hold against LDS-direct reads at the bus rate (S2)
  // -------------------------------------------------------------------------

  // Every slice takes an LDS-direct operation on the same edges, one every
  // four, each reading its own rows of LDS bank 0, so that bank is read in
  // every cycle. A lane for bank 0 arrives at one phase of that cadence. The
  // hold must keep issue_ready low until the lane is served, or a hold that
  // falls in cycles already low for the spacing frees no bank cycle.
  task automatic lds_hold_case(bit store, int phase);
    int        start;
    int        done_edge;
    int        held = 0;
    int        s = phase;
    int        r = reg_index(1, 5'(28 + phase));
    string     kind_name = store ? "store" : "load";
    vmem_req_t req;
    wait_idle();
    while (!(ready_now == 4'hF && vready_now)) @(sampled);
    start = edge_n + 1;
    /*verilator unroll_disable*/
    for (int slice = 0; slice < 4; slice++) begin
      /*verilator unroll_disable*/
      for (int k = 0; k < 16; k++)
        issue(slice, make_op({20'd0, 12'(16 * (1 + slice + 4 * (k % 8)))}, 3'd0, K_LDS, 0, K_SCALAR, 0, K_NONE, 0,
                             8'h40 + 8'(k)));
    end
    req = load_req(s, r, phase, {8{12'h000}}, 8'h01);
    req.store = store;
    while (edge_n < start + 7 + phase) @(sampled);
    mq.push_back(req);
    done_edge = last_vm_done_edge;
    while (last_vm_done_edge == done_edge && edge_n < start + 200) begin
      bit waiting = 1'b0;
      /*verilator unroll_disable*/
      for (int slice = 0; slice < 4; slice++)
        if (!ready_now[slice] && edge_n - last_accept[slice] >= SPACING - 1 && iq[slice].size() > 0) waiting = 1'b1;
      if (waiting) held++;
      @(sampled);
    end
    if (last_vm_done_edge == done_edge) fail($sformatf("S2: %s lane to dword 000 never completed", kind_name));
    else if (held == 0) fail("S2: issue_ready was never held low while the lane waited");
    $display("S2: %s lane completed %0d edges after acceptance, %0d cycles of LDS hold",
             kind_name, last_vm_done_edge - (start + 8 + phase), held);
    wait_idle();
    if (!store) begin
      issue(s, read_op(r, 8'h4F));
      wait_idle();
    end
  endtask

  // -------------------------------------------------------------------------
  // LDS-direct arbitration between slices
  // -------------------------------------------------------------------------

  // Every subset of slices reads one LDS bank with accept edges 0 to 2 edges
  // apart, so every pair of slices meets alone and with others, older and
  // younger. Dwords are all different, all one, or shared by pairs. Reads
  // served out of order or in more than one access each wait longer: the
  // LDS-direct value then misses its slot by edge 7 and LDSD_WAIT differs
  // from the predictor. A second operation follows on some slices four edges
  // later, so a late value must still land in the older operation's slot.
  function automatic bit [11:0] arbitration_dword(int variant, int s, int bank, int round);
    int row;
    case (variant)
      0: row = s;
      1: row = 0;
      2: row = s / 2;
      default: row = s % 2;
    endcase
    return 12'(16 * (4 * (round % 16) + row) + bank);
  endfunction

  task automatic test_lds();
    int round = 0;
    int base;
    fill_lds(0, 4096);
    wait_idle();
    rp_clear_counters();
    base = ldsd_wait_total;
    $display("CASE LDS-direct arbitration: every slice subset, accept offsets 0 to 2, four dword sharings");
    /*verilator unroll_disable*/
    for (int pattern = 1; pattern < 256; pattern++) begin
      /*verilator unroll_disable*/
      for (int variant = 0; variant < 4; variant++) begin
        int bank = rnd_below(16);
        int start;
        /*verilator unroll_disable*/
        for (int s = 0; s < 4; s++) wait_ready(s);
        start = edge_n + 1;
        /*verilator unroll_disable*/
        for (int s = 0; s < 4; s++) begin
          int mode = (pattern >> (2 * s)) & 3;
          bit [11:0] a = arbitration_dword(variant, s, bank, round);
          bit [11:0] next = arbitration_dword(0, s, (bank + 5 + s) % 16, round + 1);
          if (mode == 0) continue;
          issue(s, make_op({20'd0, a}, 3'd0, K_LDS, 0, K_SCALAR, 0, K_NONE, 0, 8'(pattern)), start + mode - 1);
          if ((pattern + variant + s) % 2 == 1)
            issue(s, make_op({20'd0, next}, 3'd0, K_SCALAR, 0, K_NONE, 0, K_LDS, 0, 8'(variant)), start + mode + 3);
        end
        round++;
        cycles(4);
      end
      if (pattern % 32 == 31) begin
        wait_idle();
        rp_expect(A_LDSD_WAIT, 32'(ldsd_wait_total - base));
      end
    end
    wait_idle();
    rp_expect(A_LDSD_WAIT, 32'(ldsd_wait_total - base));
    $display("LDS-direct arbitration: %0d waiting cycles in %0d rounds", ldsd_wait_total - base, round);
  endtask

  // -------------------------------------------------------------------------
  // Write queues, bypass and the load register
  // -------------------------------------------------------------------------

  // A load return lands two edges after an operation that reads its quarter
  // in bank b with source 2. A whole register written back from edge 1 puts
  // its quarter 0 at the head of bank b at edge 2, so bank b serves sources
  // 0 to 2 at edges 3 to 5 while the next bank serves them at edges 2 to 4.
  // The load must stay in the load register until the read of edge 5 is
  // granted, so a second load waiting behind it is taken at edge 7 at the
  // earliest. The next operation, accepted at edge 4, reads the quarter from
  // the load register.
  task automatic load_hold_case(int s, int b, int latency);
    int x = reg_index(2, 5'(8 + 4 * b + s));
    int x_quarter = (b + 64 - x[4:0] - 2) % 4;
    int w = reg_index(3, 5'(20 + (b + 1) % 4));
    int z = reg_index(4, 5'(4 * b + s));
    int done_base;
    int first;
    int accept;
    int taken [2];
    $display("CASE load return into bank %0d of slice %0d while an older operation still reads that quarter", b, s);
    wait_idle();
    while (!(vready_now && ready_now[s])) @(sampled);
    done_base = vm_done_total;
    mq.push_back(load_req(s, x, x_quarter, spread_addr(2 * b), 8'hFF));
    mq.push_back(load_req(s, z, 0, spread_addr(2 * b + 1), 8'hFF));
    while (vq.size() == 0) @(sampled);
    first = vq[0].accept_edge;
    issue(s, make_op(rnd(), 3'd2, K_VGPR, 5'(1 + s), K_VGPR, 5'(5 + s), K_VGPR, x[4:0], 8'h50 + 8'(b)),
          first + latency - 3);
    while (last_accept[s] != edge_n) @(sampled);
    accept = edge_n;
    push_wb_register(s, w, edge_n + 1);
    issue(s, read_op(x, 8'h54 + 8'(b)), accept + 3);
    taken = '{-1, -1};
    while (vm_done_total < done_base + 2 && edge_n < accept + 40) begin
      @(sampled);
      if (last_done_slice_edge == edge_n) taken[vm_done_total - done_base - 1] = edge_n - accept;
    end
    if (taken[0] != 2)
      fail($sformatf("slice %0d bank %0d: load taken at edge %0d of the operation, planned 2", s, b, taken[0]));
    else if (taken[1] < 7)
      fail($sformatf("slice %0d bank %0d: second load taken at edge %0d, so the first left the load register before edge 6",
                     s, b, taken[1]));
    wait_idle();
    issue(s, read_op(x, 8'h58 + 8'(b)));
    issue(s, read_op(z, 8'h5C + 8'(b)));
    wait_idle();
  endtask

  // Whole registers are written back one after the other from edge O on,
  // register k putting its quarter quarters[k] into the loads' bank.
  // Three-VGPR operations are accepted every four edges from O + op_from,
  // and loads for the bank are taken at O + load_at[j], so the earlier loads
  // fill queue entries. The last load must stay exactly wait_edges edges in
  // the load register, which issue_ready shows: low after every edge from
  // t + 5 to t + wait_edges, high after t + wait_edges + 1.
  task automatic load_wait_case(int s, int bank, int op_from, int ops, int load_at [$], int quarters [$],
                                int wait_edges, int latency);
    int origin;
    int t;
    int taken [$];
    int accepts [$];
    int written [$];
    bit ready_after [int];
    wait_idle();
    while (!(ready_now[s] && vready_now)) @(sampled);
    origin = edge_n + latency + 2;
    /*verilator unroll_disable*/
    for (int n = 0; n < 80 && (taken.size() < load_at.size() || iq[s].size() > 0 || wq[s].size() > 0); n++) begin
      @(sampled);
      if (last_accept[s] == edge_n) accepts.push_back(edge_n);
      if (last_done_slice_edge == edge_n) taken.push_back(edge_n);
      ready_after[edge_n] = ready_now[s];
      if (edge_n == origin - 1) begin
        foreach (quarters[k]) begin
          bit [2:0] w = 3'(3 + k / 8);
          int       r = reg_index(w, 5'((bank - quarters[k] - int'(w) + 12) % 4 + 4 * (k % 8)));
          push_wb_register(s, r, origin + 4 * k);
          written.push_back(r);
        end
        /*verilator unroll_disable*/
        for (int i = 0; i < ops; i++)
          issue(s, make_op(rnd(), 3'(i % 2), K_VGPR, 5'(i % 8), K_VGPR, 5'(8 + (i + 1) % 8), K_VGPR,
                           5'(16 + (i + 2) % 8), 8'hA0 + 8'(i)), origin + op_from + 4 * i - 1);
      end
      foreach (load_at[j])
        if (edge_n == origin + load_at[j] - latency - 1)
          mq.push_back(load_req(s, reg_index(2, 5'(24 + j)), (bank + 64 - 26 - j) % 4, spread_addr(48 + 2 * j), 8'hFF));
    end
    while (edge_n < origin + load_at[load_at.size() - 1] + wait_edges + 1) begin
      @(sampled);
      ready_after[edge_n] = ready_now[s];
    end

    if (accepts.size() != ops || accepts[0] != origin + op_from || accepts[ops - 1] != origin + op_from + 4 * (ops - 1))
      fail($sformatf("slice %0d: load-wait case operations accepted at %p, planned from edge %0d", s, accepts,
                     origin + op_from));
    foreach (load_at[j])
      if (j >= taken.size() || taken[j] != origin + load_at[j])
        fail($sformatf("slice %0d: load-wait case loads taken at %p, planned at %p from edge %0d", s, taken, load_at,
                       origin));
    t = origin + load_at[load_at.size() - 1];
    /*verilator unroll_disable*/
    for (int n = t + LOAD_STALL_EDGE + 1; n <= t + wait_edges + 1; n++)
      if (ready_after[n] != (n == t + wait_edges + 1))
        fail($sformatf("slice %0d: load taken at edge %0d, issue_ready %0d after edge %0d, planned drain at edge %0d",
                       s, t, ready_after[n], n, t + wait_edges));
    wait_idle();

    // every quarter written back and every load is in place
    foreach (written[k]) issue(s, read_op(written[k], 8'hA8));
    foreach (load_at[j]) issue(s, read_op(reg_index(2, 5'(24 + j)), 8'hA9));
    wait_idle();
  endtask

  task automatic test_queue();
    int latency [4];
    int done_edge;
    int longest;
    fill_registers(0, 7, 0, 31);
    fill_lds(0, 1024);
    wait_idle();

    $display("CASE write queues: three-VGPR operations at the bus rate, a write-back in every cycle, repeated and one-bit neighbour registers");
    /*verilator unroll_disable*/
    for (int s = 0; s < 4; s++) begin
      queue_ops_left[s] = 1500;
      queue_last_op[s] = '0;
    end
    gen_queue = 1'b1;
    while (queue_ops_left[0] + queue_ops_left[1] + queue_ops_left[2] + queue_ops_left[3] > 0) cycles(1);
    gen_queue = 1'b0;
    wait_idle();

    // load latency of an idle block
    /*verilator unroll_disable*/
    for (int s = 0; s < 4; s++) begin
      mq.push_back(load_req(s, reg_index(4, 5'(31 - s)), 1, spread_addr(9), 8'hFF));
      while (vq.size() == 0) @(sampled);
      done_edge = last_done_slice_edge;
      latency[s] = -int'(vq[0].accept_edge);
      while (last_done_slice_edge == done_edge) @(sampled);
      latency[s] += last_done_slice_edge;
      wait_idle();
    end

    /*verilator unroll_disable*/
    for (int s = 0; s < 4; s++)
      for (int b = 0; b < 4; b++) load_hold_case(s, b, latency[s]);

    // Five loads, because the first only moves bank 0's write from edge 1 of
    // each operation to edge 2. With a looser drain rule each further load
    // then keeps one more entry filled, and at write-back phases 2 and 3 the
    // fourth load takes the last entry ahead of a write-back.
    longest = 0;
    /*verilator unroll_disable*/
    for (int phase = 0; phase < 4; phase++) begin
      /*verilator unroll_disable*/
      for (int lead = 0; lead < 5; lead++) begin
        $display("CASE S1 slice %0d: five loads into bank 0 taken from edge %0d of an operation two edges apart, write-backs at edges %0d, %0d and %0d",
                 lead % 4, 3 + lead, 1 + phase, 5 + phase, 9 + phase);
        busy_queue_case(lead % 4, 0, lead, 5, phase, latency[lead % 4], longest);
      end
    end

    // Registers that start at edge 0 or 3 of an operation and alternate
    // quarter 3 and quarter 0 into bank 0 put two quarters into its queue
    // between two of its write cycles. After one load has taken an entry the
    // queue then holds all three, which is the depth that section 4.5 of the
    // specification derives.
    /*verilator unroll_disable*/
    for (int first = 3; first <= 4; first++) begin
      /*verilator unroll_disable*/
      for (int lead = 0; lead < 5; lead++) begin
        $display("CASE S1 slice %0d: five loads into bank 0 taken from edge %0d of an operation two edges apart, quarter 3 and the next quarter 0 into bank 0 at edges %0d and %0d",
                 lead % 4, 3 + lead, (first + 3) % 4, (first + 3) % 4 + 1);
        busy_queue_case(lead % 4, 0, lead, 5, 0, latency[lead % 4], longest, first, 1'b1);
      end
    end
    $display("S1: longest wait in the load register %0d cycles", longest);

    // The load waits for its queue to empty once the replays of the last
    // operation accepted before the stall end. Random seed 83 kept bank 2 of
    // slice 2 at one or two entries until a write-back in the input register
    // blocked the drain at edge t + 13.
    $display("CASE load register, 14 edges: slice 2, bank 2 written back at edges t - 2, t - 1, t + 6, t + 8 and t + 12");
    load_wait_case(2, 2, 2, 3, '{2, 5}, '{3, 0, 3, 1, 1, 1}, 14, latency[2]);

    // Queue entries written at t + 11 and t + 12, then quarter 3 of one
    // register and quarter 0 of the next, each written straight from the input
    // register at t + 13 and t + 14, give the longest wait.
    /*verilator unroll_disable*/
    for (int s = 0; s < 4; s++) begin
      $display("CASE load register, 15 edges: slice %0d, bank %0d, quarter 3 and the next quarter 0 into the bank at edges t + 12 and t + 13",
               s, s);
      load_wait_case(s, s, 0, 4, '{0, 2, 7}, '{3, 3, 3, 3, 3, 0}, 15, latency[s]);
    end
  endtask

  // -------------------------------------------------------------------------
  // Load register against queues that never empty (S1, S2)
  // -------------------------------------------------------------------------

  // Three-VGPR operations at the bus rate leave each bank one cycle in four,
  // and a whole register written back in every cycle sends each bank one
  // quarter in four cycles, so no queue empties while the two go on. The
  // loads' bank takes its quarter wb_phase + 1 edges after each accept, or
  // with wb_burst quarter 3 and quarter 0 of alternate registers, the first
  // register starting wb_first edges after the first accept. Loads
  // for that bank are taken two edges apart from edge 3 + offset of the fourth
  // operation. A load waiting four cycles stalls issue
  // until it drains, and the drain comes within LOAD_WAIT_BOUND edges of the
  // edge that took it. The load behind it is then taken on the next edge, because
  // ld_ready follows the empty load register, so that edge dates the drain.
  task automatic busy_queue_case(int s, int bank, int offset, int loads, int wb_phase, int latency, inout int longest,
                                 input int wb_first = 1, input bit wb_burst = 1'b0);
    int ops = 16;
    int start;
    int resumed;
    int target [$];
    int taken [$];
    int accepts [$];
    int written [$];
    wait_idle();
    while (!(ready_now[s] && vready_now)) @(sampled);
    start = edge_n + 1;
    /*verilator unroll_disable*/
    for (int i = 0; i < ops; i++)
      issue(s, make_op(rnd(), 3'(i % 2), K_VGPR, 5'(i % 8), K_VGPR, 5'(8 + (i + 1) % 8), K_VGPR,
                       5'(16 + (i + 2) % 8), 8'h90 + 8'(i)));
    /*verilator unroll_disable*/
    for (int j = 0; j < loads; j++) target.push_back(start + 12 + 3 + offset + 2 * j);
    @(sampled);
    if (last_accept[s] != start) fail($sformatf("slice %0d: busy-queue case not accepted at edge %0d", s, start));
    accepts.push_back(edge_n);
    cycles(wb_first - 1);
    /*verilator unroll_disable*/
    for (int k = 0; k < ops; k++) begin
      bit [2:0] w = 3'(3 + k / 8);
      int       quarter = wb_burst ? 3 * (1 - k % 2) : wb_phase;
      int       r = reg_index(w, 5'((bank - quarter - int'(w) + 12) % 4 + 4 * (k % 8)));
      push_wb_register(s, r, edge_n + 1 + 4 * k);
      written.push_back(r);
    end

    /*verilator unroll_disable*/
    for (int t = 0; t < 300 && (taken.size() < loads || iq[s].size() > 0); t++) begin
      /*verilator unroll_disable*/
      for (int j = 0; j < loads; j++)
        if (edge_n == target[j] - latency - 1)
          mq.push_back(load_req(s, reg_index(2, 5'(20 + j)), (bank + 64 - 22 - j) % 4, spread_addr(40 + 2 * j + offset),
                                8'hFF));
      @(sampled);
      if (last_accept[s] == edge_n) accepts.push_back(edge_n);
      if (last_done_slice_edge == edge_n) taken.push_back(edge_n);
    end

    if (debug_on)
      $display("DEBUG busy queue: start %0d, loads planned %p, taken %p, accepts %p", start, target, taken, accepts);
    if (taken.size() < loads)
      fail($sformatf("slice %0d bank %0d offset %0d: %0d of %0d loads taken", s, bank, offset, taken.size(), loads));
    /*verilator unroll_disable*/
    foreach (taken[j]) begin
      if (j + 1 < taken.size() && taken[j + 1] > target[j + 1]) begin
        int drained = taken[j + 1] - 1;
        if (drained - taken[j] > longest) longest = drained - taken[j];
        if (drained - taken[j] > LOAD_WAIT_BOUND)
          fail($sformatf("slice %0d bank %0d: load taken at edge %0d left the load register at edge %0d, bound %0d edges",
                         s, bank, taken[j], drained, LOAD_WAIT_BOUND));
        foreach (accepts[i])
          if (accepts[i] >= taken[j] + 7 && accepts[i] <= drained - 1)
            fail($sformatf("slice %0d: operation accepted at edge %0d while the load taken at edge %0d waited until edge %0d",
                           s, accepts[i], taken[j], drained));
      end
    end

    // No load follows the last one, so its drain is dated by issue, which
    // resumes two edges after the drain at the latest.
    if (taken.size() == loads) begin
      int last = taken[loads - 1];
      resumed = -1;
      foreach (accepts[i])
        if (resumed < 0 && accepts[i] > last + 6) resumed = accepts[i];
      if (resumed < 0 && accepts.size() < ops)
        fail($sformatf("slice %0d: issue never resumed after the load taken at edge %0d", s, last));
      else if (resumed > last + LOAD_WAIT_BOUND + 2)
        fail($sformatf("slice %0d: load taken at edge %0d, next operation only at edge %0d", s, last, resumed));
    end
    wait_idle();

    // every quarter written back and every load is in place
    foreach (written[k]) issue(s, read_op(written[k], 8'h98));
    /*verilator unroll_disable*/
    for (int j = 0; j < loads; j++) issue(s, read_op(reg_index(2, 5'(20 + j)), 8'h99));
    wait_idle();
  endtask

  // -------------------------------------------------------------------------
  // Register port (R6 and the register map)
  // -------------------------------------------------------------------------

  task automatic test_regport();
    bit [31:0] value;
    bit [31:0] previous;
    bit        acked;
    rp_expect(A_ID, ID_VALUE);
    rp_expect_scratch();
    /*verilator unroll_disable*/
    for (int i = 0; i < 32; i += 5) begin
      rp_write(A_SCRATCH, 32'h1 << i);
      rp_expect_scratch();
    end
    rp_write(A_SCRATCH, 32'hFFFF_FFFF);
    rp_expect_scratch();
    rp_write(A_SCRATCH, 32'h0);
    rp_expect_scratch();

    // operands keep flowing while the port is used
    fill_registers(0, 7, 0, 31);
    fill_lds(0, 4096);
    wait_idle();
    for (int s = 0; s < 4; s++) rnd_ops_left[s] = 40;
    rnd_vmem_left = 40;
    rnd_wb_on = 1'b1;
    gen_random = 1'b1;

    // data changing late in the 5 ns budget
    $display("CASE R6 SCRATCH written with inputs late in the 5 ns budget and read back");
    /*verilator unroll_disable*/
    for (int i = 0; i < 6; i++) begin
      value = rnd();
      rp_access(1'b1, A_SCRATCH, value, 1 + i % 2, previous, acked);
      if (!acked) fail("R6: late write of SCRATCH not acknowledged");
      else if (previous !== scratch_value)
        fail($sformatf("R6: late write of SCRATCH returns %h, the value before it was %h", previous, scratch_value));
      scratch_value = value;
      rp_expect_scratch();
    end

    // reads only, unmapped addresses, write-one-to-clear status
    rp_write(A_ID, 32'h0);
    rp_expect(A_ID, ID_VALUE);
    rp_expect(A_STATUS, '0, {31'd0, !stepping_a1});
    rp_write(A_STATUS, 32'hFFFF_FFFF);
    rp_expect(A_STATUS, '0, 32'h1);
    /*verilator unroll_disable*/
    for (int i = 0; i < 13; i++) begin
      bit [7:0] addr = 8'h24 + 8'(i * 16);
      rp_write(addr, rnd());
      rp_expect(addr, '0);
    end
    rp_expect(8'h01, '0);
    rp_expect(8'h06, '0);
    rp_expect_scratch();
    while (rnd_ops_left[0] + rnd_ops_left[1] + rnd_ops_left[2] + rnd_ops_left[3] + rnd_vmem_left > 0)
      cycles(1);
    gen_random = 1'b0;
    rnd_wb_on = 1'b0;
    wait_idle();

    // counters count, and a write returns the count and clears it
    rp_clear_counters();
    fill_lds(0, 256);
    wait_idle();
    rp_expect(A_VMEM_COUNT, 32'd32);
    rp_access(1'b1, A_VMEM_COUNT, 32'd5, 0, value, acked);
    if (value !== 32'd32) fail($sformatf("write of VMEM_COUNT returns %0d, the count was 32", value));
    rp_expect(A_VMEM_COUNT, '0);
    rp_expect(A_LDSD_WAIT, '0);

    $display("CASE S4 core reset alone across one register access, from its sampling edge to past its acknowledge, 4 to 28 clk edges long");
    reset_access_sweep();
    $display("CASE S4 core reset alone across register-port reads and writes, every 4 ns of two reg_clk periods and more");
    regport_core_reset_sweep();
  endtask

  // -------------------------------------------------------------------------
  // Register port across a core reset (S4)
  // -------------------------------------------------------------------------

  // One access of a short script, with the times at which its request rose
  // and its acknowledge was seen.
  typedef struct {
    bit        we;
    bit [7:0]  addr;
    bit [31:0] wdata;
    bit [31:0] rdata;
    bit        acked;
    realtime   raised;
    realtime   acknowledged;
  } rp_step_t;

  function automatic bit holds_value(bit [31:0] values [$], bit [31:0] value);
    foreach (values[i])
      if (values[i] == value) return 1'b1;
    return 1'b0;
  endfunction

  // A read of SCRATCH may return any value that the register can hold at that
  // point, and the set narrows to the value seen. An access that straddles the
  // reset is done on one side of it only. Done before, it returns the value
  // before the reset and a write is then cleared by it. Done after, it sees
  // the cleared register. SCRATCH and ID never hold one value, so an access
  // completed with the data of its neighbour is caught.
  task automatic regport_reset_round(bit writes, real offset_ns, real length_ns, inout int straddled);
    rp_step_t  steps [$];
    bit [31:0] held_value = 32'h3C00_0000 + 32'($rtoi(offset_ns * 16.0)) + 32'($rtoi(length_ns * 256.0));
    bit [31:0] first_value = 32'hA500_0000 ^ held_value;
    bit [31:0] second_value = 32'h5A00_00FF ^ held_value;
    bit [31:0] possible [$];
    realtime   asserted;
    realtime   released;
    bit        cleared;
    string     where;

    rp_write(A_SCRATCH, held_value);
    if (debug_on) $display("DEBUG S4 round: %s, reset %.1f ns after the first request for %.1f ns, from %.1f ns",
                           writes ? "writes" : "reads", offset_ns, length_ns, $realtime);
    if (writes) begin
      steps.push_back('{1'b1, A_SCRATCH, first_value, 0, 0, 0, 0});
      steps.push_back('{1'b0, A_ID, 0, 0, 0, 0, 0});
      steps.push_back('{1'b0, A_SCRATCH, 0, 0, 0, 0, 0});
      steps.push_back('{1'b1, A_SCRATCH, second_value, 0, 0, 0, 0});
      steps.push_back('{1'b0, A_SCRATCH, 0, 0, 0, 0, 0});
      steps.push_back('{1'b0, A_ID, 0, 0, 0, 0, 0});
    end else begin
      steps.push_back('{1'b0, A_SCRATCH, 0, 0, 0, 0, 0});
      steps.push_back('{1'b0, A_ID, 0, 0, 0, 0, 0});
      steps.push_back('{1'b0, A_SCRATCH, 0, 0, 0, 0, 0});
      steps.push_back('{1'b0, A_ID, 0, 0, 0, 0, 0});
      steps.push_back('{1'b0, A_SCRATCH, 0, 0, 0, 0, 0});
    end

    fork
      begin
        foreach (steps[i]) begin
          bit [31:0] value;
          bit        acked;
          rp_access(steps[i].we, steps[i].addr, steps[i].wdata, 0, value, acked);
          steps[i].rdata = value;
          steps[i].acked = acked;
          steps[i].raised = rp_raise_time;
          steps[i].acknowledged = rp_ack_time;
        end
      end
      begin
        @(posedge reg_clk);
        #(1.0 + offset_ns);
        rst_n = 1'b0;
        asserted = $realtime;
        #(length_ns);
        rst_n = 1'b1;
        released = $realtime;
      end
    join

    // Replay the script against the register. An access whose acknowledge
    // rose before the reset or while it was asserted was done before it, and
    // one requested after rst_n fell is done after the release. Only an
    // access between the two may fall on either side, and the value that it
    // returns tells which.
    possible = '{held_value};
    cleared = 1'b0;
    foreach (steps[i]) begin
      realtime rose = steps[i].acknowledged - 5.0;
      bit      earlier = rose < asserted;
      bit      after = steps[i].raised >= asserted;
      bit      in_reset = !earlier && !after && rose < released;
      bit      across = !earlier && !after && !in_reset;
      bit      seen;
      where = $sformatf("S4 %s, reset %.1f ns after the first request for %.1f ns: access %0d (%s %02h, raised at %.1f ns, acknowledged at %.1f ns, reset %.1f to %.1f ns)",
                        writes ? "writes" : "reads", offset_ns, length_ns, i, steps[i].we ? "write" : "read",
                        steps[i].addr, steps[i].raised, steps[i].acknowledged, asserted, released);
      if (after && !cleared) begin
        possible = '{32'd0};
        cleared = 1'b1;
      end
      if (in_reset || across) straddled++;
      if (!steps[i].acked) begin
        fail($sformatf("%s: not acknowledged", where));
        continue;
      end
      if (steps[i].addr == A_ID) begin
        if (steps[i].rdata !== ID_VALUE) fail($sformatf("%s: reads %h, not the ID", where, steps[i].rdata));
        if (in_reset || across) begin
          cleared = 1'b1;
          possible = '{32'd0};
        end
        continue;
      end
      if (across) begin
        seen = holds_value(possible, steps[i].rdata) || steps[i].rdata == 32'd0;
        if (!seen)
          fail($sformatf("%s: returns %h, SCRATCH could hold only %p before the reset and 0 after it", where,
                         steps[i].rdata, possible));
        cleared = 1'b1;
        if (steps[i].we && steps[i].rdata == 32'd0 && holds_value(possible, 32'd0))
          possible = '{32'd0, steps[i].wdata};
        else if (steps[i].we && steps[i].rdata == 32'd0)
          possible = '{steps[i].wdata};
        else
          possible = '{32'd0};
        continue;
      end
      seen = holds_value(possible, steps[i].rdata);
      if (!seen)
        fail($sformatf("%s: returns %h, SCRATCH could hold only %p%s", where, steps[i].rdata, possible,
                       in_reset ? ", since its acknowledge rose in reset" : ""));
      if (in_reset) begin
        cleared = 1'b1;
        possible = '{32'd0};
      end else if (steps[i].we) begin
        possible = '{steps[i].wdata};
      end else if (seen) begin
        possible = '{steps[i].rdata};
      end
    end
    if (!(released < steps[steps.size() - 1].raised))
      fail("S4: the core reset did not end before the last access");
    if (rp_ack_rises != rp_raised)
      fail($sformatf("S4: %0d acknowledges for %0d requests", rp_ack_rises, rp_raised));
    scratch_value = steps[steps.size() - 1].rdata;
    if (writes) scratch_value = steps[steps.size() - 2].rdata;
    scratch_either = 1'b0;
    cycles(8);
  endtask

  // The core reset is asserted from the request edge of the first access
  // to well past its acknowledge, for the shortest reset and up to 20 ns.
  task automatic regport_core_reset_sweep();
    real lengths [5] = '{2.0 * period_ns, 4.0 * period_ns, 9.0, 14.0, 20.0};
    int  straddled = 0;
    int  rounds = 0;
    rp_raised = rp_ack_rises;
    /*verilator unroll_disable*/
    for (int kind = 0; kind < 2; kind++) begin
      /*verilator unroll_disable*/
      for (int l = 0; l < 5; l++) begin
        /*verilator unroll_disable*/
        for (int step = 0; step < 16; step++) begin
          regport_reset_round(kind == 1, 4.0 * step, lengths[l], straddled);
          rounds++;
        end
      end
    end
    $display("S4: %0d rounds, %0d accesses straddled the core reset", rounds, straddled);
  endtask

  // One access with rst_n falling start_edges clk edges and a fraction of a
  // period after the reg_clk edge that samples its request, and low for
  // length_edges clk edges. Kind 0 writes SCRATCH, 1 reads it, 2 reads
  // VMEM_COUNT. The access must be done on one side of the reset only. Done
  // before, it returns the value before the reset and a write is cleared by
  // the reset. Done after, it returns 0 and a write is kept. Its acknowledge
  // rising in reset shows that it was done before.
  task automatic reset_access_round(int kind, int start_edges, real fraction, int length_edges, inout int sides [3]);
    bit        we = kind == 0;
    bit [7:0]  addr = kind == 2 ? A_VMEM_COUNT : A_SCRATCH;
    bit [31:0] before_value;
    bit [31:0] wdata = 32'hB700_0000 + 32'(kind << 16) + 32'(start_edges << 8) + 32'(length_edges);
    bit [31:0] rdata;
    bit [31:0] now_value;
    bit        acked;
    realtime   asserted;
    realtime   released;
    realtime   rose;
    int        side;
    string     where;

    if (kind == 2) begin
      fill_lds(0, 8 * (1 + start_edges % 3));
      wait_idle();
      before_value = 32'(1 + start_edges % 3);
    end else begin
      before_value = 32'hA600_0000 + 32'(kind << 16) + 32'(start_edges << 8) + 32'(length_edges);
      rp_write(A_SCRATCH, before_value);
    end

    if (debug_on) $display("DEBUG S4 access round: kind %0d, start %0d edges + %.2f, %0d edges long, from %.1f ns",
                           kind, start_edges, fraction, length_edges, $realtime);
    fork
      rp_access(we, addr, wdata, 0, rdata, acked);
      begin
        @(posedge reg_clk);
        @(posedge reg_clk);
        repeat (start_edges) @(posedge clk);
        #(fraction * period_ns);
        rst_n = 1'b0;
        asserted = $realtime;
        repeat (length_edges) @(posedge clk);
        #(fraction * period_ns);
        rst_n = 1'b1;
        released = $realtime;
      end
    join
    rose = rp_ack_time - 5.0;
    where = $sformatf("S4 access, %s %02h with rst_n low from %0d edges + %.2f after its sampling edge for %0d edges (%.2f to %.2f ns), acknowledge rose at %.2f ns",
                      we ? "write" : "read", addr, start_edges, fraction, length_edges, asserted, released, rose);
    if (!acked) begin
      fail($sformatf("%s: not acknowledged", where));
      return;
    end

    side = rdata == before_value ? 0 : rdata == 32'd0 ? 1 : 2;
    if (side == 2)
      fail($sformatf("%s: returns %h, expected %h from before the reset or 0 from after it", where, rdata, before_value));
    else if (side == 1 && rose < released)
      fail($sformatf("%s: returns 0 with its acknowledge risen by the release, so the access was done before the reset and should return %h",
                     where, before_value));
    sides[side]++;

    // what the register holds now
    if (kind == 0) begin
      scratch_value = side == 1 ? wdata : 32'd0;
      scratch_either = 1'b0;
      rp_read(A_SCRATCH, now_value);
      if (now_value !== scratch_value)
        fail($sformatf("%s: returns %h, and SCRATCH then reads %h, expected %h%s", where, rdata, now_value,
                       scratch_value, side == 0 && now_value == wdata ? ", so the write was done again after the reset" : ""));
      scratch_value = now_value;
    end else if (kind == 1) begin
      scratch_value = '0;
    end
  endtask

  // Every start from the sampling edge to past the acknowledge, in clk edges
  // with a fraction of a period, against resets of 4 to 28 clk edges. Writes
  // take every second length, reads fewer.
  task automatic reset_access_sweep();
    real fractions [3] = '{0.15, 0.45, 0.75};
    int  sides [3] = '{0, 0, 0};
    int  rounds = 0;
    rp_write(A_VMEM_COUNT, 32'd0);
    rp_raised = rp_ack_rises;
    /*verilator unroll_disable*/
    for (int kind = 0; kind < 3; kind++) begin
      /*verilator unroll_disable*/
      for (int length = 4; length <= 28; length += kind == 0 ? 2 : kind == 1 ? 8 : 12) begin
        /*verilator unroll_disable*/
        for (int start = 0; start <= 36; start += kind == 2 ? 2 : 1) begin
          reset_access_round(kind, start, fractions[(start + length) % 3], length, sides);
          rounds++;
        end
      end
    end
    rp_expect(A_VMEM_COUNT, '0);
    if (rp_ack_rises != rp_raised)
      fail($sformatf("S4 access: %0d acknowledges for %0d requests", rp_ack_rises, rp_raised));
    $display("S4 access: %0d rounds, %0d accesses done before the reset, %0d after it", rounds, sides[0], sides[1]);
  endtask

  // -------------------------------------------------------------------------
  // Replay counter carry
  // -------------------------------------------------------------------------

  // Every three-VGPR operation with no write queued replays in two cycles,
  // so 32,800 operations on slice 0 take REPLAY0 past 2^16 and through the
  // carry into its upper half. The run is not one of the listed runs,
  // because it takes about 131,000 cycles and needs +watchdog=200000.
  localparam int CARRY_OPERATIONS = 32800;

  task automatic test_replay_carry();
    fill_registers(0, 3, 0, 31);
    wait_idle();
    $display("CASE replay count past 2^16 on slice 0, %0d three-VGPR operations", CARRY_OPERATIONS);
    rp_clear_counters();
    /*verilator unroll_disable*/
    for (int i = 0; i < CARRY_OPERATIONS; i++)
      issue(0, make_op(rnd(), 3'(i % 4), K_VGPR, 5'(rnd_below(32)), K_VGPR, 5'(rnd_below(32)),
                       K_VGPR, 5'(rnd_below(32)), 8'(i)));
    wait_idle(SPACING * CARRY_OPERATIONS + 1000);
    rp_expect(A_REPLAY0, 32'(2 * CARRY_OPERATIONS));
  endtask

  // =========================================================================
  // Main sequence
  // =========================================================================

  int watchdog_cycles = 20000;

  initial begin
    int s;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("seeds=%d", wl_seeds));
    trace_on = $test$plusargs("trace");
    debug_on = $test$plusargs("debug");
    stepping_a1 = $test$plusargs("a1");
    rng = rng ^ (64'(seed) * 64'h2545_F491_4F6C_DD1D);
    void'(rnd());
    /*verilator unroll_disable*/
    for (s = 0; s < 4; s++) begin
      wl_issued[s] = 0;
      wl_first[s] = 0;
      wl_last[s] = 0;
      wb_period[s] = 0;
      rnd_ops_left[s] = 0;
    end

    // both resets from time zero, released apart
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #40.3;
    reg_rst_n = 1'b1;
    @(sampled);
    #(period_ns / 5.0);
    rst_n = 1'b1;
    /*verilator unroll_disable*/
    for (s = 0; s < 4; s++) wait_ready(s, 16);
    if (trace_on) $display("TRACE %0d START", edge_n);

    case (test_name)
      "workload":   test_workload(1'b0);
      "workload_loaded": test_workload(1'b1);
      "random":     test_random();
      "core_reset": test_core_reset();
      "reg_reset":  test_reg_reset();
      "bank":       test_bank();
      "vmem":       test_vmem();
      "regport":    test_regport();
      "lds":        test_lds();
      "queue":      test_queue();
      "replay_carry": test_replay_carry();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
    wait_idle();

    $display("test %s: %0d operations, %0d quarters, %0d write-backs (%0d ignored), %0d requests, %0d register accesses",
             test_name, ops_checked[0] + ops_checked[1] + ops_checked[2] + ops_checked[3], quarters_checked,
             wb_accepted_total, wb_ignored_total, vm_done_total, rp_accesses);
    if (vm_done_total != vm_accept_total && test_name != "core_reset")
      fail($sformatf("%0d requests accepted, %0d completed", vm_accept_total, vm_done_total));
    if (quarters_checked == 0) fail("no operand was checked");
    $display("load register: %0d loads judged, longest wait %0d edges (bound %0d), %0d not judged beside the LDS hold",
             loads_judged, load_wait_longest, LOAD_WAIT_BOUND, loads_unjudged);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    string name = "";
    void'($value$plusargs("test=%s", name));
    if (name == "lds") watchdog_cycles = 60000;
    if (name == "regport") watchdog_cycles = 400000;
    if (name == "workload" || name == "workload_loaded") begin
      void'($value$plusargs("seeds=%d", wl_seeds));
      watchdog_cycles = 10000 + 4500 * wl_seeds;
    end
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    repeat (watchdog_cycles) @(posedge clk);
    $display("BENCH FAIL: watchdog after %0d cycles in test %s", watchdog_cycles, test_name);
    $error("watchdog");
    $finish;
  end

endmodule
