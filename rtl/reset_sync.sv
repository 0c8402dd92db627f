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

  // Held inactive in test modes, so that the raw reset reaches only the two
  // flops above. A bypass mux would let synthesis fold rst_n into the gates
  // behind it, where case analysis on scan_mode cannot stop it.
  assign rst_n_sync = reset_stage2_q | scan_mode;

endmodule
