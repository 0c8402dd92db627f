// ===========================================================================
// bank_arbiter.sv: per-bank grant of source reads and queued writes
// ===========================================================================

module bank_arbiter
  import vrf_pkg::*;
#(
  parameter  int SLOTS     = vrf_pkg::STAGE_SLOTS,
  localparam int SLOT_BITS = slot_bits(SLOTS)
) (
  input  logic                              clk,
  input  logic                              rst_n,

  input  logic                              decode_valid,
  input  logic [SLOT_BITS-1:0]              decode_slot,
  input  logic [WAVE_BITS-1:0]              op_wave,
  input  logic [SOURCES-1:0][VGPR_BITS-1:0] op_vgpr,
  input  logic [SOURCES-1:0][KIND_BITS-1:0] op_kind,

  input  logic [BANKS-1:0]                  queue_ready,
  input  logic [BANKS-1:0][ADDR_BITS-1:0]   queue_head_addr,

  output logic [BANKS-1:0]                  bank_ce,
  output logic [BANKS-1:0]                  bank_we,
  output logic [BANKS-1:0][ADDR_BITS-1:0]   bank_addr,

  output logic [SOURCES-1:0][BANKS-1:0]     read_pending,
  output logic [SOURCES-1:0][ADDR_BITS-1:0] read_addr,
  output logic [BANKS-1:0][SOURCES-1:0]     read_grant,

  output logic [BANKS-1:0]                  return_valid,
  output logic [BANKS-1:0][1:0]             return_source,
  output logic [SLOT_BITS-1:0]              return_slot,

  output logic                              replay_event
);

  // ===========================================================================
  // Read requests
  // ===========================================================================

  // One operation's reads are held at a time. They end by its edge 5, and the
  // next operation decodes at its own edge 1, which is that edge 5 at the
  // earliest. Every read still pending after the first grant has lost once,
  // so first_try_q alone tells first tries from replays.
  logic [SOURCES-1:0][BANKS-1:0]     pending_q;
  logic [SOURCES-1:0][ADDR_BITS-1:0] addr_q;
  logic [SLOT_BITS-1:0]              slot_q;
  logic                              first_try_q;
  logic [SOURCES-1:0][BANKS-1:0]     granted;
  logic [SOURCES-1:0][BANKS-1:0]     remaining;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_q   <= '0;
      first_try_q <= 1'b0;
    end else if (decode_valid) begin
      for (int source = 0; source < SOURCES; source++) begin
        pending_q[source] <= {BANKS{op_kind[source] == KIND_VGPR}};
      end
      first_try_q <= 1'b1;
    end else begin
      pending_q   <= remaining;
      first_try_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (decode_valid) begin
      for (int source = 0; source < SOURCES; source++) begin
        addr_q[source] <= {op_wave, op_vgpr[source]};
      end
      slot_q <= decode_slot;
    end
  end

  assign read_pending = pending_q;
  assign read_addr    = addr_q;

  // ===========================================================================
  // Grant
  // ===========================================================================

  // Replays, then the write queue head, then first tries; reads in source
  // order. This cone ends on the macro pins.
  logic [BANKS-1:0]              write_grant;
  logic [BANKS-1:0]              read_blocked;
  logic [BANKS-1:0]              bank_pending;
  logic [BANKS-1:0][SOURCES-1:0] earlier_pending;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      read_blocked[bank]       = first_try_q & queue_ready[bank];
      earlier_pending[bank][0] = 1'b0;
      for (int source = 1; source < SOURCES; source++) begin
        earlier_pending[bank][source] = earlier_pending[bank][source-1] | pending_q[source-1][bank];
      end
      bank_pending[bank] = earlier_pending[bank][SOURCES-1] | pending_q[SOURCES-1][bank];
      for (int source = 0; source < SOURCES; source++) begin
        read_grant[bank][source] = pending_q[source][bank] & ~earlier_pending[bank][source] & ~read_blocked[bank];
        granted[source][bank]    = read_grant[bank][source];
      end
      write_grant[bank] = queue_ready[bank] & (first_try_q | ~bank_pending[bank]);
    end
  end

  assign remaining = pending_q & ~granted;

  // ===========================================================================
  // Macro address and control
  // ===========================================================================

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_ce[bank]   = queue_ready[bank] | bank_pending[bank];
      bank_we[bank]   = write_grant[bank];
      bank_addr[bank] = {ADDR_BITS{write_grant[bank]}} & queue_head_addr[bank];
      for (int source = 0; source < SOURCES; source++) begin
        bank_addr[bank] = bank_addr[bank] | ({ADDR_BITS{read_grant[bank][source]}} & addr_q[source]);
      end
    end
  end

  // ===========================================================================
  // Read return and replay event
  // ===========================================================================

  logic [BANKS-1:0][1:0] granted_source;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      granted_source[bank] = '0;
      for (int source = 0; source < SOURCES; source++) begin
        granted_source[bank] = granted_source[bank] | ({2{read_grant[bank][source]}} & 2'(source));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid <= '0;
      replay_event <= 1'b0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        return_valid[bank] <= |read_grant[bank];
      end
      replay_event <= |remaining;
    end
  end

  always_ff @(posedge clk) begin
    return_source <= granted_source;
    return_slot   <= slot_q;
  end

  // ===========================================================================
  // Assertions
  // ===========================================================================

  a_reads_done_before_decode : assert property (@(posedge clk) disable iff (!rst_n)
    !decode_valid || (remaining == '0));

  a_reads_done_by_edge_5 : assert property (@(posedge clk) disable iff (!rst_n)
    !$past(decode_valid, READ_LAST_EDGE - 1) || (remaining == '0));

endmodule
