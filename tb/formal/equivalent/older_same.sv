// Sign-off mutant 92 ties read_entry to 0 where it selects occupied[!read_entry]
// in older_same. The mutant reads occupied[1] where the design reads occupied[0],
// which can differ only while read_entry is 1. There read_done[0] already implies
// occupied[0], and older_same is used only in read_go, which also requires
// occupied[1], so read_go is unchanged and the mutant is equivalent.
module older_same_check (
  input logic       clk,
  input logic       rst,
  input logic [1:0] occupied,
  input logic [1:0] read_done,
  input logic       read_entry,
  input logic [9:0] entry_block [2],
  input logic [6:0] read_local,
  input logic       q5_valid,
  input logic       pending_same,
  input logic       read_go
);

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    if (rst)
      started <= 1'b1;
  end

  // MUTANT FORM
  logic older_same_mutant;
  logic read_go_mutant;

  assign older_same_mutant = occupied[1] && read_done[!read_entry]
                          && entry_block[!read_entry][9:3] == read_local;
  assign read_go_mutant    = occupied[read_entry] && !read_done[read_entry]
                          && !q5_valid && !older_same_mutant && !pending_same;

  // PROPERTIES
  always_comb begin
    if (started) begin
      assert (!read_done[0] || occupied[0]);
      assert (!read_done[1] || occupied[1]);
      read_go_equal: assert (read_go == read_go_mutant);
    end
  end

endmodule

bind requantizer older_same_check check (
  .clk         (clk),
  .rst         (rst),
  .occupied    (occupied),
  .read_done   (read_done),
  .read_entry  (read_entry),
  .entry_block (entry_block),
  .read_local  (read_local),
  .q5_valid    (q5_valid),
  .pending_same(pending_same),
  .read_go     (read_go)
);

module older_same_top (
  input logic           clk,
  input logic           rst,
  input logic           rq_valid,
  input logic [1:0]     rq_beat,
  input logic [255:0]   rq_sum,
  input logic [7:0]     rq_be,
  input logic [4:0]     rq_group,
  input logic [9:0]     rq_block,
  input logic [127:0]   rs_rdata_0,
  input logic [127:0]   rs_rdata_1,
  input logic [7:0]     seed_load,
  input logic [15:0]    seed_value,
  input logic           bist_clear,
  input logic           res_ready
);

  // REQUANTIZER
  requantizer requant (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (1'b0),
    .rq_valid            (rq_valid),
    .rq_beat             (rq_beat),
    .rq_sum              (rq_sum),
    .rq_be               (rq_be),
    .rq_group            (rq_group),
    .rq_block            (rq_block),
    .rq_release          (),
    .rs_en               (),
    .rs_we               (),
    .rs_addr             (),
    .rs_wdata            (),
    .rs_rdata_0          (rs_rdata_0),
    .rs_rdata_1          (rs_rdata_1),
    .seed_load           (seed_load),
    .seed_value          (seed_value),
    .bist_clear          (bist_clear),
    .res_valid           (),
    .res_ready           (res_ready),
    .res_group           (),
    .res_block           (),
    .res_scale           (),
    .res_codes           (),
    .ev_overflow_lanes_rq(),
    .busy                ()
  );

endmodule
