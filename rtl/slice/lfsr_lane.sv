// Galois LFSR that gives one lane its rounding bits.
module lfsr_lane #(
  parameter logic [15:0] RESET_STATE = 16'hACE1
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        seed_load,
  input  logic [15:0] seed_value,
  input  logic        step,
  output logic [7:0]  random
);

  logic [15:0] state;

  // A written seed has priority over a step in the same cycle. Zero would lock the register, so it loads one.
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= RESET_STATE;
    end else if (seed_load) begin
      state <= (seed_value == 16'h0000) ? 16'h0001 : seed_value;
    end else if (step) begin
      state <= (state >> 1) ^ (state[0] ? 16'hB400 : 16'h0000);
    end
  end

  assign random = state[7:0];

endmodule
