// ===========================================================================
// issue_port.sv: issue register, decode and operation timing
// ===========================================================================

module issue_port
  import vrf_pkg::*;
#(
  parameter  int SLOTS     = vrf_pkg::STAGE_SLOTS,
  localparam int SLOT_BITS = slot_bits(SLOTS)
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  input  logic                              issue_accept,
  input  logic [OP_BITS-1:0]                issue_op,
  input  logic                              stall_request,
  output logic                              issue_stall,

  output logic                              ldsd_req_valid,
  output logic [LDS_ADDR_BITS-1:0]          ldsd_req_addr,

  output logic                              decode_valid,
  output logic [SLOT_BITS-1:0]              decode_slot,
  output logic [WAVE_BITS-1:0]              op_wave,
  output logic [SOURCES-1:0][VGPR_BITS-1:0] op_vgpr,
  output logic [SOURCES-1:0][KIND_BITS-1:0] op_kind,
  output logic [SOURCES-1:0][BANK_BITS-1:0] op_column,
  output logic [VALUE_BITS-1:0]             op_imm,
  output logic [TAG_BITS-1:0]               op_tag,
  output logic                              op_has_lds,

  output logic                              field_valid,
  output logic [SLOT_BITS-1:0]              field_slot,
  output logic                              ldsd_target_valid,
  output logic [SLOT_BITS-1:0]              ldsd_target_slot,
  output logic                              send_valid,
  output logic [SLOT_BITS-1:0]              send_slot,
  output logic [1:0]                        send_quarter
);

  // ===========================================================================
  // Issue register
  // ===========================================================================

  logic               op_clk;
  logic [OP_BITS-1:0] op_q;

  clock_gate u_op_gate (
    .clk       (clk),
    .enable    (issue_accept),
    .scan_en   (scan_en),
    .gated_clk (op_clk)
  );

  always_ff @(posedge op_clk) begin
    op_q <= issue_op;
  end

  // ===========================================================================
  // Decode
  // ===========================================================================

  always_comb begin
    op_imm     = op_q[OP_IMM_LSB +: VALUE_BITS];
    op_wave    = op_q[OP_WAVE_LSB +: WAVE_BITS];
    op_tag     = op_q[OP_TAG_LSB +: TAG_BITS];
    op_has_lds = 1'b0;
    for (int source = 0; source < SOURCES; source++) begin
      op_vgpr[source]   = op_q[OP_SOURCE_LSB + source * SOURCE_BITS +: VGPR_BITS];
      op_kind[source]   = op_q[OP_SOURCE_LSB + source * SOURCE_BITS + VGPR_BITS +: KIND_BITS];
      op_column[source] = op_vgpr[source][BANK_BITS-1:0] + op_wave[BANK_BITS-1:0];
      op_has_lds        = op_has_lds | (op_kind[source] == KIND_LDS);
    end
  end

  // ===========================================================================
  // Operation age and slot
  // ===========================================================================

  // age_q[n] is high in the cycle after edge n of an operation (edge 0 being
  // its accept edge). Operations are at least four edges apart, so the bits
  // of any four consecutive ages hold at most one operation.
  logic [PIPELINE_AGES-1:0]                age_q;
  logic [PIPELINE_AGES-1:1][SLOT_BITS-1:0] age_slot_q;
  logic [SLOT_BITS-1:0]                    slot_next_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      age_q <= '0;
    end else begin
      age_q <= {age_q[PIPELINE_AGES-2:0], issue_accept};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_next_q <= '0;
    end else if (age_q[0]) begin
      slot_next_q <= (slot_next_q == SLOT_BITS'(SLOTS - 1)) ? '0 : slot_next_q + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    age_slot_q <= {age_slot_q[PIPELINE_AGES-2:1], slot_next_q};
  end

  assign decode_valid = age_q[0];
  assign decode_slot  = slot_next_q;

  // fields written at edge 4
  assign field_valid = age_q[FIELD_EDGE-1];
  assign field_slot  = age_slot_q[FIELD_EDGE-1];

  // LDS-direct value captured at edges 4 to 7
  always_comb begin
    ldsd_target_valid = 1'b0;
    ldsd_target_slot  = '0;
    for (int age = FIELD_EDGE - 1; age < LDSD_LAST_EDGE; age++) begin
      ldsd_target_valid = ldsd_target_valid | age_q[age];
      ldsd_target_slot  = ldsd_target_slot | ({SLOT_BITS{age_q[age]}} & age_slot_q[age]);
    end
  end

  // operand select registered at edges 7 to 10, for loads at 8 to 11
  always_comb begin
    send_valid = 1'b0;
    send_slot  = '0;
    for (int age = SEND_EDGE - 2; age < PIPELINE_AGES; age++) begin
      send_valid = send_valid | age_q[age];
      send_slot  = send_slot | ({SLOT_BITS{age_q[age]}} & age_slot_q[age]);
    end
  end

  // quarter 0 at age 6 up to quarter 3 at age 9
  assign send_quarter[0] = age_q[SEND_EDGE - 1] | age_q[SEND_EDGE + 1];
  assign send_quarter[1] = age_q[SEND_EDGE] | age_q[SEND_EDGE + 1];

  // ===========================================================================
  // Requests to the top
  // ===========================================================================

  assign ldsd_req_valid = age_q[0] & op_has_lds;
  assign ldsd_req_addr  = op_q[OP_IMM_LSB +: LDS_ADDR_BITS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_stall <= 1'b0;
    end else begin
      issue_stall <= stall_request;
    end
  end

  // ===========================================================================
  // Assertions
  // ===========================================================================

  localparam int SPACING = issue_spacing(SLOTS);

  a_issue_spacing : assert property (@(posedge clk) disable iff (!rst_n)
    !issue_accept || (age_q[SPACING-2:0] == '0));

endmodule
