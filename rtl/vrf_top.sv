// ===========================================================================
// vrf_top.sv: VRF block top with LDS and register port
// ===========================================================================

module vrf_top (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          reg_clk,
  input  logic          reg_rst_n,

  // issue
  input  logic [3:0]    issue_valid,
  input  logic [255:0]  issue_op,
  output logic [3:0]    issue_ready,

  // write-back
  input  logic [3:0]    wb_valid,
  input  logic [11:0]   wb_wave,
  input  logic [19:0]   wb_vgpr,
  input  logic [7:0]    wb_quarter,
  input  logic [1023:0] wb_data,

  // vector memory
  input  logic          vmem_valid,
  input  logic          vmem_store,
  input  logic [7:0]    vmem_lane_en,
  input  logic [95:0]   vmem_addr,
  input  logic [255:0]  vmem_wdata,
  input  logic [1:0]    vmem_slice,
  input  logic [2:0]    vmem_wave,
  input  logic [4:0]    vmem_vgpr,
  input  logic [1:0]    vmem_quarter,
  output logic          vmem_ready,
  output logic          vmem_done,

  // operands
  output logic [3:0]    opnd_valid,
  output logic [31:0]   opnd_tag,
  output logic [1023:0] opnd0_data,
  output logic [1023:0] opnd1_data,
  output logic [1023:0] opnd2_data,

  // register port
  input  logic          rp_req,
  input  logic          rp_we,
  input  logic [7:0]    rp_addr,
  input  logic [31:0]   rp_wdata,
  output logic          rp_ack,
  output logic [31:0]   rp_rdata,

  // test
  input  logic          scan_en,
  input  logic          scan_mode,
  input  logic [35:0]   scan_in,
  output logic [35:0]   scan_out
);

  localparam int ISSUE_SPACING = vrf_pkg::ISSUE_SPACING;

  // =========================================================================
  // Resets
  // =========================================================================

  logic       core_rst_n;
  logic       reg_core_rst_n;
  logic [3:0] slice_rst_n_q;
  logic [3:0] slice_rst_n;

  reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .rst_n_sync (core_rst_n)
  );

  reset_sync u_reg_reset (
    .clk        (reg_clk),
    .rst_n      (reg_rst_n),
    .scan_mode  (scan_mode),
    .rst_n_sync (reg_core_rst_n)
  );

  // One retiming stage per slice, placed beside it. Its output is gated by
  // the synchronized reset so that a slice enters reset at the first edge
  // after rst_n falls and takes no write-back from then on.
  always_ff @(posedge clk) begin
    slice_rst_n_q <= {4{core_rst_n}};
  end

  assign slice_rst_n = slice_rst_n_q & {4{core_rst_n}};

  // =========================================================================
  // Issue handshake
  // =========================================================================

  logic [3:0] issue_ready_q;
  logic [3:0] issue_accept;
  logic [3:0] issue_stall;
  logic [ISSUE_SPACING-3:0] accept_history_q [4];
  logic       lds_hold;

  // Ready is gated by the synchronized reset, which asserts without a clock,
  // so that no operation is taken once rst_n has fallen.
  assign issue_ready  = issue_ready_q & {4{core_rst_n}};
  assign issue_accept = issue_valid & issue_ready;

  // Ready and the slice's write-back enable leave reset at the same edge
  // because both are reset by slice_rst_n.
  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (!slice_rst_n[s]) begin
        issue_ready_q[s]    <= 1'b0;
        accept_history_q[s] <= '0;
      end else begin
        issue_ready_q[s]    <= !issue_accept[s] && !(|accept_history_q[s]) && !issue_stall[s] && !lds_hold;
        accept_history_q[s] <= {accept_history_q[s][ISSUE_SPACING-4:0], issue_accept[s]};
      end
    end
  end

  // =========================================================================
  // Slices
  // =========================================================================

  logic [3:0]   ld_valid;
  logic [2:0]   ld_wave;
  logic [4:0]   ld_vgpr;
  logic [1:0]   ld_quarter;
  logic [255:0] ld_data;
  logic [3:0]   ld_ready;
  logic [3:0]   ldsd_req_valid;
  logic [47:0]  ldsd_req_addr;
  logic [3:0]   ldsd_valid;
  logic [127:0] ldsd_data;
  logic [3:0]   replay_event;

  vrf_slice u_slice0 (
    .clk            (clk),
    .rst_n          (slice_rst_n[0]),
    .issue_accept   (issue_accept[0]),
    .issue_op       (issue_op[63:0]),
    .issue_stall    (issue_stall[0]),
    .wb_valid       (wb_valid[0]),
    .wb_wave        (wb_wave[2:0]),
    .wb_vgpr        (wb_vgpr[4:0]),
    .wb_quarter     (wb_quarter[1:0]),
    .wb_data        (wb_data[255:0]),
    .ld_valid       (ld_valid[0]),
    .ld_wave        (ld_wave),
    .ld_vgpr        (ld_vgpr),
    .ld_quarter     (ld_quarter),
    .ld_data        (ld_data),
    .ld_ready       (ld_ready[0]),
    .ldsd_req_valid (ldsd_req_valid[0]),
    .ldsd_req_addr  (ldsd_req_addr[11:0]),
    .ldsd_valid     (ldsd_valid[0]),
    .ldsd_data      (ldsd_data[31:0]),
    .opnd_valid     (opnd_valid[0]),
    .opnd_tag       (opnd_tag[7:0]),
    .opnd0_data     (opnd0_data[255:0]),
    .opnd1_data     (opnd1_data[255:0]),
    .opnd2_data     (opnd2_data[255:0]),
    .replay_event   (replay_event[0]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:0]),
    .scan_out       (scan_out[7:0])
  );

  vrf_slice u_slice1 (
    .clk            (clk),
    .rst_n          (slice_rst_n[1]),
    .issue_accept   (issue_accept[1]),
    .issue_op       (issue_op[127:64]),
    .issue_stall    (issue_stall[1]),
    .wb_valid       (wb_valid[1]),
    .wb_wave        (wb_wave[5:3]),
    .wb_vgpr        (wb_vgpr[9:5]),
    .wb_quarter     (wb_quarter[3:2]),
    .wb_data        (wb_data[511:256]),
    .ld_valid       (ld_valid[1]),
    .ld_wave        (ld_wave),
    .ld_vgpr        (ld_vgpr),
    .ld_quarter     (ld_quarter),
    .ld_data        (ld_data),
    .ld_ready       (ld_ready[1]),
    .ldsd_req_valid (ldsd_req_valid[1]),
    .ldsd_req_addr  (ldsd_req_addr[23:12]),
    .ldsd_valid     (ldsd_valid[1]),
    .ldsd_data      (ldsd_data[63:32]),
    .opnd_valid     (opnd_valid[1]),
    .opnd_tag       (opnd_tag[15:8]),
    .opnd0_data     (opnd0_data[511:256]),
    .opnd1_data     (opnd1_data[511:256]),
    .opnd2_data     (opnd2_data[511:256]),
    .replay_event   (replay_event[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:8]),
    .scan_out       (scan_out[15:8])
  );

  vrf_slice u_slice2 (
    .clk            (clk),
    .rst_n          (slice_rst_n[2]),
    .issue_accept   (issue_accept[2]),
    .issue_op       (issue_op[191:128]),
    .issue_stall    (issue_stall[2]),
    .wb_valid       (wb_valid[2]),
    .wb_wave        (wb_wave[8:6]),
    .wb_vgpr        (wb_vgpr[14:10]),
    .wb_quarter     (wb_quarter[5:4]),
    .wb_data        (wb_data[767:512]),
    .ld_valid       (ld_valid[2]),
    .ld_wave        (ld_wave),
    .ld_vgpr        (ld_vgpr),
    .ld_quarter     (ld_quarter),
    .ld_data        (ld_data),
    .ld_ready       (ld_ready[2]),
    .ldsd_req_valid (ldsd_req_valid[2]),
    .ldsd_req_addr  (ldsd_req_addr[35:24]),
    .ldsd_valid     (ldsd_valid[2]),
    .ldsd_data      (ldsd_data[95:64]),
    .opnd_valid     (opnd_valid[2]),
    .opnd_tag       (opnd_tag[23:16]),
    .opnd0_data     (opnd0_data[767:512]),
    .opnd1_data     (opnd1_data[767:512]),
    .opnd2_data     (opnd2_data[767:512]),
    .replay_event   (replay_event[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[23:16]),
    .scan_out       (scan_out[23:16])
  );

  vrf_slice u_slice3 (
    .clk            (clk),
    .rst_n          (slice_rst_n[3]),
    .issue_accept   (issue_accept[3]),
    .issue_op       (issue_op[255:192]),
    .issue_stall    (issue_stall[3]),
    .wb_valid       (wb_valid[3]),
    .wb_wave        (wb_wave[11:9]),
    .wb_vgpr        (wb_vgpr[19:15]),
    .wb_quarter     (wb_quarter[7:6]),
    .wb_data        (wb_data[1023:768]),
    .ld_valid       (ld_valid[3]),
    .ld_wave        (ld_wave),
    .ld_vgpr        (ld_vgpr),
    .ld_quarter     (ld_quarter),
    .ld_data        (ld_data),
    .ld_ready       (ld_ready[3]),
    .ldsd_req_valid (ldsd_req_valid[3]),
    .ldsd_req_addr  (ldsd_req_addr[47:36]),
    .ldsd_valid     (ldsd_valid[3]),
    .ldsd_data      (ldsd_data[127:96]),
    .opnd_valid     (opnd_valid[3]),
    .opnd_tag       (opnd_tag[31:24]),
    .opnd0_data     (opnd0_data[1023:768]),
    .opnd1_data     (opnd1_data[1023:768]),
    .opnd2_data     (opnd2_data[1023:768]),
    .replay_event   (replay_event[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[31:24]),
    .scan_out       (scan_out[31:24])
  );

  // the top's own chains are stitched in layout
  assign scan_out[35:32] = 4'b0000;

  // =========================================================================
  // Vector-memory port
  // =========================================================================

  logic         head_access;
  logic         head_store;
  logic [7:0]   head_open_lanes;
  logic [95:0]  head_addr;
  logic [255:0] head_wdata;
  logic [27:0]  head_same_bank;
  logic [27:0]  head_same_dword;
  logic [7:0]   lane_ready;
  logic [7:0]   lane_return_valid;
  logic [255:0] lane_return_data;
  logic         vmem_accept_event;

  vmem_port u_vmem (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .vmem_valid        (vmem_valid),
    .vmem_store        (vmem_store),
    .vmem_lane_en      (vmem_lane_en),
    .vmem_addr         (vmem_addr),
    .vmem_wdata        (vmem_wdata),
    .vmem_slice        (vmem_slice),
    .vmem_wave         (vmem_wave),
    .vmem_vgpr         (vmem_vgpr),
    .vmem_quarter      (vmem_quarter),
    .vmem_ready        (vmem_ready),
    .vmem_done         (vmem_done),
    .head_access       (head_access),
    .head_store        (head_store),
    .head_open_lanes         (head_open_lanes),
    .head_addr         (head_addr),
    .head_wdata        (head_wdata),
    .head_same_bank    (head_same_bank),
    .head_same_dword   (head_same_dword),
    .lane_ready        (lane_ready),
    .lane_return_valid (lane_return_valid),
    .lane_return_data  (lane_return_data),
    .ld_valid          (ld_valid),
    .ld_wave           (ld_wave),
    .ld_vgpr           (ld_vgpr),
    .ld_quarter        (ld_quarter),
    .ld_data           (ld_data),
    .ld_ready          (ld_ready),
    .lds_hold          (lds_hold),
    .accept_event      (vmem_accept_event)
  );

  // =========================================================================
  // LDS crossbar and banks
  // =========================================================================

  logic [15:0]  bank_select;
  logic [15:0]  bank_write;
  logic [127:0] bank_row;
  logic [511:0] bank_write_data;
  logic [511:0] bank_read_data;
  logic         ldsd_wait_event;

  lds_crossbar u_crossbar (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .ldsd_req_valid    (ldsd_req_valid),
    .ldsd_req_addr     (ldsd_req_addr),
    .ldsd_valid        (ldsd_valid),
    .ldsd_data         (ldsd_data),
    .ldsd_wait_event   (ldsd_wait_event),
    .head_access       (head_access),
    .head_store        (head_store),
    .head_open_lanes         (head_open_lanes),
    .head_addr         (head_addr),
    .head_wdata        (head_wdata),
    .head_same_bank    (head_same_bank),
    .head_same_dword   (head_same_dword),
    .lane_ready        (lane_ready),
    .lane_return_valid (lane_return_valid),
    .lane_return_data  (lane_return_data),
    .bank_select       (bank_select),
    .bank_write        (bank_write),
    .bank_row          (bank_row),
    .bank_write_data   (bank_write_data),
    .bank_read_data    (bank_read_data)
  );

  lds_bank u_lds_bank0 (
    .clk        (clk),
    .select     (bank_select[0]),
    .write      (bank_write[0]),
    .row        (bank_row[7:0]),
    .write_data (bank_write_data[31:0]),
    .read_data  (bank_read_data[31:0])
  );

  lds_bank u_lds_bank1 (
    .clk        (clk),
    .select     (bank_select[1]),
    .write      (bank_write[1]),
    .row        (bank_row[15:8]),
    .write_data (bank_write_data[63:32]),
    .read_data  (bank_read_data[63:32])
  );

  lds_bank u_lds_bank2 (
    .clk        (clk),
    .select     (bank_select[2]),
    .write      (bank_write[2]),
    .row        (bank_row[23:16]),
    .write_data (bank_write_data[95:64]),
    .read_data  (bank_read_data[95:64])
  );

  lds_bank u_lds_bank3 (
    .clk        (clk),
    .select     (bank_select[3]),
    .write      (bank_write[3]),
    .row        (bank_row[31:24]),
    .write_data (bank_write_data[127:96]),
    .read_data  (bank_read_data[127:96])
  );

  lds_bank u_lds_bank4 (
    .clk        (clk),
    .select     (bank_select[4]),
    .write      (bank_write[4]),
    .row        (bank_row[39:32]),
    .write_data (bank_write_data[159:128]),
    .read_data  (bank_read_data[159:128])
  );

  lds_bank u_lds_bank5 (
    .clk        (clk),
    .select     (bank_select[5]),
    .write      (bank_write[5]),
    .row        (bank_row[47:40]),
    .write_data (bank_write_data[191:160]),
    .read_data  (bank_read_data[191:160])
  );

  lds_bank u_lds_bank6 (
    .clk        (clk),
    .select     (bank_select[6]),
    .write      (bank_write[6]),
    .row        (bank_row[55:48]),
    .write_data (bank_write_data[223:192]),
    .read_data  (bank_read_data[223:192])
  );

  lds_bank u_lds_bank7 (
    .clk        (clk),
    .select     (bank_select[7]),
    .write      (bank_write[7]),
    .row        (bank_row[63:56]),
    .write_data (bank_write_data[255:224]),
    .read_data  (bank_read_data[255:224])
  );

  lds_bank u_lds_bank8 (
    .clk        (clk),
    .select     (bank_select[8]),
    .write      (bank_write[8]),
    .row        (bank_row[71:64]),
    .write_data (bank_write_data[287:256]),
    .read_data  (bank_read_data[287:256])
  );

  lds_bank u_lds_bank9 (
    .clk        (clk),
    .select     (bank_select[9]),
    .write      (bank_write[9]),
    .row        (bank_row[79:72]),
    .write_data (bank_write_data[319:288]),
    .read_data  (bank_read_data[319:288])
  );

  lds_bank u_lds_bank10 (
    .clk        (clk),
    .select     (bank_select[10]),
    .write      (bank_write[10]),
    .row        (bank_row[87:80]),
    .write_data (bank_write_data[351:320]),
    .read_data  (bank_read_data[351:320])
  );

  lds_bank u_lds_bank11 (
    .clk        (clk),
    .select     (bank_select[11]),
    .write      (bank_write[11]),
    .row        (bank_row[95:88]),
    .write_data (bank_write_data[383:352]),
    .read_data  (bank_read_data[383:352])
  );

  lds_bank u_lds_bank12 (
    .clk        (clk),
    .select     (bank_select[12]),
    .write      (bank_write[12]),
    .row        (bank_row[103:96]),
    .write_data (bank_write_data[415:384]),
    .read_data  (bank_read_data[415:384])
  );

  lds_bank u_lds_bank13 (
    .clk        (clk),
    .select     (bank_select[13]),
    .write      (bank_write[13]),
    .row        (bank_row[111:104]),
    .write_data (bank_write_data[447:416]),
    .read_data  (bank_read_data[447:416])
  );

  lds_bank u_lds_bank14 (
    .clk        (clk),
    .select     (bank_select[14]),
    .write      (bank_write[14]),
    .row        (bank_row[119:112]),
    .write_data (bank_write_data[479:448]),
    .read_data  (bank_read_data[479:448])
  );

  lds_bank u_lds_bank15 (
    .clk        (clk),
    .select     (bank_select[15]),
    .write      (bank_write[15]),
    .row        (bank_row[127:120]),
    .write_data (bank_write_data[511:480]),
    .read_data  (bank_read_data[511:480])
  );

  // =========================================================================
  // Register port
  // =========================================================================

  reg_port u_reg_port (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .reg_clk           (reg_clk),
    .reg_rst_n         (reg_core_rst_n),
    .scan_en           (scan_en),
    .rp_req            (rp_req),
    .rp_we             (rp_we),
    .rp_addr           (rp_addr),
    .rp_wdata          (rp_wdata),
    .rp_ack            (rp_ack),
    .rp_rdata          (rp_rdata),
    .replay_event      (replay_event),
    .ldsd_wait_event   (ldsd_wait_event),
    .vmem_accept_event (vmem_accept_event)
  );

endmodule
