// Reduce slice: one hardened partition of the all-reduce engine.
module reduce_slice #(
  parameter  int LANES       = 8,
  localparam int SCAN_CHAINS = 29
) (
  input  logic                   core_clk,
  input  logic                   ring_clk,
  input  logic                   core_rst_n,
  input  logic                   ring_rst_n,

  // INGRESS
  input  logic                   in_valid,
  input  logic [191:0]           in_flit,
  input  logic [7:0]             in_scale,
  output logic                   in_credit,

  // EGRESS
  output logic                   out_valid,
  output logic [95:0]            out_flit,
  input  logic                   out_credit,

  // RING
  input  logic                   ring_in_valid,
  input  logic [15:0]            ring_in_data,
  output logic                   ring_out_valid,
  output logic [15:0]            ring_out_data,

  // TEST
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,
  input  logic                   scan_en,
  input  logic                   scan_mode
);

  // CLOCKS AND RESETS
  // Ring-domain registers move to the core clock in scan so that the whole slice shifts in one group.
  logic ring_domain_clk;
  logic core_rst_n_sync;
  logic ring_rst_n_sync;
  logic rst;
  logic ring_rst;

  clock_mux ring_clock_select (
    .clk0   (ring_clk),
    .clk1   (core_clk),
    .sel    (scan_mode),
    .clk_out(ring_domain_clk)
  );

  reset_sync core_reset (
    .clk      (core_clk),
    .rst_in_n (core_rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(core_rst_n_sync)
  );

  reset_sync ring_reset (
    .clk      (ring_domain_clk),
    .rst_in_n (ring_rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(ring_rst_n_sync)
  );

  assign rst      = !core_rst_n_sync;
  assign ring_rst = !ring_rst_n_sync;

  // SCAN
  // Chains are stitched after synthesis, which connects scan_in and drives scan_out.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [SCAN_CHAINS-1:0] scan_in_unused;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_in_unused = scan_in;
  assign scan_out       = '0;

  // INGRESS QUEUE
  logic         issue_pop;
  logic         issue_pop2;
  logic         head_valid;
  logic [191:0] head_flit;
  logic [7:0]   head_scale;
  logic         second_valid;
  logic [191:0] second_flit;

  ingress_queue queue (
    .clk         (core_clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .in_valid    (in_valid),
    .in_flit     (in_flit),
    .in_scale    (in_scale),
    .in_credit   (in_credit),
    .issue_pop   (issue_pop),
    .issue_pop2  (issue_pop2),
    .head_valid  (head_valid),
    .head_flit   (head_flit),
    .head_scale  (head_scale),
    .second_valid(second_valid),
    .second_flit (second_flit)
  );

  // TRACKER AND ISSUE
  logic [32*7-1:0] grp_expected;
  logic [31:0]     grp_enable;
  logic [32*8-1:0] grp_min_exp;
  logic [32*6-1:0] grp_share;
  logic            cmd_free_valid;
  logic [4:0]      cmd_free_group;
  logic            bist_hold;
  logic            bist_clear;
  logic            rq_release;

  logic            beat_valid;
  logic [1:0]      beat_index;
  logic [1:0]      beat_index_all;
  logic [1:0]      beat_index_pairs;
  logic            beat_pick_pairs;
  logic [4:0]      beat_slot;
  logic            beat_last;
  logic            beat_first_of_block;
  logic [7:0]      beat_be;
  logic [4:0]      beat_group;
  logic [9:0]      beat_block;
  logic            beat_mxfp8;
  logic [7:0]      beat_scale;
  logic [63:0]     beat_elements;
  logic [167:0]    beat_pairs;
  logic [7:0]      beat_pair_valid;

  logic            ev_contrib;
  logic            ev_complete;
  logic [4:0]      ev_complete_group;
  logic            ev_proto_err;
  logic            ev_table_full;
  logic            ev_share_drop;
  logic            pipe_idle;

  block_tracker tracker (
    .clk                (core_clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .head_valid         (head_valid),
    .head_flit          (head_flit),
    .head_scale         (head_scale),
    .second_valid       (second_valid),
    .second_flit        (second_flit),
    .issue_pop          (issue_pop),
    .issue_pop2         (issue_pop2),
    .grp_expected       (grp_expected),
    .grp_enable         (grp_enable),
    .grp_min_exp        (grp_min_exp),
    .grp_share          (grp_share),
    .cmd_free_valid     (cmd_free_valid),
    .cmd_free_group     (cmd_free_group),
    .bist_hold          (bist_hold),
    .bist_clear         (bist_clear),
    .rq_release         (rq_release),
    .beat_valid         (beat_valid),
    .beat_index         (beat_index),
    .beat_index_all     (beat_index_all),
    .beat_index_pairs   (beat_index_pairs),
    .beat_pick_pairs    (beat_pick_pairs),
    .beat_slot          (beat_slot),
    .beat_last          (beat_last),
    .beat_first_of_block(beat_first_of_block),
    .beat_be            (beat_be),
    .beat_group         (beat_group),
    .beat_block         (beat_block),
    .beat_mxfp8         (beat_mxfp8),
    .beat_scale         (beat_scale),
    .beat_elements      (beat_elements),
    .beat_pairs         (beat_pairs),
    .beat_pair_valid    (beat_pair_valid),
    .ev_contrib         (ev_contrib),
    .ev_complete        (ev_complete),
    .ev_complete_group  (ev_complete_group),
    .ev_proto_err       (ev_proto_err),
    .ev_table_full      (ev_table_full),
    .ev_share_drop      (ev_share_drop),
    .pipe_idle          (pipe_idle)
  );

  // DECODER
  logic [LANES*32-1:0] lane_c;
  logic [LANES-1:0]    lane_ovf;

  block_decoder #(.LANES(LANES)) decoder (
    .clk             (core_clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .beat_valid      (beat_valid),
    .beat_index_all  (beat_index_all),
    .beat_index_pairs(beat_index_pairs),
    .beat_pick_pairs (beat_pick_pairs),
    .beat_be         (beat_be),
    .beat_mxfp8      (beat_mxfp8),
    .beat_scale      (beat_scale),
    .beat_elements   (beat_elements),
    .beat_pairs      (beat_pairs),
    .beat_pair_valid (beat_pair_valid),
    .lane_c          (lane_c),
    .lane_ovf        (lane_ovf)
  );

  // ACCUMULATOR
  logic                rf_rd_en;
  logic [6:0]          rf_rd_addr;
  logic [LANES*32-1:0] rf_rd_data;
  logic                rf_wr_en;
  logic [6:0]          rf_wr_addr;
  logic [LANES*32-1:0] rf_wr_data;

  logic                rq_valid;
  logic [1:0]          rq_beat;
  logic [LANES*32-1:0] rq_sum;
  logic [7:0]          rq_be;
  logic [4:0]          rq_group;
  logic [9:0]          rq_block;
  logic [3:0]          ev_overflow_lanes;

  partial_sum_accumulator #(.LANES(LANES), .ROW_BITS(7)) accumulator (
    .clk                (core_clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .beat_valid         (beat_valid),
    .beat_index         (beat_index),
    .beat_slot          (beat_slot),
    .beat_last          (beat_last),
    .beat_first_of_block(beat_first_of_block),
    .beat_be            (beat_be),
    .beat_group         (beat_group),
    .beat_block         (beat_block),
    .lane_c             (lane_c),
    .lane_ovf           (lane_ovf),
    .rf_rd_en           (rf_rd_en),
    .rf_rd_addr         (rf_rd_addr),
    .rf_rd_data         (rf_rd_data),
    .rf_wr_en           (rf_wr_en),
    .rf_wr_addr         (rf_wr_addr),
    .rf_wr_data         (rf_wr_data),
    .rq_valid           (rq_valid),
    .rq_beat            (rq_beat),
    .rq_sum             (rq_sum),
    .rq_be              (rq_be),
    .rq_group           (rq_group),
    .rq_block           (rq_block),
    .ev_overflow_lanes  (ev_overflow_lanes),
    .bist_clear         (bist_clear)
  );

  // BIST
  logic                bist_sel;
  logic                bist_rf_rd_en;
  logic [6:0]          bist_rf_rd_addr;
  logic                bist_rf_wr_en;
  logic [6:0]          bist_rf_wr_addr;
  logic [63:0]         bist_rf_wr_data;
  logic                bist_rs_en;
  logic                bist_rs_we;
  logic [7:0]          bist_rs_addr;
  logic [127:0]        bist_rs_wdata;
  logic                bist_start;
  logic                bist_done;
  logic                bist_running;
  logic [5:0]          bist_fail;
  logic                requant_busy;
  logic                packer_idle;
  logic [LANES*16-1:0] rs_rdata_0;
  logic [LANES*16-1:0] rs_rdata_1;

  memory_bist bist (
    .clk         (core_clk),
    .rst         (rst),
    .start       (bist_start),
    .pipe_idle   (pipe_idle),
    .requant_idle(!requant_busy),
    .packer_idle (packer_idle),
    .bist_hold   (bist_hold),
    .bist_clear  (bist_clear),
    .bist_sel    (bist_sel),
    .rf_rd_en    (bist_rf_rd_en),
    .rf_rd_addr  (bist_rf_rd_addr),
    .rf_wr_en    (bist_rf_wr_en),
    .rf_wr_addr  (bist_rf_wr_addr),
    .rf_wr_data  (bist_rf_wr_data),
    .rf_rd_data  (rf_rd_data),
    .rs_en       (bist_rs_en),
    .rs_we       (bist_rs_we),
    .rs_addr     (bist_rs_addr),
    .rs_wdata    (bist_rs_wdata),
    .rs_rdata    ({rs_rdata_1, rs_rdata_0}),
    .done        (bist_done),
    .running     (bist_running),
    .fail        (bist_fail)
  );

  // PARTIAL-SUM REGFILES
  // Regfile j holds lanes 2j and 2j+1.
  for (genvar j = 0; j < LANES / 2; j++) begin : regfile
    sram_2p_128x64 memory (
      .clk         (core_clk),
      .scan_mode   (scan_mode),
      .rd_en       (rf_rd_en),
      .rd_addr     (rf_rd_addr),
      .rd_data     (rf_rd_data[j*64 +: 64]),
      .wr_en       (rf_wr_en),
      .wr_addr     (rf_wr_addr),
      .wr_data     (rf_wr_data[j*64 +: 64]),
      .bist_sel    (bist_sel),
      .bist_rd_en  (bist_rf_rd_en),
      .bist_rd_addr(bist_rf_rd_addr),
      .bist_wr_en  (bist_rf_wr_en),
      .bist_wr_addr(bist_rf_wr_addr),
      .bist_wr_data(bist_rf_wr_data)
    );
  end

  // REQUANTIZER
  logic [1:0]           rs_en;
  logic                 rs_we;
  logic [7:0]           rs_addr;
  logic [LANES*16-1:0]  rs_wdata;
  logic [LANES-1:0]     seed_load;
  logic [15:0]          seed_value;
  logic                 res_valid;
  logic                 res_ready;
  logic [4:0]           res_group;
  logic [9:0]           res_block;
  logic [7:0]           res_scale;
  logic [4*LANES*8-1:0] res_codes;
  logic [3:0]           ev_overflow_lanes_rq;

  requantizer #(.LANES(LANES)) requant (
    .clk                 (core_clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .rq_valid            (rq_valid),
    .rq_beat             (rq_beat),
    .rq_sum              (rq_sum),
    .rq_be               (rq_be),
    .rq_group            (rq_group),
    .rq_block            (rq_block),
    .rq_release          (rq_release),
    .rs_en               (rs_en),
    .rs_we               (rs_we),
    .rs_addr             (rs_addr),
    .rs_wdata            (rs_wdata),
    .rs_rdata_0          (rs_rdata_0),
    .rs_rdata_1          (rs_rdata_1),
    .seed_load           (seed_load),
    .seed_value          (seed_value),
    .bist_clear          (bist_clear),
    .res_valid           (res_valid),
    .res_ready           (res_ready),
    .res_group           (res_group),
    .res_block           (res_block),
    .res_scale           (res_scale),
    .res_codes           (res_codes),
    .ev_overflow_lanes_rq(ev_overflow_lanes_rq),
    .busy                (requant_busy)
  );

  // RESIDUAL SRAMS
  sram_1p_256x128 residual_0 (
    .clk       (core_clk),
    .scan_mode (scan_mode),
    .en        (rs_en[0]),
    .we        (rs_we),
    .addr      (rs_addr),
    .wdata     (rs_wdata),
    .rdata     (rs_rdata_0),
    .bist_sel  (bist_sel),
    .bist_en   (bist_rs_en),
    .bist_we   (bist_rs_we),
    .bist_addr (bist_rs_addr),
    .bist_wdata(bist_rs_wdata)
  );

  sram_1p_256x128 residual_1 (
    .clk       (core_clk),
    .scan_mode (scan_mode),
    .en        (rs_en[1]),
    .we        (rs_we),
    .addr      (rs_addr),
    .wdata     (rs_wdata),
    .rdata     (rs_rdata_1),
    .bist_sel  (bist_sel),
    .bist_en   (bist_rs_en),
    .bist_we   (bist_rs_we),
    .bist_addr (bist_rs_addr),
    .bist_wdata(bist_rs_wdata)
  );

  // EGRESS PACKER
  egress_packer #(.LANES(LANES)) packer (
    .clk       (core_clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .res_valid (res_valid),
    .res_ready (res_ready),
    .res_group (res_group),
    .res_block (res_block),
    .res_scale (res_scale),
    .res_codes (res_codes),
    .out_valid (out_valid),
    .out_flit  (out_flit),
    .out_credit(out_credit),
    .idle      (packer_idle)
  );

  // CONFIGURATION
  logic [8:0]  reg_addr;
  logic        reg_wr_valid;
  logic [15:0] reg_wr_data;
  logic        reg_wr_error;
  logic [15:0] reg_rd_data;
  logic        reg_rd_error;

  slice_ring_node ring_node (
    .clk           (ring_domain_clk),
    .rst           (ring_rst),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .reg_addr      (reg_addr),
    .reg_wr_valid  (reg_wr_valid),
    .reg_wr_data   (reg_wr_data),
    .reg_wr_error  (reg_wr_error),
    .reg_rd_data   (reg_rd_data),
    .reg_rd_error  (reg_rd_error)
  );

  slice_config #(.LANES(LANES)) config_regs (
    .ring_clk            (ring_domain_clk),
    .ring_rst            (ring_rst),
    .reg_addr            (reg_addr),
    .reg_wr_valid        (reg_wr_valid),
    .reg_wr_data         (reg_wr_data),
    .reg_wr_error        (reg_wr_error),
    .reg_rd_data         (reg_rd_data),
    .reg_rd_error        (reg_rd_error),
    .clk                 (core_clk),
    .rst                 (rst),
    .grp_expected        (grp_expected),
    .grp_enable          (grp_enable),
    .grp_min_exp         (grp_min_exp),
    .grp_share           (grp_share),
    .seed_load           (seed_load),
    .seed_value          (seed_value),
    .cmd_free_valid      (cmd_free_valid),
    .cmd_free_group      (cmd_free_group),
    .bist_start          (bist_start),
    .ev_contrib          (ev_contrib),
    .ev_complete         (ev_complete),
    .ev_complete_group   (ev_complete_group),
    .ev_proto_err        (ev_proto_err),
    .ev_table_full       (ev_table_full),
    .ev_share_drop       (ev_share_drop),
    .ev_overflow_lanes   (ev_overflow_lanes),
    .ev_overflow_lanes_rq(ev_overflow_lanes_rq),
    .bist_done           (bist_done),
    .bist_running        (bist_running),
    .bist_fail           (bist_fail)
  );

endmodule
