// ===========================================================================
// lds_bank.sv: one LDS bank of 256 dwords
// ===========================================================================

module lds_bank (
  input  logic        clk,
  input  logic        select,
  input  logic        write,
  input  logic [7:0]  row,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  sram_256x32 u_sram (
    .clk     (clk),
    .ce_in   (select),
    .we_in   (write),
    .addr_in (row),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
