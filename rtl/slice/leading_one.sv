// Position of the most significant set bit, from a prefix OR and a one-hot encode.
module leading_one #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0]         value,
  output logic [$clog2(WIDTH)-1:0] position,
  output logic                     found
);

  // BITS ABOVE EACH POSITION
  logic [WIDTH-1:0] at_or_above;
  logic [WIDTH-1:0] onehot;

  always_comb begin
    at_or_above = value;
    for (int span = 1; span < WIDTH; span = span * 2)
      at_or_above = at_or_above | (at_or_above >> span);
  end

  assign onehot = value & ~(at_or_above >> 1);

  // ENCODE
  always_comb begin
    position = '0;
    for (int p = 0; p < WIDTH; p++)
      position = position | ($clog2(WIDTH)'(p) & {$clog2(WIDTH){onehot[p]}});
  end

  assign found = |value;

endmodule
