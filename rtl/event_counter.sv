// ===========================================================================
// event_counter.sv: 32-bit event counter with a split carry
// ===========================================================================

module event_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        count,
  output logic [31:0] value
);

  logic [15:0] low_q;
  logic [15:0] high_q;
  logic        low_full_q;

  // The upper half steps on a registered flag that the lower half is all
  // ones, so no cycle holds a 32-bit carry chain. The flag always equals
  // (low_q == 16'hffff), so the count is exact.
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      low_q      <= '0;
      high_q     <= '0;
      low_full_q <= 1'b0;
    end else if (count) begin
      low_q      <= low_q + 16'd1;
      low_full_q <= (low_q == 16'hfffe);
      if (low_full_q) begin
        high_q <= high_q + 16'd1;
      end
    end
  end

  assign value = {high_q, low_q};

endmodule
