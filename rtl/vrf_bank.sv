// ===========================================================================
// vrf_bank.sv: one register bank of two 128-bit macros
// ===========================================================================

module vrf_bank
  import vrf_pkg::*;
(
  input  logic                    clk,
  input  logic                    ce,
  input  logic                    we,
  input  logic [ADDR_BITS-1:0]    addr,
  input  logic [QUARTER_BITS-1:0] wdata,
  output logic [QUARTER_BITS-1:0] rdata
);

  sram_256x128 u_sram_lo (
    .clk   (clk),
    .ce    (ce),
    .we    (we),
    .addr  (addr),
    .wdata (wdata[MACRO_BITS-1:0]),
    .rdata (rdata[MACRO_BITS-1:0])
  );

  sram_256x128 u_sram_hi (
    .clk   (clk),
    .ce    (ce),
    .we    (we),
    .addr  (addr),
    .wdata (wdata[QUARTER_BITS-1:MACRO_BITS]),
    .rdata (rdata[QUARTER_BITS-1:MACRO_BITS])
  );

endmodule
