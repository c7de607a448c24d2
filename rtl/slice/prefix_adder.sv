// Kogge-Stone adder for the partial-sum add loop.
module prefix_adder #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH-1:0] sum,
  output logic             overflow   // signed overflow
);

  localparam int LEVELS = $clog2(WIDTH);

  // BIT GENERATE AND PROPAGATE
  logic [WIDTH-1:0] half_sum;
  logic [WIDTH-1:0] group_generate  [LEVELS+1];
  logic [WIDTH-1:0] group_propagate [LEVELS];

  assign half_sum           = a ^ b;
  assign group_generate[0]  = a & b;
  assign group_propagate[0] = half_sum;

  // PREFIX TREE
  for (genvar level = 0; level < LEVELS; level++) begin : tree
    localparam int SPAN = 1 << level;

    for (genvar i = 0; i < WIDTH; i++) begin : node
      if (i >= SPAN) begin : combine
        assign group_generate[level+1][i] = group_generate[level][i] | (group_propagate[level][i] & group_generate[level][i-SPAN]);
      end else begin : pass
        assign group_generate[level+1][i] = group_generate[level][i];
      end

      // The last level needs no propagate term
      if (level < LEVELS - 1) begin : next_propagate
        if (i >= SPAN) begin : combine
          assign group_propagate[level+1][i] = group_propagate[level][i] & group_propagate[level][i-SPAN];
        end else begin : pass
          assign group_propagate[level+1][i] = group_propagate[level][i];
        end
      end
    end
  end

  // SUM
  logic [WIDTH-1:0] carry;

  assign carry    = group_generate[LEVELS];
  assign sum      = half_sum ^ {carry[WIDTH-2:0], 1'b0};
  assign overflow = carry[WIDTH-1] ^ carry[WIDTH-2];

endmodule
