// Delay line that gives the staggered shift clock taps.
module shift_clock_delay #(
  parameter int CELLS_PER_TAP = 6   // HB4xp67 is about 48 ps at FF and 105 ps at SS
) (
  input  logic       clk_in,
  output logic [3:0] tap
);

  localparam int CELLS = 3 * CELLS_PER_TAP;

  // DELAY CHAIN
  logic [CELLS:0] node;

  assign node[0] = clk_in;

  for (genvar i = 0; i < CELLS; i++) begin : stage
    (* keep *)
    HB4xp67_ASAP7_75t_R delay_cell (
      .A(node[i]),
      .Y(node[i+1])
    );
  end

  // TAPS
  for (genvar k = 0; k < 4; k++) begin : tap_out
    assign tap[k] = node[k*CELLS_PER_TAP];
  end

endmodule
