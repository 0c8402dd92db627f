// ===========================================================================
// reset_sync.sv: reset synchronizer with scan bypass
// ===========================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_n_sync
);

  logic reset_stage1_q;
  logic reset_stage2_q;

  // asynchronous assert, synchronous release
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_stage1_q <= 1'b0;
      reset_stage2_q <= 1'b0;
    end else begin
      reset_stage1_q <= 1'b1;
      reset_stage2_q <= reset_stage1_q;
    end
  end

  // The raw reset is passed in test modes so that scan controls it directly.
  assign rst_n_sync = scan_mode ? rst_n : reset_stage2_q;

endmodule
