// Position of the most significant set bit, found by halving.
module leading_one #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0]         value,
  output logic [$clog2(WIDTH)-1:0] position,
  output logic                     found
);

  localparam int LEVELS = $clog2(WIDTH);

  // HALVING STAGES
  // window[k] holds the 2^k bits that still contain the leading one
  logic [WIDTH-1:0] window [LEVELS+1];

  assign window[LEVELS] = value;

  for (genvar level = LEVELS - 1; level >= 0; level--) begin : halve
    localparam int HALF = 1 << level;

    logic [HALF-1:0] upper;
    logic [HALF-1:0] lower;

    assign upper = window[level+1][2*HALF-1:HALF];
    assign lower = window[level+1][HALF-1:0];
    assign position[level] = |upper;
    assign window[level] = WIDTH'(position[level] ? upper : lower);
  end

  assign found = |value;

endmodule
