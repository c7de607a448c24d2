// Sign-off mutant 27 of the top ties bit 0 of masked_grant to 0 where
// arbiter_grant selects it. masked_request is request masked by
// {after_last, 1'b0}, so its bit 0 is 0 for every input, and masked_grant, its
// lowest set bit, has bit 0 at 0 as well. The mutant therefore grants exactly as
// the design does, at every width. The proof covers the two widths the top uses
// (2 in each egress merge, 4 in the ingress steering's arbiters) with every
// input free.
module pick_grant_check #(
  parameter int WIDTH = 4
) (
  input logic [WIDTH-1:0] masked_request,
  input logic [WIDTH-1:0] masked_grant,
  input logic [WIDTH-1:0] plain_grant,
  input logic [WIDTH-1:0] arbiter_grant
);

  // MUTANT FORM
  logic [WIDTH-1:0] arbiter_grant_mutant;

  assign arbiter_grant_mutant = (masked_request != '0) ? (masked_grant & ~WIDTH'(1)) : plain_grant;

  // PROPERTIES
  always_comb begin
    pick_grant_equal: assert (arbiter_grant == arbiter_grant_mutant);
  end

endmodule

bind round_robin_pick pick_grant_check #(
  .WIDTH(WIDTH)
) check (
  .masked_request(masked_request),
  .masked_grant  (masked_grant),
  .plain_grant   (plain_grant),
  .arbiter_grant (arbiter_grant)
);

module pick_grant_top (
  input logic       clk,
  input logic [1:0] request_2,
  input logic [1:1] after_last_2,
  input logic       locked_2,
  input logic [1:0] lock_mask_2,
  input logic [3:0] request_4,
  input logic [3:1] after_last_4,
  input logic       locked_4,
  input logic [3:0] lock_mask_4
);

  round_robin_pick #(
    .WIDTH(2)
  ) pick_2 (
    .request   (request_2),
    .after_last(after_last_2),
    .locked    (locked_2),
    .lock_mask (lock_mask_2),
    .grant     ()
  );

  round_robin_pick #(
    .WIDTH(4)
  ) pick_4 (
    .request   (request_4),
    .after_last(after_last_4),
    .locked    (locked_4),
    .lock_mask (lock_mask_4),
    .grant     ()
  );

endmodule
