// Sign-off mutant 108 inverts apply as the load enable of cmd_free_group, so
// the register loads hold_data in every cycle except the apply cycle. The
// group is read only with cmd_free_valid, in the cycle after apply, and
// hold_data has not changed since the cycle before apply, so both forms hold
// the same group there.
//
// That rests on the clock ratio. A ring reset can drop a request that the core
// has already synchronized, and a write at the next ring edge could then
// change hold_data during apply. The 4 ns ring clock holds each level for more
// than two 941 ps core periods, so that edge comes only after apply. The
// harness holds every ring clock level for at least RING_HOLD steps (two core
// periods), and the fast_ring task drops that limit to show the failure.
module free_group_check (
  input logic        clk,
  input logic        rst,
  input logic        apply,
  input logic [15:0] hold_data,
  input logic        cmd_free_valid,
  input logic [4:0]  cmd_free_group
);

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    if (rst)
      started <= 1'b1;
  end

  // MUTANT FORM
  logic [4:0] cmd_free_group_mutant;

  always_ff @(posedge clk) begin
    if (!apply)
      cmd_free_group_mutant <= hold_data[4:0];
  end

  // PROPERTIES
  always_comb begin
    if (started && cmd_free_valid)
      free_group_equal: assert (cmd_free_group == cmd_free_group_mutant);
    free_command: cover (started && cmd_free_valid);
  end

endmodule

bind slice_config free_group_check check (
  .clk           (clk),
  .rst           (rst),
  .apply         (apply),
  .hold_data     (hold_data),
  .cmd_free_valid(cmd_free_valid),
  .cmd_free_group(cmd_free_group)
);

module free_group_top #(
  parameter int RING_HOLD = 4  // steps, two core periods
) (
  input logic        step_clock,
  input logic        ring_toggle,
  input logic        ring_rst,
  input logic [8:0]  reg_addr,
  input logic        reg_wr_valid,
  input logic [15:0] reg_wr_data,
  input logic        rst
);

  // CLOCKS
  // The script turns the registers on step_clock into registers on the
  // solver's own step, because read_slang ignores the gclk attribute. The
  // core clock then toggles in every step, and the ring clock toggles when
  // ring_toggle asks for it once its level has lasted RING_HOLD steps.
  logic       clk = 1'b0;
  logic       ring_clk = 1'b0;
  logic [3:0] ring_level_steps = 4'd1;

  always_ff @(posedge step_clock) begin
    clk <= !clk;
    if (ring_toggle && ring_level_steps >= 4'(RING_HOLD)) begin
      ring_clk         <= !ring_clk;
      ring_level_steps <= 4'd1;
    end else if (ring_level_steps != 4'd15) begin
      ring_level_steps <= ring_level_steps + 4'd1;
    end
  end

  // CONFIGURATION
  slice_config config_regs (
    .ring_clk            (ring_clk),
    .ring_rst            (ring_rst),
    .reg_addr            (reg_addr),
    .reg_wr_valid        (reg_wr_valid),
    .reg_wr_data         (reg_wr_data),
    .reg_wr_error        (),
    .reg_rd_data         (),
    .reg_rd_error        (),
    .clk                 (clk),
    .rst                 (rst),
    .grp_expected        (),
    .grp_enable          (),
    .grp_min_exp         (),
    .grp_share           (),
    .seed_load           (),
    .seed_value          (),
    .cmd_free_valid      (),
    .cmd_free_group      (),
    .bist_start          (),
    .ev_contrib          (1'b0),
    .ev_complete         (1'b0),
    .ev_complete_group   (5'd0),
    .ev_proto_err        (1'b0),
    .ev_table_full       (1'b0),
    .ev_share_drop       (1'b0),
    .ev_overflow_lanes   (4'd0),
    .ev_overflow_lanes_rq(4'd0),
    .bist_done           (1'b0),
    .bist_running        (1'b0),
    .bist_fail           (6'd0)
  );

endmodule
