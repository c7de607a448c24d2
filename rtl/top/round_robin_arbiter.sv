// Round-robin arbiter whose priority moves to the requester after the last grant.
module round_robin_arbiter #(
  parameter int WIDTH = 4
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] request,
  input  logic             advance,   // grant taken this cycle
  output logic [WIDTH-1:0] grant
);

  logic [WIDTH-1:1] after_last;      // requesters behind the last grant
  logic [WIDTH-1:1] after_grant;

  // LOWEST REQUEST
  round_robin_pick #(
    .WIDTH(WIDTH)
  ) u_pick (
    .request   (request),
    .after_last(after_last),
    .locked    (1'b0),
    .lock_mask ('0),
    .grant     (grant)
  );

  // POINTER
  for (genvar i = 1; i < WIDTH; i++) begin : position
    assign after_grant[i] = (grant[i-1:0] != '0);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      after_last <= '0;
    end else if (advance) begin
      after_last <= after_grant;
    end
  end

endmodule
