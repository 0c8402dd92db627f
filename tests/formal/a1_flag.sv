// ===========================================================================
// a1_flag.sv: A1 conflict flag's set term against its per-bank form
// ===========================================================================

module a1_flag;

  // ---------------------------------------------------------------------------
  // Clock and reset
  // ---------------------------------------------------------------------------

  // Each solver step is half a clk period, so the clock gates' latches see
  // both levels. Inputs change only at rising edges.
  logic clk = 1'b0;

  always @($global_clock) clk <= !clk;

  // The first rising edge is a reset. Flops start free, so the checks in
  // the port and the crossbar start after that edge.
  logic rst_n = 1'b0;
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) reset_seen <= 1'b1;
  end

  // ---------------------------------------------------------------------------
  // Free inputs, registered at the rising edge
  // ---------------------------------------------------------------------------

  (* anyseq *) logic         rst_n_free;
  (* anyseq *) logic         vmem_valid_free;
  (* anyseq *) logic         vmem_store_free;
  (* anyseq *) logic [7:0]   vmem_lane_en_free;
  (* anyseq *) logic [95:0]  vmem_addr_free;
  (* anyseq *) logic [255:0] vmem_wdata_free;
  (* anyseq *) logic [1:0]   vmem_slice_free;
  (* anyseq *) logic [2:0]   vmem_wave_free;
  (* anyseq *) logic [4:0]   vmem_vgpr_free;
  (* anyseq *) logic [1:0]   vmem_quarter_free;
  (* anyseq *) logic [3:0]   ld_ready_free;
  (* anyseq *) logic [3:0]   ldsd_req_valid_free;
  (* anyseq *) logic [47:0]  ldsd_req_addr_free;
  (* anyseq *) logic [511:0] bank_read_data;

  logic         vmem_valid;
  logic         vmem_store;
  logic [7:0]   vmem_lane_en;
  logic [95:0]  vmem_addr;
  logic [255:0] vmem_wdata;
  logic [1:0]   vmem_slice;
  logic [2:0]   vmem_wave;
  logic [4:0]   vmem_vgpr;
  logic [1:0]   vmem_quarter;
  logic [3:0]   ld_ready;
  logic [3:0]   ldsd_req_valid;
  logic [47:0]  ldsd_req_addr;

  always @(posedge clk) begin
    rst_n          <= rst_n_free;
    vmem_valid     <= vmem_valid_free;
    vmem_store     <= vmem_store_free;
    vmem_lane_en   <= vmem_lane_en_free;
    vmem_addr      <= vmem_addr_free;
    vmem_wdata     <= vmem_wdata_free;
    vmem_slice     <= vmem_slice_free;
    vmem_wave      <= vmem_wave_free;
    vmem_vgpr      <= vmem_vgpr_free;
    vmem_quarter   <= vmem_quarter_free;
    ld_ready       <= ld_ready_free;
    ldsd_req_valid <= ldsd_req_valid_free;
    ldsd_req_addr  <= ldsd_req_addr_free;
  end

  // ---------------------------------------------------------------------------
  // Port and crossbar
  // ---------------------------------------------------------------------------

  logic         head_access;
  logic         head_store;
  logic [7:0]   head_open_lanes;
  logic [95:0]  head_addr;
  logic [255:0] head_wdata;
  logic [27:0]  head_same_bank;
  logic [27:0]  head_same_dword;
  logic [7:0]   lane_ready;
  logic         lane_conflict;
  logic [7:0]   lane_return_valid;
  logic [255:0] lane_return_data;

  vmem_port u_vmem (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .formal_reset_seen (reset_seen),
    .vmem_valid        (vmem_valid),
    .vmem_store        (vmem_store),
    .vmem_lane_en      (vmem_lane_en),
    .vmem_addr         (vmem_addr),
    .vmem_wdata        (vmem_wdata),
    .vmem_slice        (vmem_slice),
    .vmem_wave         (vmem_wave),
    .vmem_vgpr         (vmem_vgpr),
    .vmem_quarter      (vmem_quarter),
    .vmem_ready        (),
    .vmem_done         (),
    .head_access       (head_access),
    .head_store        (head_store),
    .head_open_lanes   (head_open_lanes),
    .head_addr         (head_addr),
    .head_wdata        (head_wdata),
    .head_same_bank    (head_same_bank),
    .head_same_dword   (head_same_dword),
    .lane_ready        (lane_ready),
    .lane_return_valid (lane_return_valid),
    .lane_return_data  (lane_return_data),
    .ld_valid          (),
    .ld_wave           (),
    .ld_vgpr           (),
    .ld_quarter        (),
    .ld_data           (),
    .ld_ready          (ld_ready),
    .lds_hold          (),
    .accept_event      ()
  );

  lds_crossbar u_crossbar (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .formal_reset_seen (reset_seen),
    .ldsd_req_valid    (ldsd_req_valid),
    .ldsd_req_addr     (ldsd_req_addr),
    .ldsd_valid        (),
    .ldsd_data         (),
    .ldsd_wait_event   (),
    .head_access       (head_access),
    .head_store        (head_store),
    .head_open_lanes   (head_open_lanes),
    .head_addr         (head_addr),
    .head_wdata        (head_wdata),
    .head_same_bank    (head_same_bank),
    .head_same_dword   (head_same_dword),
    .lane_ready        (lane_ready),
    .lane_conflict     (lane_conflict),
    .lane_return_valid (lane_return_valid),
    .lane_return_data  (lane_return_data),
    .bank_select       (),
    .bank_write        (),
    .bank_row          (),
    .bank_write_data   (),
    .bank_read_data    (bank_read_data)
  );

endmodule
