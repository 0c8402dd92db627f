// ===========================================================================
// cells.sv: four-state models of the kit's flops and clock gates
// ===========================================================================

`timescale 1ns/1ps

// Muxed scan flop with an inverting output, as the kit's SDFH
module asap7_scan_flop (
  input  logic CLK,
  input  logic D,
  input  logic SE,
  input  logic SI,
  output logic QN
);

  always @(posedge CLK) begin
    QN <= ~(SE ? SI : D);
  end

endmodule

// Plain flop with an inverting output, as DFFHQN
module asap7_flop (
  input  logic CLK,
  input  logic D,
  output logic QN
);

  always @(posedge CLK) begin
    QN <= ~D;
  end

endmodule

// Flop with asynchronous set and reset, as DFFASRHQN. RESETN low gives
// QN high and SETN low gives QN low; with both low QN is low, as the
// library's clear_preset_var states.
module asap7_flop_async (
  input  logic CLK,
  input  logic D,
  input  logic RESETN,
  input  logic SETN,
  output logic QN
);

  always @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!SETN) begin
      QN <= 1'b0;
    end else if (!RESETN) begin
      QN <= 1'b1;
    end else begin
      QN <= ~D;
    end
  end

endmodule

// Clock gate with its enable latched while the clock is low
module asap7_clock_gate (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_q;

  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_q = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_q;

endmodule
