// ===========================================================================
// vrf_slice.sv: register file slice of one SIMD8 unit
// ===========================================================================

module vrf_slice #(
  parameter int STAGE_SLOTS = vrf_pkg::STAGE_SLOTS
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         issue_accept,
  input  logic [63:0]  issue_op,
  output logic         issue_stall,

  input  logic         wb_valid,
  input  logic [2:0]   wb_wave,
  input  logic [4:0]   wb_vgpr,
  input  logic [1:0]   wb_quarter,
  input  logic [255:0] wb_data,

  input  logic         ld_valid,
  input  logic [2:0]   ld_wave,
  input  logic [4:0]   ld_vgpr,
  input  logic [1:0]   ld_quarter,
  input  logic [255:0] ld_data,
  output logic         ld_ready,

  output logic         ldsd_req_valid,
  output logic [11:0]  ldsd_req_addr,
  input  logic         ldsd_valid,
  input  logic [31:0]  ldsd_data,

  output logic         opnd_valid,
  output logic [7:0]   opnd_tag,
  output logic [255:0] opnd0_data,
  output logic [255:0] opnd1_data,
  output logic [255:0] opnd2_data,

  output logic         replay_event,

  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  import vrf_pkg::*;

  localparam int SLOT_BITS     = slot_bits(STAGE_SLOTS);
  localparam int SLOT_SPACING  = issue_spacing(STAGE_SLOTS);

  // A slot is reused STAGE_SLOTS operations later. Its last quarter leaves at
  // edge 11, so the next user's first read data (its edge 3) must not come
  // before that.
  if (STAGE_SLOTS < 1 || STAGE_SLOTS > 3 || STAGE_SLOTS * SLOT_SPACING < SEND_EDGE) begin : g_bad_stage_slots
    $fatal(1, "vrf_slice: STAGE_SLOTS = %0d is outside 1 to 3 or too few for issue spacing %0d", STAGE_SLOTS, SLOT_SPACING);
  end

  // scan chains are stitched in layout
  assign scan_out = '0;

  // ===========================================================================
  // Interconnect
  // ===========================================================================

  logic                              decode_valid;
  logic [SLOT_BITS-1:0]              decode_slot;
  logic [WAVE_BITS-1:0]              op_wave;
  logic [SOURCES-1:0][VGPR_BITS-1:0] op_vgpr;
  logic [SOURCES-1:0][KIND_BITS-1:0] op_kind;
  logic [SOURCES-1:0][BANK_BITS-1:0] op_column;
  logic [VALUE_BITS-1:0]             op_imm;
  logic [TAG_BITS-1:0]               op_tag;
  logic                              op_has_lds;
  logic                              field_valid;
  logic [SLOT_BITS-1:0]              field_slot;
  logic                              ldsd_target_valid;
  logic [SLOT_BITS-1:0]              ldsd_target_slot;
  logic                              send_valid;
  logic [SLOT_BITS-1:0]              send_slot;
  logic [1:0]                        send_quarter;
  logic                              stall_request;

  logic [BANKS-1:0]                   bank_ce;
  logic [BANKS-1:0]                   bank_we;
  logic [BANKS-1:0][ADDR_BITS-1:0]    bank_addr;
  logic [BANKS-1:0][QUARTER_BITS-1:0] bank_wdata;
  logic [BANKS-1:0][QUARTER_BITS-1:0] bank_rdata;

  logic [SOURCES-1:0][BANKS-1:0]     read_pending;
  logic [SOURCES-1:0][ADDR_BITS-1:0] read_addr;
  logic [BANKS-1:0][SOURCES-1:0]     read_grant;
  logic [BANKS-1:0]                  return_valid;
  logic [BANKS-1:0][1:0]             return_source;
  logic [SLOT_BITS-1:0]              return_slot;

  logic [BANKS-1:0]                   queue_ready;
  logic [BANKS-1:0][ADDR_BITS-1:0]    queue_head_addr;
  logic [BANKS-1:0]                   bypass_hit;
  logic [BANKS-1:0][QUARTER_BITS-1:0] bypass_data;

  logic [STAGE_SLOTS-1:0][SOURCES-1:0][BANKS-1:0][QUARTER_BITS-1:0] slot_data;
  logic [STAGE_SLOTS-1:0][SOURCES-1:0][KIND_BITS-1:0]               slot_kind;
  logic [STAGE_SLOTS-1:0][SOURCES-1:0][BANK_BITS-1:0]               slot_column;
  logic [STAGE_SLOTS-1:0][VALUE_BITS-1:0]                           slot_value;
  logic [STAGE_SLOTS-1:0][TAG_BITS-1:0]                             slot_tag;

  logic [SOURCES-1:0][QUARTER_BITS-1:0]      opnd_data;

  // ===========================================================================
  // Issue
  // ===========================================================================

  issue_port #(
    .SLOTS (STAGE_SLOTS)
  ) u_issue (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .issue_accept      (issue_accept),
    .issue_op          (issue_op),
    .stall_request     (stall_request),
    .issue_stall       (issue_stall),
    .ldsd_req_valid    (ldsd_req_valid),
    .ldsd_req_addr     (ldsd_req_addr),
    .decode_valid      (decode_valid),
    .decode_slot       (decode_slot),
    .op_wave           (op_wave),
    .op_vgpr           (op_vgpr),
    .op_kind           (op_kind),
    .op_column         (op_column),
    .op_imm            (op_imm),
    .op_tag            (op_tag),
    .op_has_lds        (op_has_lds),
    .field_valid       (field_valid),
    .field_slot        (field_slot),
    .ldsd_target_valid (ldsd_target_valid),
    .ldsd_target_slot  (ldsd_target_slot),
    .send_valid        (send_valid),
    .send_slot         (send_slot),
    .send_quarter      (send_quarter)
  );

  // ===========================================================================
  // Bank arbiter
  // ===========================================================================

  bank_arbiter #(
    .SLOTS (STAGE_SLOTS)
  ) u_arbiter (
    .clk             (clk),
    .rst_n           (rst_n),
    .decode_valid    (decode_valid),
    .decode_slot     (decode_slot),
    .op_wave         (op_wave),
    .op_vgpr         (op_vgpr),
    .op_kind         (op_kind),
    .queue_ready     (queue_ready),
    .queue_head_addr (queue_head_addr),
    .bank_ce         (bank_ce),
    .bank_we         (bank_we),
    .bank_addr       (bank_addr),
    .read_pending    (read_pending),
    .read_addr       (read_addr),
    .read_grant      (read_grant),
    .return_valid    (return_valid),
    .return_source   (return_source),
    .return_slot     (return_slot),
    .replay_event    (replay_event)
  );

  // ===========================================================================
  // Banks
  // ===========================================================================

  vrf_bank u_bank0 (
    .clk   (clk),
    .ce    (bank_ce[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[0]),
    .wdata (bank_wdata[0]),
    .rdata (bank_rdata[0])
  );

  vrf_bank u_bank1 (
    .clk   (clk),
    .ce    (bank_ce[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[1]),
    .wdata (bank_wdata[1]),
    .rdata (bank_rdata[1])
  );

  vrf_bank u_bank2 (
    .clk   (clk),
    .ce    (bank_ce[2]),
    .we    (bank_we[2]),
    .addr  (bank_addr[2]),
    .wdata (bank_wdata[2]),
    .rdata (bank_rdata[2])
  );

  vrf_bank u_bank3 (
    .clk   (clk),
    .ce    (bank_ce[3]),
    .we    (bank_we[3]),
    .addr  (bank_addr[3]),
    .wdata (bank_wdata[3]),
    .rdata (bank_rdata[3])
  );

  // ===========================================================================
  // Write buffer
  // ===========================================================================

  write_buffer u_write_buffer (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .wb_valid        (wb_valid),
    .wb_wave         (wb_wave),
    .wb_vgpr         (wb_vgpr),
    .wb_quarter      (wb_quarter),
    .wb_data         (wb_data),
    .ld_valid        (ld_valid),
    .ld_wave         (ld_wave),
    .ld_vgpr         (ld_vgpr),
    .ld_quarter      (ld_quarter),
    .ld_data         (ld_data),
    .ld_ready        (ld_ready),
    .decode_valid    (decode_valid),
    .read_pending    (read_pending),
    .read_addr       (read_addr),
    .read_grant      (read_grant),
    .queue_pop       (bank_we),
    .queue_ready     (queue_ready),
    .queue_head_addr (queue_head_addr),
    .queue_head_data (bank_wdata),
    .bypass_hit      (bypass_hit),
    .bypass_data     (bypass_data),
    .stall_request   (stall_request)
  );

  // ===========================================================================
  // Operand collector and crossbar
  // ===========================================================================

  operand_collector #(
    .SLOTS (STAGE_SLOTS)
  ) u_collector (
    .clk               (clk),
    .scan_en           (scan_en),
    .bank_rdata        (bank_rdata),
    .bypass_hit        (bypass_hit),
    .bypass_data       (bypass_data),
    .return_valid      (return_valid),
    .return_source     (return_source),
    .return_slot       (return_slot),
    .field_valid       (field_valid),
    .field_slot        (field_slot),
    .op_kind           (op_kind),
    .op_column         (op_column),
    .op_imm            (op_imm),
    .op_tag            (op_tag),
    .op_has_lds        (op_has_lds),
    .ldsd_valid        (ldsd_valid),
    .ldsd_data         (ldsd_data),
    .ldsd_target_valid (ldsd_target_valid),
    .ldsd_target_slot  (ldsd_target_slot),
    .slot_data         (slot_data),
    .slot_kind         (slot_kind),
    .slot_column       (slot_column),
    .slot_value        (slot_value),
    .slot_tag          (slot_tag)
  );

  operand_crossbar #(
    .SLOTS (STAGE_SLOTS)
  ) u_crossbar (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .send_valid   (send_valid),
    .send_slot    (send_slot),
    .send_quarter (send_quarter),
    .slot_data    (slot_data),
    .slot_kind    (slot_kind),
    .slot_column  (slot_column),
    .slot_value   (slot_value),
    .slot_tag     (slot_tag),
    .opnd_valid   (opnd_valid),
    .opnd_tag     (opnd_tag),
    .opnd_data    (opnd_data)
  );

  assign opnd0_data = opnd_data[0];
  assign opnd1_data = opnd_data[1];
  assign opnd2_data = opnd_data[2];

  // ===========================================================================
  // Assertions
  // ===========================================================================

  a_ldsd_expected : assert property (@(posedge clk) disable iff (!rst_n)
    !ldsd_valid || ldsd_target_valid);

endmodule
