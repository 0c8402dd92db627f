// ===========================================================================
// vrf_pkg.sv: slice sizes, operation fields and source kinds
// ===========================================================================

package vrf_pkg;

  // -------------------------------------------------------------------------
  // Staging slots and issue spacing
  // -------------------------------------------------------------------------

  localparam int STAGE_SLOTS = 2;

  // A single slot takes the next operation's read data only from edge 11 of
  // the previous one, so operations must then be eight cycles apart. Two or
  // more slots allow the operand bus rate of one every four cycles.
  function automatic int issue_spacing(input int slots);
    return (slots == 1) ? 8 : 4;
  endfunction

  function automatic int slot_bits(input int slots);
    return (slots > 1) ? $clog2(slots) : 1;
  endfunction

  localparam int ISSUE_SPACING = issue_spacing(STAGE_SLOTS);

  // -------------------------------------------------------------------------
  // Register file geometry
  // -------------------------------------------------------------------------

  localparam int BANKS        = 4;
  localparam int QUARTERS     = 4;
  localparam int SOURCES      = 3;
  localparam int QUARTER_BITS = 256;
  localparam int MACRO_BITS   = 128;
  localparam int LANES        = 8;
  localparam int VALUE_BITS   = 32;
  localparam int WAVE_BITS    = 3;
  localparam int VGPR_BITS    = 5;
  localparam int ADDR_BITS    = WAVE_BITS + VGPR_BITS;
  localparam int BANK_BITS    = 2;
  localparam int QUEUE_DEPTH  = 3;
  localparam int LOAD_STALL_WAIT = 4;

  // -------------------------------------------------------------------------
  // Operation fields
  // -------------------------------------------------------------------------

  localparam int OP_BITS       = 64;
  localparam int OP_IMM_LSB    = 0;
  localparam int OP_WAVE_LSB   = 32;
  localparam int OP_SOURCE_LSB = 35;
  localparam int SOURCE_BITS   = 7;
  localparam int OP_TAG_LSB    = 56;
  localparam int TAG_BITS      = 8;
  localparam int LDS_ADDR_BITS = 12;

  // -------------------------------------------------------------------------
  // Source kinds
  // -------------------------------------------------------------------------

  localparam int KIND_BITS = 2;

  localparam logic [KIND_BITS-1:0] KIND_NONE   = 2'd0;
  localparam logic [KIND_BITS-1:0] KIND_VGPR   = 2'd1;
  localparam logic [KIND_BITS-1:0] KIND_LDS    = 2'd2;
  localparam logic [KIND_BITS-1:0] KIND_SCALAR = 2'd3;

  // -------------------------------------------------------------------------
  // Operation timing, in edges after the accept edge
  // -------------------------------------------------------------------------

  localparam int FIELD_EDGE      = 4;
  localparam int LDSD_LAST_EDGE  = 7;
  localparam int SEND_EDGE       = 8;
  localparam int READ_LAST_EDGE  = 5;
  localparam int PIPELINE_AGES   = SEND_EDGE + QUARTERS - 2;

endpackage
