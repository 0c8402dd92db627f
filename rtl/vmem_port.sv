// ===========================================================================
// vmem_port.sv: vector-memory requests, lane progress and load return
// ===========================================================================

module vmem_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // vector-memory request port
  input  logic         vmem_valid,
  input  logic         vmem_store,
  input  logic [7:0]   vmem_lane_en,
  input  logic [95:0]  vmem_addr,
  input  logic [255:0] vmem_wdata,
  input  logic [1:0]   vmem_slice,
  input  logic [2:0]   vmem_wave,
  input  logic [4:0]   vmem_vgpr,
  input  logic [1:0]   vmem_quarter,
  output logic         vmem_ready,
  output logic         vmem_done,

  // oldest request toward the crossbar
  output logic         head_access,
  output logic         head_store,
  output logic [7:0]   head_open_lanes,
  output logic [95:0]  head_addr,
  output logic [255:0] head_wdata,
  output logic [27:0]  head_same_bank,
  output logic [27:0]  head_same_dword,
  input  logic [7:0]   lane_ready,
  input  logic [7:0]   lane_return_valid,
  input  logic [255:0] lane_return_data,

  // load return toward the slices
  output logic [3:0]   ld_valid,
  output logic [2:0]   ld_wave,
  output logic [4:0]   ld_vgpr,
  output logic [1:0]   ld_quarter,
  output logic [255:0] ld_data,
  input  logic [3:0]   ld_ready,

  output logic         lds_hold,
  output logic         accept_event
);

  localparam int LANES = 8;
  localparam int HOLD_WAIT = 8;

  // =========================================================================
  // Request buffer
  // =========================================================================

  logic         vmem_ready_q;
  logic         accept;
  logic         write_pointer_q;
  logic         head_pointer_q;
  logic [1:0]   count_q;
  logic [1:0]   count_next;
  logic         head_valid;
  logic         finish;

  logic         entry_store_q      [2];
  logic [7:0]   entry_enable_q     [2];
  logic [95:0]  entry_addr_q       [2];
  logic [255:0] entry_wdata_q      [2];
  logic [1:0]   entry_slice_q      [2];
  logic [2:0]   entry_wave_q       [2];
  logic [4:0]   entry_vgpr_q       [2];
  logic [1:0]   entry_quarter_q    [2];
  logic [27:0]  entry_same_bank_q  [2];
  logic [27:0]  entry_same_dword_q [2];

  logic [27:0]  request_same_bank;
  logic [27:0]  request_same_dword;

  // Ready is gated by the synchronized reset, which asserts without a clock,
  // so that no request is taken once rst_n has fallen.
  assign vmem_ready = vmem_ready_q & rst_n;
  assign accept     = vmem_valid & vmem_ready;

  // lane relations of the incoming request, pairs packed row by row
  always_comb begin
    int pair;
    pair = 0;
    for (int low = 0; low < LANES; low++) begin
      for (int high = low + 1; high < LANES; high++) begin
        request_same_bank[pair]  = vmem_addr[12*low +: 4] == vmem_addr[12*high +: 4];
        request_same_dword[pair] = vmem_addr[12*low +: 12] == vmem_addr[12*high +: 12];
        pair = pair + 1;
      end
    end
  end

  for (genvar k = 0; k < 2; k++) begin : entry
    logic         load;
    logic         entry_clk;
    logic         store_q;
    logic [7:0]   enable_q;
    logic [95:0]  addr_q;
    logic [255:0] wdata_q;
    logic [1:0]   slice_q;
    logic [2:0]   wave_q;
    logic [4:0]   vgpr_q;
    logic [1:0]   quarter_q;
    logic [27:0]  same_bank_q;
    logic [27:0]  same_dword_q;

    assign load = accept & (write_pointer_q == 1'(k));

    clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (load),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      store_q      <= vmem_store;
      enable_q     <= vmem_lane_en;
      addr_q       <= vmem_addr;
      wdata_q      <= vmem_wdata;
      slice_q      <= vmem_slice;
      wave_q       <= vmem_wave;
      vgpr_q       <= vmem_vgpr;
      quarter_q    <= vmem_quarter;
      same_bank_q  <= request_same_bank;
      same_dword_q <= request_same_dword;
    end

    assign entry_store_q[k]      = store_q;
    assign entry_enable_q[k]     = enable_q;
    assign entry_addr_q[k]       = addr_q;
    assign entry_wdata_q[k]      = wdata_q;
    assign entry_slice_q[k]      = slice_q;
    assign entry_wave_q[k]       = wave_q;
    assign entry_vgpr_q[k]       = vgpr_q;
    assign entry_quarter_q[k]    = quarter_q;
    assign entry_same_bank_q[k]  = same_bank_q;
    assign entry_same_dword_q[k] = same_dword_q;
  end

  assign head_valid = count_q != 2'd0;
  assign count_next = count_q + {1'b0, accept} - {1'b0, finish};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer_q <= 1'b0;
      head_pointer_q  <= 1'b0;
      count_q         <= 2'd0;
      vmem_ready_q    <= 1'b0;
      accept_event    <= 1'b0;
    end else begin
      write_pointer_q <= write_pointer_q ^ accept;
      head_pointer_q  <= head_pointer_q ^ finish;
      count_q         <= count_next;
      vmem_ready_q    <= count_next != 2'd2;
      accept_event    <= accept;
    end
  end

  // =========================================================================
  // Head request and lane progress
  // =========================================================================

  logic [7:0]   open_lanes_q;
  logic [7:0]   lanes_left;
  logic [3:0]   wait_count_q;
  logic         waiting;
  logic         lds_hold_q;
  logic         vmem_done_q;

  logic         step_q;
  logic         step_last_q;
  logic [7:0]   step_enable_q;
  logic [1:0]   step_slice_q;
  logic [2:0]   step_wave_q;
  logic [4:0]   step_vgpr_q;
  logic [1:0]   step_quarter_q;

  logic         collect_full_q;
  logic [7:0]   collect_enable_q;
  logic [31:0]  collect_data_q [LANES];
  logic [1:0]   collect_slice_q;
  logic [2:0]   collect_wave_q;
  logic [4:0]   collect_vgpr_q;
  logic [1:0]   collect_quarter_q;

  logic [3:0]   ld_valid_q;
  logic [2:0]   ld_wave_q;
  logic [4:0]   ld_vgpr_q;
  logic [1:0]   ld_quarter_q;
  logic [255:0] ld_data_q;

  logic         handshake;
  logic         return_free;
  logic         load_access;
  logic         store_access;

  assign head_store      = entry_store_q[head_pointer_q];
  assign head_addr       = entry_addr_q[head_pointer_q];
  assign head_wdata      = entry_wdata_q[head_pointer_q];
  assign head_same_bank  = entry_same_bank_q[head_pointer_q];
  assign head_same_dword = entry_same_dword_q[head_pointer_q];
  assign head_open_lanes       = open_lanes_q;

  // A load reads only when its data has a register to land in two edges on.
  // A store waits for every older load so that vmem_done pulses stay in order.
  assign handshake    = |(ld_valid_q & ld_ready);
  assign return_free  = !(|ld_valid_q) | handshake;
  assign load_access  = !((collect_full_q | (step_q & step_last_q)) & !return_free);
  assign store_access = !(|ld_valid_q) & !collect_full_q & !step_q;
  assign head_access  = head_valid & (head_store ? store_access : load_access);

  assign lanes_left = open_lanes_q & ~lane_ready;
  assign finish     = head_access & (lanes_left == 8'd0);
  assign waiting    = head_access & (lanes_left != 8'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_lanes_q <= '0;
    end else if (finish) begin
      open_lanes_q <= (count_q == 2'd2) ? entry_enable_q[!head_pointer_q] : vmem_lane_en;
    end else if (!head_valid) begin
      open_lanes_q <= vmem_lane_en;
    end else if (head_access) begin
      open_lanes_q <= lanes_left;
    end
  end

  // LDS hold once the head has waited for its banks long enough
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_count_q <= '0;
      lds_hold_q   <= 1'b0;
    end else if (finish || !head_valid) begin
      wait_count_q <= '0;
      lds_hold_q   <= 1'b0;
    end else begin
      if (waiting && wait_count_q != 4'(HOLD_WAIT)) begin
        wait_count_q <= wait_count_q + 4'd1;
      end
      lds_hold_q <= (wait_count_q == 4'(HOLD_WAIT)) || (waiting && wait_count_q == 4'(HOLD_WAIT - 1));
    end
  end

  assign lds_hold = lds_hold_q;

  // =========================================================================
  // Load data: read step, collect register, load-return register
  // =========================================================================

  logic [255:0] step_quarter_data;
  logic         step_to_return;
  logic         step_to_collect;
  logic         collect_to_return;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_q      <= 1'b0;
      step_last_q <= 1'b0;
    end else begin
      step_q      <= head_access & !head_store & ((lanes_left == 8'd0) | (|lane_ready));
      step_last_q <= finish;
    end
  end

  always_ff @(posedge clk) begin
    step_enable_q  <= entry_enable_q[head_pointer_q];
    step_slice_q   <= entry_slice_q[head_pointer_q];
    step_wave_q    <= entry_wave_q[head_pointer_q];
    step_vgpr_q    <= entry_vgpr_q[head_pointer_q];
    step_quarter_q <= entry_quarter_q[head_pointer_q];
  end

  // disabled lanes read zero
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      if (!step_enable_q[i]) begin
        step_quarter_data[32*i +: 32] = '0;
      end else if (lane_return_valid[i]) begin
        step_quarter_data[32*i +: 32] = lane_return_data[32*i +: 32];
      end else begin
        step_quarter_data[32*i +: 32] = collect_data_q[i];
      end
    end
  end

  assign collect_to_return = collect_full_q & return_free;
  assign step_to_return    = step_q & step_last_q & return_free;
  assign step_to_collect   = step_q & step_last_q & !return_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      collect_full_q <= 1'b0;
    end else begin
      collect_full_q <= (collect_full_q & !return_free) | step_to_collect;
    end
  end

  for (genvar i = 0; i < LANES; i++) begin : collect_lane
    logic        lane_clk;
    logic [31:0] data_q;

    clock_gate u_collect_gate (
      .clk       (clk),
      .enable    (lane_return_valid[i]),
      .scan_en   (scan_en),
      .gated_clk (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      data_q <= lane_return_data[32*i +: 32];
    end

    assign collect_data_q[i] = data_q;
  end

  always_ff @(posedge clk) begin
    if (step_to_collect) begin
      collect_enable_q  <= step_enable_q;
      collect_slice_q   <= step_slice_q;
      collect_wave_q    <= step_wave_q;
      collect_vgpr_q    <= step_vgpr_q;
      collect_quarter_q <= step_quarter_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ld_valid_q <= '0;
    end else if (collect_to_return) begin
      ld_valid_q <= 4'b1 << collect_slice_q;
    end else if (step_to_return) begin
      ld_valid_q <= 4'b1 << step_slice_q;
    end else if (handshake) begin
      ld_valid_q <= '0;
    end
  end

  logic return_clk;

  clock_gate u_return_gate (
    .clk       (clk),
    .enable    (collect_to_return | step_to_return),
    .scan_en   (scan_en),
    .gated_clk (return_clk)
  );

  always_ff @(posedge return_clk) begin
    if (collect_to_return) begin
      for (int i = 0; i < LANES; i++) begin
        ld_data_q[32*i +: 32] <= collect_enable_q[i] ? collect_data_q[i] : 32'd0;
      end
      ld_wave_q    <= collect_wave_q;
      ld_vgpr_q    <= collect_vgpr_q;
      ld_quarter_q <= collect_quarter_q;
    end else begin
      ld_data_q    <= step_quarter_data;
      ld_wave_q    <= step_wave_q;
      ld_vgpr_q    <= step_vgpr_q;
      ld_quarter_q <= step_quarter_q;
    end
  end

  assign ld_valid   = ld_valid_q;
  assign ld_wave    = ld_wave_q;
  assign ld_vgpr    = ld_vgpr_q;
  assign ld_quarter = ld_quarter_q;
  assign ld_data    = ld_data_q;

  // =========================================================================
  // Completion
  // =========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vmem_done_q <= 1'b0;
    end else begin
      vmem_done_q <= handshake | (finish & head_store);
    end
  end

  assign vmem_done = vmem_done_q;

endmodule
