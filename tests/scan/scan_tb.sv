// ===========================================================================
// scan_tb.sv: shift a pattern through every scan chain
// ===========================================================================

`timescale 1ns/1ps

module scan_tb;

  `include "chains.svh"

  localparam real SHIFT_PERIOD_NS = 10.0;

  logic clk;
  logic reg_clk;
  logic scan_en;
  logic scan_mode;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------
`ifdef SCAN_TOP
  vrf_top dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .reg_clk   (reg_clk),
    .reg_rst_n (1'b1),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`else
  vrf_slice dut (
    .clk      (clk),
    .rst_n    (1'b1),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`endif

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  // reg_clk runs at the shift rate too, a quarter period behind clk
  initial begin
    clk = 1'b0;
    forever #(SHIFT_PERIOD_NS / 2) clk = ~clk;
  end

  initial begin
    reg_clk = 1'b0;
    #(SHIFT_PERIOD_NS / 4);
    forever #(SHIFT_PERIOD_NS / 2) reg_clk = ~reg_clk;
  end

  // ---------------------------------------------------------------------------
  // Pattern
  // ---------------------------------------------------------------------------

  // Each chain takes its own 16-bit LFSR sequence, which does not repeat
  // within a chain's length, so a chain one flop short or long reads wrong
  // bits.
  localparam int MAX_EDGES = 8192;

  logic [15:0] lfsr [CHAINS];
  bit sent [CHAINS][MAX_EDGES];
  int longest;
  int errors [CHAINS];
  int checked [CHAINS];

  function automatic logic [15:0] advance(logic [15:0] state);
    return {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
  endfunction

  // ---------------------------------------------------------------------------
  // Shift
  // ---------------------------------------------------------------------------

  // The bit driven before edge n reaches scan_out after edge n + length,
  // inverted when the chain inverts. Every chain is compared over one full
  // length once it has filled.
  task automatic shift(input bit on_reg_clk);
    bit expected;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (ON_REG_CLK[chain] != on_reg_clk) continue;
      sent[chain][0] = lfsr[chain][0];
      scan_in[chain] = lfsr[chain][0];
    end
    for (int edge_count = 1; edge_count <= 2 * longest + 1; edge_count++) begin
      if (on_reg_clk) @(posedge reg_clk);
      else @(posedge clk);
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (ON_REG_CLK[chain] != on_reg_clk) continue;
        if (edge_count >= LENGTH[chain] && edge_count <= 2 * LENGTH[chain]) begin
          expected = sent[chain][edge_count - LENGTH[chain]] ^ INVERTS[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < 3) begin
              $display("chain %0d: edge %0d, scan_out %b, expected %b", chain, edge_count,
                       scan_out[chain], expected);
            end
            errors[chain]++;
          end
        end
        lfsr[chain] = advance(lfsr[chain]);
        sent[chain][edge_count] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
      end
    end
  endtask

  initial begin
    int failed;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = (LENGTH[chain] > longest) ? LENGTH[chain] : longest;
      lfsr[chain] = 16'hACE1 ^ 16'(chain * 947);
      errors[chain] = 0;
      checked[chain] = 0;
    end
    if (2 * longest + 1 >= MAX_EDGES) $fatal(1, "chain of %0d flops is too long for the pattern store", longest);

    scan_en = 1'b1;
    scan_mode = 1'b1;
    scan_in = '0;
    fork
      shift(1'b0);
      shift(1'b1);
    join
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d  %s  length %5d  %s  %5d bits  %s", chain, ON_REG_CLK[chain] ? "reg_clk" : "clk    ",
               LENGTH[chain], INVERTS[chain] ? "inverting    " : "not inverting", checked[chain],
               (errors[chain] == 0 && checked[chain] == LENGTH[chain] + 1) ? "pass" : "FAIL");
      if (errors[chain] != 0 || checked[chain] != LENGTH[chain] + 1) failed++;
    end
    $display("scan shift: %0d passed, %0d failed", CHAINS - failed, failed);
    if (failed != 0) $error("scan shift failed on %0d chains", failed);
    $finish;
  end

  initial begin
    #(SHIFT_PERIOD_NS * 4000.0 * 1.5);
    $error("scan shift did not finish");
    $finish;
  end

endmodule
