// Sign-off mutant 1 ties grp_expected[186] (bit 4 of group 26's count) to 1
// in the nonzero test of group_open[26]. It changes the flag only for an
// enabled group with a count of zero, and slice_config enables a group only
// for a written count of 1 to 64 while reset clears both, so that state is
// never reached and the mutant is equivalent.
module group_open_check (
  input logic            clk,
  input logic            rst,
  input logic [31:0]     grp_enable,
  input logic [32*7-1:0] grp_expected,
  input logic [31:0]     group_open
);

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    if (rst)
      started <= 1'b1;
  end

  // MUTANT FORM
  logic [6:0] expected_26;
  logic       group_open_26_mutant;

  assign expected_26          = grp_expected[26*7 +: 7];
  assign group_open_26_mutant = grp_enable[26] && (expected_26 | 7'h10) != 7'd0 && expected_26 <= 7'd64;

  // PROPERTIES
  always_comb begin
    if (started) begin
      for (int g = 0; g < 32; g++)
        assert (!grp_enable[g] || grp_expected[g*7 +: 7] != 7'd0);
      group_open_equal: assert (group_open[26] == group_open_26_mutant);
    end
  end

endmodule

bind block_tracker group_open_check check (
  .clk         (clk),
  .rst         (rst),
  .grp_enable  (grp_enable),
  .grp_expected(grp_expected),
  .group_open  (group_open)
);

module group_open_top (
  input logic           ring_clk,
  input logic           ring_rst,
  input logic [8:0]     reg_addr,
  input logic           reg_wr_valid,
  input logic [15:0]    reg_wr_data,
  input logic           clk,
  input logic           rst,
  input logic           head_valid,
  input logic [191:0]   head_flit,
  input logic [7:0]     head_scale,
  input logic           second_valid,
  input logic [191:0]   second_flit,
  input logic           bist_hold,
  input logic           bist_clear,
  input logic           rq_release
);

  // GROUP TABLE
  logic [32*7-1:0] grp_expected;
  logic [31:0]     grp_enable;
  logic [32*8-1:0] grp_min_exp;
  logic [32*6-1:0] grp_share;
  logic            cmd_free_valid;
  logic [4:0]      cmd_free_group;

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
    .grp_expected        (grp_expected),
    .grp_enable          (grp_enable),
    .grp_min_exp         (grp_min_exp),
    .grp_share           (grp_share),
    .seed_load           (),
    .seed_value          (),
    .cmd_free_valid      (cmd_free_valid),
    .cmd_free_group      (cmd_free_group),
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

  // TRACKER
  block_tracker tracker (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (1'b0),
    .head_valid         (head_valid),
    .head_flit          (head_flit),
    .head_scale         (head_scale),
    .second_valid       (second_valid),
    .second_flit        (second_flit),
    .issue_pop          (),
    .issue_pop2         (),
    .grp_expected       (grp_expected),
    .grp_enable         (grp_enable),
    .grp_min_exp        (grp_min_exp),
    .grp_share          (grp_share),
    .cmd_free_valid     (cmd_free_valid),
    .cmd_free_group     (cmd_free_group),
    .bist_hold          (bist_hold),
    .bist_clear         (bist_clear),
    .rq_release         (rq_release),
    .beat_valid         (),
    .beat_index         (),
    .beat_index_all     (),
    .beat_index_pairs   (),
    .beat_pick_pairs    (),
    .beat_slot          (),
    .beat_last          (),
    .beat_first_of_block(),
    .beat_be            (),
    .beat_group         (),
    .beat_block         (),
    .beat_mxfp8         (),
    .beat_scale         (),
    .beat_elements      (),
    .beat_pairs         (),
    .beat_pair_valid    (),
    .ev_contrib         (),
    .ev_complete        (),
    .ev_complete_group  (),
    .ev_proto_err       (),
    .ev_table_full      (),
    .ev_share_drop      (),
    .pipe_idle          ()
  );

endmodule
