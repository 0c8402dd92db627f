// ===========================================================================
// operand_collector.sv: staging slots for read data and values
// ===========================================================================

module operand_collector
  import vrf_pkg::*;
#(
  parameter  int SLOTS     = vrf_pkg::STAGE_SLOTS,
  localparam int SLOT_BITS = slot_bits(SLOTS)
) (
  input  logic                                                       clk,
  input  logic                                                       scan_en,

  input  logic [BANKS-1:0][QUARTER_BITS-1:0]                         bank_rdata,
  input  logic [BANKS-1:0]                                           bypass_hit,
  input  logic [BANKS-1:0][QUARTER_BITS-1:0]                         bypass_data,
  input  logic [BANKS-1:0]                                           return_valid,
  input  logic [BANKS-1:0][1:0]                                      return_source,
  input  logic [SLOT_BITS-1:0]                                       return_slot,

  input  logic                                                       field_valid,
  input  logic [SLOT_BITS-1:0]                                       field_slot,
  input  logic [SOURCES-1:0][BANK_BITS-1:0]                          op_column,
  input  logic [SOURCES-1:0][KIND_BITS-1:0]                          op_kind,
  input  logic [VALUE_BITS-1:0]                                      op_imm,
  input  logic [TAG_BITS-1:0]                                        op_tag,
  input  logic                                                       op_has_lds,

  input  logic                                                       ldsd_valid,
  input  logic [VALUE_BITS-1:0]                                      ldsd_data,
  input  logic                                                       ldsd_target_valid,
  input  logic [SLOT_BITS-1:0]                                       ldsd_target_slot,

  output logic [SLOTS-1:0][SOURCES-1:0][BANKS-1:0][QUARTER_BITS-1:0] slot_data,
  output logic [SLOTS-1:0][SOURCES-1:0][KIND_BITS-1:0]               slot_kind,
  output logic [SLOTS-1:0][SOURCES-1:0][BANK_BITS-1:0]               slot_column,
  output logic [SLOTS-1:0][VALUE_BITS-1:0]                           slot_value,
  output logic [SLOTS-1:0][TAG_BITS-1:0]                             slot_tag
);

  // ===========================================================================
  // Read data into slot columns
  // ===========================================================================

  // Bank b always fills column b of the slot.
  logic [BANKS-1:0][QUARTER_BITS-1:0] column_data;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      column_data[bank] = ({QUARTER_BITS{bypass_hit[bank]}} & bypass_data[bank]) | ({QUARTER_BITS{~bypass_hit[bank]}} & bank_rdata[bank]);
    end
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    for (genvar source = 0; source < SOURCES; source++) begin : g_source
      for (genvar column = 0; column < BANKS; column++) begin : g_column
        logic                    column_clk;
        logic                    column_load;
        logic [QUARTER_BITS-1:0] data_q;

        assign column_load = return_valid[column] & (return_source[column] == 2'(source)) & (return_slot == SLOT_BITS'(slot));

        clock_gate u_column_gate (
          .clk       (clk),
          .enable    (column_load),
          .scan_en   (scan_en),
          .gated_clk (column_clk)
        );

        always_ff @(posedge column_clk) begin
          data_q <= column_data[column];
        end

        assign slot_data[slot][source][column] = data_q;
      end
    end

    // =========================================================================
    // Operation fields
    // =========================================================================

    // Written at edge 4 from the issue register. An earlier write would
    // change the fields while the slot's previous operation still sends its
    // last quarters.
    logic                              field_clk;
    logic                              value_clk;
    logic                              field_load;
    logic                              ldsd_load;
    logic [TAG_BITS-1:0]               tag_q;
    logic [SOURCES-1:0][KIND_BITS-1:0] kind_q;
    logic [SOURCES-1:0][BANK_BITS-1:0] column_q;
    logic [VALUE_BITS-1:0]             value_q;

    assign field_load = field_valid & (field_slot == SLOT_BITS'(slot));
    assign ldsd_load  = ldsd_valid & ldsd_target_valid & (ldsd_target_slot == SLOT_BITS'(slot));

    clock_gate u_field_gate (
      .clk       (clk),
      .enable    (field_load),
      .scan_en   (scan_en),
      .gated_clk (field_clk)
    );

    always_ff @(posedge field_clk) begin
      tag_q    <= op_tag;
      kind_q   <= op_kind;
      column_q <= op_column;
    end

    assign slot_tag[slot]    = tag_q;
    assign slot_kind[slot]   = kind_q;
    assign slot_column[slot] = column_q;

    // An LDS-direct operation takes its value from the LDS return alone, so
    // the edge-4 write of the immediate never covers it.
    clock_gate u_value_gate (
      .clk       (clk),
      .enable    (ldsd_load | (field_load & ~op_has_lds)),
      .scan_en   (scan_en),
      .gated_clk (value_clk)
    );

    always_ff @(posedge value_clk) begin
      value_q <= ldsd_load ? ldsd_data : op_imm;
    end

    assign slot_value[slot] = value_q;
  end

endmodule
