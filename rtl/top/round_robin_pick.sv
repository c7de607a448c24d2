// Round-robin choice from a request vector and the pointer of the last grant,
// with a packet lock that keeps the locked requester.
module round_robin_pick #(
  parameter int WIDTH = 4
) (
  input  logic [WIDTH-1:0] request,
  input  logic [WIDTH-1:1] after_last,   // requesters behind the last grant
  input  logic             locked,
  input  logic [WIDTH-1:0] lock_mask,    // the locked requester
  output logic [WIDTH-1:0] grant
);

  logic [WIDTH-1:0] masked_request;
  logic [WIDTH-1:0] masked_grant;
  logic [WIDTH-1:0] plain_grant;
  logic [WIDTH-1:0] arbiter_grant;

  // LOWEST REQUEST
  assign masked_request = request & {after_last, 1'b0};

  assign masked_grant = masked_request & (~masked_request + WIDTH'(1));

  assign plain_grant = request & (~request + WIDTH'(1));

  assign arbiter_grant = (masked_request != '0) ? masked_grant : plain_grant;

  // LOCK
  assign grant = locked ? (request & lock_mask) : arbiter_grant;

endmodule
