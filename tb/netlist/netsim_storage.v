`timescale 1ns/1ps

// Flops and latches switch 10 ps after their clock, so that a flop behind the
// zero-delay clock tree or a clock gate never samples data launched at the same
// edge. Verilator evaluates the clock tree and clock gates before any flop takes
// its new value, and a delay would cost it one coroutine per flop, so it runs
// without one.
`ifndef NETSIM_CLOCK_TO_Q
`ifdef VERILATOR
`define NETSIM_CLOCK_TO_Q
`else
`define NETSIM_CLOCK_TO_Q #0.010
`endif
`endif

// 48 ps per HB4xp67, its FF figure without wires
`ifndef NETSIM_DELAY_CELL
`define NETSIM_DELAY_CELL 0.048
`endif

// STORAGE ELEMENTS
// In four-state runs a clock edge to or from X leaves the stored bit only if it equals D.
module netsim_flop #(
  parameter bit FALLING = 1'b0
) (
  input  wire clk,
  input  wire d,
  output reg  q
);

`ifdef NETSIM_FOUR_STATE
  reg last_clk;
  reg start_known;
  reg end_possible;

  initial last_clk = 1'bx;

  always @(clk) begin
    start_known = last_clk === FALLING;
    end_possible = clk === !FALLING || (clk !== 1'b0 && clk !== 1'b1);
    if (start_known && clk === !FALLING)
      q <= `NETSIM_CLOCK_TO_Q d;
    else if ((start_known || last_clk !== !FALLING) && end_possible && q !== d)
      q <= `NETSIM_CLOCK_TO_Q 1'bx;
    last_clk = clk;
  end
`else
  if (FALLING) begin : falling
    always @(negedge clk)
      q <= `NETSIM_CLOCK_TO_Q d;
  end else begin : rising
    always @(posedge clk)
      q <= `NETSIM_CLOCK_TO_Q d;
  end
`endif

endmodule

module netsim_latch #(
  parameter bit OPEN_HIGH = 1'b1
) (
  input  wire clk,
  input  wire d,
  output reg  q
);

`ifdef NETSIM_FOUR_STATE
  always @(clk or d) begin
    if (clk === OPEN_HIGH)
      q <= `NETSIM_CLOCK_TO_Q d;
    else if (clk !== !OPEN_HIGH && q !== d)
      q <= `NETSIM_CLOCK_TO_Q 1'bx;
  end
`else
  always @(clk or d) begin
    if (clk == OPEN_HIGH)
      q <= `NETSIM_CLOCK_TO_Q d;
  end
`endif

endmodule

// CELL TEMPLATES
`define NETSIM_PLAIN_FLOP(cell, falling, out, invert) \
module cell (out, D, CLK); \
  output out; \
  input D, CLK; \
  wire state; \
  netsim_flop #(falling) store (.clk(CLK), .d(D), .q(state)); \
  assign out = invert ^ state; \
endmodule

`define NETSIM_SCAN_FLOP(cell, falling) \
module cell (QN, D, SE, SI, CLK); \
  output QN; \
  input D, SE, SI, CLK; \
  wire state; \
  netsim_flop #(falling) store (.clk(CLK), .d(SE ? SI : D), .q(state)); \
  assign QN = ~state; \
endmodule

`define NETSIM_LATCH(cell, open_high) \
module cell (Q, D, CLK); \
  output Q; \
  input D, CLK; \
  netsim_latch #(open_high) store (.clk(CLK), .d(D), .q(Q)); \
endmodule

`define NETSIM_CLOCK_GATE(cell) \
module cell (GCLK, ENA, SE, CLK); \
  output GCLK; \
  input ENA, SE, CLK; \
  wire enable; \
  netsim_latch #(1'b0) store (.clk(CLK), .d(ENA | SE), .q(enable)); \
  assign GCLK = CLK & enable; \
endmodule
