// ===========================================================================
// operand_crossbar.sv: slot columns onto the three operand buses
// ===========================================================================

module operand_crossbar
  import vrf_pkg::*;
#(
  parameter  int SLOTS     = vrf_pkg::STAGE_SLOTS,
  localparam int SLOT_BITS = slot_bits(SLOTS)
) (
  input  logic                                                       clk,
  input  logic                                                       rst_n,
  input  logic                                                       scan_en,

  input  logic                                                       send_valid,
  input  logic [SLOT_BITS-1:0]                                       send_slot,
  input  logic [1:0]                                                 send_quarter,

  input  logic [SLOTS-1:0][SOURCES-1:0][BANKS-1:0][QUARTER_BITS-1:0] slot_data,
  input  logic [SLOTS-1:0][SOURCES-1:0][KIND_BITS-1:0]               slot_kind,
  input  logic [SLOTS-1:0][SOURCES-1:0][BANK_BITS-1:0]               slot_column,
  input  logic [SLOTS-1:0][VALUE_BITS-1:0]                           slot_value,
  input  logic [SLOTS-1:0][TAG_BITS-1:0]                             slot_tag,

  output logic                                                       opnd_valid,
  output logic [TAG_BITS-1:0]                                        opnd_tag,
  output logic [SOURCES-1:0][QUARTER_BITS-1:0]                       opnd_data
);

  // ===========================================================================
  // Select, one edge ahead of the operand registers
  // ===========================================================================

  // Quarter q of a source sits in column (v + w + q) mod 4. The column and
  // kind are decoded here so that the next cycle is only the data multiplexer.
  logic                                     select_valid_q;
  logic [SLOTS-1:0]                         select_slot_q;
  logic [SOURCES-1:0][SLOTS-1:0][BANKS-1:0] select_column_q;
  logic [SOURCES-1:0]                       select_value_q;
  logic [SLOTS-1:0]                         select_slot;
  logic [SOURCES-1:0][SLOTS-1:0][BANKS-1:0] select_column;
  logic [SOURCES-1:0]                       select_value;
  logic [BANK_BITS-1:0]                     column;

  always_comb begin
    select_value = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      select_slot[slot] = send_slot == SLOT_BITS'(slot);
      for (int source = 0; source < SOURCES; source++) begin
        column = slot_column[slot][source] + send_quarter;
        for (int bank = 0; bank < BANKS; bank++) begin
          select_column[source][slot][bank] = select_slot[slot] & (slot_kind[slot][source] == KIND_VGPR) & (column == BANK_BITS'(bank));
        end
        select_value[source] = select_value[source] | (select_slot[slot] & ((slot_kind[slot][source] == KIND_LDS) | (slot_kind[slot][source] == KIND_SCALAR)));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid_q <= 1'b0;
    end else begin
      select_valid_q <= send_valid;
    end
  end

  always_ff @(posedge clk) begin
    select_slot_q   <= select_slot;
    select_column_q <= select_column;
    select_value_q  <= select_value;
  end

  // ===========================================================================
  // Operand registers
  // ===========================================================================

  logic                                 operand_clk;
  logic [VALUE_BITS-1:0]                value;
  logic [TAG_BITS-1:0]                  tag;
  logic [SOURCES-1:0][QUARTER_BITS-1:0] operand;

  always_comb begin
    value = '0;
    tag   = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      value = value | ({VALUE_BITS{select_slot_q[slot]}} & slot_value[slot]);
      tag   = tag | ({TAG_BITS{select_slot_q[slot]}} & slot_tag[slot]);
    end
  end

  always_comb begin
    for (int source = 0; source < SOURCES; source++) begin
      operand[source] = {QUARTER_BITS{select_value_q[source]}} & {LANES{value}};
      for (int slot = 0; slot < SLOTS; slot++) begin
        for (int bank = 0; bank < BANKS; bank++) begin
          operand[source] = operand[source] | ({QUARTER_BITS{select_column_q[source][slot][bank]}} & slot_data[slot][source][bank]);
        end
      end
    end
  end

  clock_gate u_operand_gate (
    .clk       (clk),
    .enable    (select_valid_q),
    .scan_en   (scan_en),
    .gated_clk (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    opnd_tag  <= tag;
    opnd_data <= operand;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      opnd_valid <= 1'b0;
    end else begin
      opnd_valid <= select_valid_q;
    end
  end

endmodule
