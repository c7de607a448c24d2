// Compressed all-reduce engine with eight reduce slices and the shared ingress, egress, ring and test logic.
module allreduce_engine (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         test_clk,

  // INGRESS LINKS
  input  logic         ingress_0_valid,
  input  logic [191:0] ingress_0_flit,
  output logic         ingress_0_credit,
  input  logic         ingress_1_valid,
  input  logic [191:0] ingress_1_flit,
  output logic         ingress_1_credit,
  input  logic         ingress_2_valid,
  input  logic [191:0] ingress_2_flit,
  output logic         ingress_2_credit,
  input  logic         ingress_3_valid,
  input  logic [191:0] ingress_3_flit,
  output logic         ingress_3_credit,

  // EGRESS LINKS
  output logic         egress_0_valid,
  output logic [95:0]  egress_0_flit,
  input  logic         egress_0_credit,
  output logic         egress_1_valid,
  output logic [95:0]  egress_1_flit,
  input  logic         egress_1_credit,
  output logic         egress_2_valid,
  output logic [95:0]  egress_2_flit,
  input  logic         egress_2_credit,
  output logic         egress_3_valid,
  output logic [95:0]  egress_3_flit,
  input  logic         egress_3_credit,

  // RING
  input  logic         ring_in_valid,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [15:0]  ring_out_data,

  // TEST
  // The top's own chains are stitched at scan insertion, so their inputs are not read here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [254:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [254:0] scan_out,
  input  logic         scan_en,
  input  logic         scan_mode
);

  localparam int TOP_CHAINS   = 23;
  localparam int SLICE_CHAINS = 29;

  // CLOCKS
  logic [3:0] group_clk;
  logic       top_ring_clk;

  test_clock_control u_test_clock_control (
    .core_clk (core_clk),
    .test_clk (test_clk),
    .scan_mode(scan_mode),
    .scan_en  (scan_en),
    .group_clk(group_clk)
  );

  // The top's ring registers shift with group 0
  clock_mux u_ring_clock_mux (
    .clk0   (ring_clk),
    .clk1   (group_clk[0]),
    .sel    (scan_mode),
    .clk_out(top_ring_clk)
  );

  // RESETS
  logic core_reset_n;
  logic ring_reset_n;
  logic core_rst;
  logic ring_rst;

  reset_sync u_core_reset_sync (
    .clk      (group_clk[0]),
    .rst_in_n (core_rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(core_reset_n)
  );

  reset_sync u_ring_reset_sync (
    .clk      (top_ring_clk),
    .rst_in_n (ring_rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(ring_reset_n)
  );

  assign core_rst = !core_reset_n;
  assign ring_rst = !ring_reset_n;

  // INGRESS PORTS
  logic [3:0]        link_valid;
  logic [3:0][191:0] link_flit;
  logic [3:0]        link_credit;
  logic [3:0]        head_valid;
  logic [3:0][191:0] head_flit;
  logic [3:0][7:0]   head_scale;
  logic [3:0][7:0]   head_target;
  logic [3:0]        head_opens;
  logic [3:0]        next_head_valid;
  logic [3:0][7:0]   next_head_target;
  logic [3:0]        head_pop;
  logic [3:0]        ingress_flit_received;

  assign link_valid = {ingress_3_valid, ingress_2_valid, ingress_1_valid, ingress_0_valid};
  assign link_flit  = {ingress_3_flit, ingress_2_flit, ingress_1_flit, ingress_0_flit};

  assign ingress_0_credit = link_credit[0];
  assign ingress_1_credit = link_credit[1];
  assign ingress_2_credit = link_credit[2];
  assign ingress_3_credit = link_credit[3];

  for (genvar n = 0; n < 4; n++) begin : ingress
    ingress_port u_port (
      .clk          (group_clk[0]),
      .rst          (core_rst),
      .scan_en      (scan_en),
      .scan_mode    (scan_mode),
      .link_valid   (link_valid[n]),
      .link_flit    (link_flit[n]),
      .link_credit  (link_credit[n]),
      .pop          (head_pop[n]),
      .head_valid   (head_valid[n]),
      .head_flit    (head_flit[n]),
      .head_scale   (head_scale[n]),
      .head_target  (head_target[n]),
      .head_opens   (head_opens[n]),
      .next_head_valid (next_head_valid[n]),
      .next_head_target(next_head_target[n]),
      .flit_received(ingress_flit_received[n])
    );
  end

  // STEERING
  logic [7:0]        slice_in_valid;
  logic [7:0][3:0][1:0] slice_in_link;
  logic [7:0][191:0] slice_in_flit;
  logic [7:0][7:0]   slice_in_scale;
  logic [7:0]        slice_in_credit;

  ingress_steering u_ingress_steering (
    .clk         (group_clk[0]),
    .rst         (core_rst),
    .scan_mode   (scan_mode),
    .head_valid  (head_valid),
    .head_target (head_target),
    .head_opens  (head_opens),
    .next_head_valid (next_head_valid),
    .next_head_target(next_head_target),
    .pop         (head_pop),
    .slice_credit(slice_in_credit),
    .slice_valid (slice_in_valid),
    .slice_link  (slice_in_link)
  );

  // The broadcast buses run the length of the spine and each slice picks its link beside its own port
  for (genvar s = 0; s < 8; s++) begin : slice_input
    slice_input_mux u_mux (
      .link_flit  (head_flit),
      .link_scale (head_scale),
      .link_select(slice_in_link[s]),
      .slice_flit (slice_in_flit[s]),
      .slice_scale(slice_in_scale[s])
    );
  end

  // EGRESS MERGES
  logic [7:0]       slice_out_valid;
  logic [7:0][95:0] slice_out_flit;
  logic [7:0]       slice_out_credit;
  logic [3:0]       merge_valid;
  logic [3:0][95:0] merge_flit;
  logic [3:0]       merge_credit;
  logic [3:0]       egress_packet_sent;
  logic [3:0]       egress_valid;
  logic [3:0][95:0] egress_flit;
  logic [3:0]       egress_credit;

  for (genvar c = 0; c < 4; c++) begin : egress
    egress_merge u_merge (
      .clk         (group_clk[0]),
      .rst         (core_rst),
      .scan_en     (scan_en),
      .slice_valid ({slice_out_valid[c+4], slice_out_valid[c]}),
      .slice_flit  ({slice_out_flit[c+4], slice_out_flit[c]}),
      .slice_credit({slice_out_credit[c+4], slice_out_credit[c]}),
      .link_credit (merge_credit[c]),
      .merge_valid (merge_valid[c]),
      .merge_flit  (merge_flit[c]),
      .packet_sent (egress_packet_sent[c])
    );

    egress_port u_port (
      .clk         (group_clk[0]),
      .rst         (core_rst),
      .merge_valid (merge_valid[c]),
      .merge_flit  (merge_flit[c]),
      .merge_credit(merge_credit[c]),
      .link_valid  (egress_valid[c]),
      .link_flit   (egress_flit[c]),
      .link_credit (egress_credit[c])
    );
  end

  assign egress_0_valid = egress_valid[0];
  assign egress_1_valid = egress_valid[1];
  assign egress_2_valid = egress_valid[2];
  assign egress_3_valid = egress_valid[3];

  assign egress_0_flit = egress_flit[0];
  assign egress_1_flit = egress_flit[1];
  assign egress_2_flit = egress_flit[2];
  assign egress_3_flit = egress_flit[3];

  assign egress_credit = {egress_3_credit, egress_2_credit, egress_1_credit, egress_0_credit};

  // COUNTERS
  logic             command_request;
  logic             command_snapshot;
  logic             command_acknowledge;
  logic             snapshot_valid;
  logic [7:0][15:0] snapshot_count;

  top_counters u_top_counters (
    .clk                (group_clk[0]),
    .rst                (core_rst),
    .scan_en            (scan_en),
    .ingress_flit       (ingress_flit_received),
    .egress_packet      (egress_packet_sent),
    .command_request    (command_request),
    .command_snapshot   (command_snapshot),
    .command_acknowledge(command_acknowledge),
    .snapshot_valid     (snapshot_valid),
    .snapshot_count     (snapshot_count)
  );

  // RING
  logic [7:0]       slice_ring_in_valid;
  logic [7:0][15:0] slice_ring_in_data;
  logic [7:0]       slice_ring_out_valid;
  logic [7:0][15:0] slice_ring_out_data;

  top_ring_node u_top_ring_node (
    .clk                (top_ring_clk),
    .rst                (ring_rst),
    .ring_in_valid      (ring_in_valid),
    .ring_in_data       (ring_in_data),
    .node_out_valid     (slice_ring_in_valid[0]),
    .node_out_data      (slice_ring_in_data[0]),
    .exit_in_valid      (slice_ring_out_valid[4]),
    .exit_in_data       (slice_ring_out_data[4]),
    .ring_out_valid     (ring_out_valid),
    .ring_out_data      (ring_out_data),
    .command_request    (command_request),
    .command_snapshot   (command_snapshot),
    .command_acknowledge(command_acknowledge),
    .snapshot_valid     (snapshot_valid),
    .snapshot_count     (snapshot_count)
  );

  // Ring order is top, slices 0, 1, 2, 3 along the top row, then 7, 6, 5, 4 back along the bottom row
  assign slice_ring_in_valid[1] = slice_ring_out_valid[0];
  assign slice_ring_in_valid[2] = slice_ring_out_valid[1];
  assign slice_ring_in_valid[3] = slice_ring_out_valid[2];
  assign slice_ring_in_valid[7] = slice_ring_out_valid[3];
  assign slice_ring_in_valid[6] = slice_ring_out_valid[7];
  assign slice_ring_in_valid[5] = slice_ring_out_valid[6];
  assign slice_ring_in_valid[4] = slice_ring_out_valid[5];

  assign slice_ring_in_data[1] = slice_ring_out_data[0];
  assign slice_ring_in_data[2] = slice_ring_out_data[1];
  assign slice_ring_in_data[3] = slice_ring_out_data[2];
  assign slice_ring_in_data[7] = slice_ring_out_data[3];
  assign slice_ring_in_data[6] = slice_ring_out_data[7];
  assign slice_ring_in_data[5] = slice_ring_out_data[6];
  assign slice_ring_in_data[4] = slice_ring_out_data[5];

  // TOP SCAN CHAINS
  assign scan_out[TOP_CHAINS-1:0] = '0;

  // SLICES
  // Slices s and s+4 form stagger group s and take that group's clock
  reduce_slice u_slice_0 (
    .core_clk      (group_clk[0]),
    .ring_clk      (ring_clk),
    .core_rst_n    (core_rst_n),
    .ring_rst_n    (ring_rst_n),
    .in_valid      (slice_in_valid[0]),
    .in_flit       (slice_in_flit[0]),
    .in_scale      (slice_in_scale[0]),
    .in_credit     (slice_in_credit[0]),
    .out_valid     (slice_out_valid[0]),
    .out_flit      (slice_out_flit[0]),
    .out_credit    (slice_out_credit[0]),
    .ring_in_valid (slice_ring_in_valid[0]),
    .ring_in_data  (slice_ring_in_data[0]),
    .ring_out_valid(slice_ring_out_valid[0]),
    .ring_out_data (slice_ring_out_data[0]),
    .scan_in       (scan_in[TOP_CHAINS + 0*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out      (scan_out[TOP_CHAINS + 0*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode)
  );

  reduce_slice u_slice_1 (
    .core_clk      (group_clk[1]),
    .ring_clk      (ring_clk),
    .core_rst_n    (core_rst_n),
    .ring_rst_n    (ring_rst_n),
    .in_valid      (slice_in_valid[1]),
    .in_flit       (slice_in_flit[1]),
    .in_scale      (slice_in_scale[1]),
    .in_credit     (slice_in_credit[1]),
    .out_valid     (slice_out_valid[1]),
    .out_flit      (slice_out_flit[1]),
    .out_credit    (slice_out_credit[1]),
    .ring_in_valid (slice_ring_in_valid[1]),
    .ring_in_data  (slice_ring_in_data[1]),
    .ring_out_valid(slice_ring_out_valid[1]),
    .ring_out_data (slice_ring_out_data[1]),
    .scan_in       (scan_in[TOP_CHAINS + 1*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out      (scan_out[TOP_CHAINS + 1*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode)
  );

  reduce_slice u_slice_2 (
    .core_clk      (group_clk[2]),
    .ring_clk      (ring_clk),
    .core_rst_n    (core_rst_n),
    .ring_rst_n    (ring_rst_n),
    .in_valid      (slice_in_valid[2]),
    .in_flit       (slice_in_flit[2]),
    .in_scale      (slice_in_scale[2]),
    .in_credit     (slice_in_credit[2]),
    .out_valid     (slice_out_valid[2]),
    .out_flit      (slice_out_flit[2]),
    .out_credit    (slice_out_credit[2]),
    .ring_in_valid (slice_ring_in_valid[2]),
    .ring_in_data  (slice_ring_in_data[2]),
    .ring_out_valid(slice_ring_out_valid[2]),
    .ring_out_data (slice_ring_out_data[2]),
    .scan_in       (scan_in[TOP_CHAINS + 2*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out      (scan_out[TOP_CHAINS + 2*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode)
  );

  reduce_slice u_slice_3 (
    .core_clk      (group_clk[3]),
    .ring_clk      (ring_clk),
    .core_rst_n    (core_rst_n),
    .ring_rst_n    (ring_rst_n),
    .in_valid      (slice_in_valid[3]),
    .in_flit       (slice_in_flit[3]),
    .in_scale      (slice_in_scale[3]),
    .in_credit     (slice_in_credit[3]),
    .out_valid     (slice_out_valid[3]),
    .out_flit      (slice_out_flit[3]),
    .out_credit    (slice_out_credit[3]),
    .ring_in_valid (slice_ring_in_valid[3]),
    .ring_in_data  (slice_ring_in_data[3]),
    .ring_out_valid(slice_ring_out_valid[3]),
    .ring_out_data (slice_ring_out_data[3]),
    .scan_in       (scan_in[TOP_CHAINS + 3*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out      (scan_out[TOP_CHAINS + 3*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode)
  );

  reduce_slice u_slice_4 (
    .core_clk      (group_clk[0]),
    .ring_clk      (ring_clk),
    .core_rst_n    (core_rst_n),
    .ring_rst_n    (ring_rst_n),
    .in_valid      (slice_in_valid[4]),
    .in_flit       (slice_in_flit[4]),
    .in_scale      (slice_in_scale[4]),
    .in_credit     (slice_in_credit[4]),
    .out_valid     (slice_out_valid[4]),
    .out_flit      (slice_out_flit[4]),
    .out_credit    (slice_out_credit[4]),
    .ring_in_valid (slice_ring_in_valid[4]),
    .ring_in_data  (slice_ring_in_data[4]),
    .ring_out_valid(slice_ring_out_valid[4]),
    .ring_out_data (slice_ring_out_data[4]),
    .scan_in       (scan_in[TOP_CHAINS + 4*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out      (scan_out[TOP_CHAINS + 4*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode)
  );

  reduce_slice u_slice_5 (
    .core_clk      (group_clk[1]),
    .ring_clk      (ring_clk),
    .core_rst_n    (core_rst_n),
    .ring_rst_n    (ring_rst_n),
    .in_valid      (slice_in_valid[5]),
    .in_flit       (slice_in_flit[5]),
    .in_scale      (slice_in_scale[5]),
    .in_credit     (slice_in_credit[5]),
    .out_valid     (slice_out_valid[5]),
    .out_flit      (slice_out_flit[5]),
    .out_credit    (slice_out_credit[5]),
    .ring_in_valid (slice_ring_in_valid[5]),
    .ring_in_data  (slice_ring_in_data[5]),
    .ring_out_valid(slice_ring_out_valid[5]),
    .ring_out_data (slice_ring_out_data[5]),
    .scan_in       (scan_in[TOP_CHAINS + 5*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out      (scan_out[TOP_CHAINS + 5*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode)
  );

  reduce_slice u_slice_6 (
    .core_clk      (group_clk[2]),
    .ring_clk      (ring_clk),
    .core_rst_n    (core_rst_n),
    .ring_rst_n    (ring_rst_n),
    .in_valid      (slice_in_valid[6]),
    .in_flit       (slice_in_flit[6]),
    .in_scale      (slice_in_scale[6]),
    .in_credit     (slice_in_credit[6]),
    .out_valid     (slice_out_valid[6]),
    .out_flit      (slice_out_flit[6]),
    .out_credit    (slice_out_credit[6]),
    .ring_in_valid (slice_ring_in_valid[6]),
    .ring_in_data  (slice_ring_in_data[6]),
    .ring_out_valid(slice_ring_out_valid[6]),
    .ring_out_data (slice_ring_out_data[6]),
    .scan_in       (scan_in[TOP_CHAINS + 6*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out      (scan_out[TOP_CHAINS + 6*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode)
  );

  reduce_slice u_slice_7 (
    .core_clk      (group_clk[3]),
    .ring_clk      (ring_clk),
    .core_rst_n    (core_rst_n),
    .ring_rst_n    (ring_rst_n),
    .in_valid      (slice_in_valid[7]),
    .in_flit       (slice_in_flit[7]),
    .in_scale      (slice_in_scale[7]),
    .in_credit     (slice_in_credit[7]),
    .out_valid     (slice_out_valid[7]),
    .out_flit      (slice_out_flit[7]),
    .out_credit    (slice_out_credit[7]),
    .ring_in_valid (slice_ring_in_valid[7]),
    .ring_in_data  (slice_ring_in_data[7]),
    .ring_out_valid(slice_ring_out_valid[7]),
    .ring_out_data (slice_ring_out_data[7]),
    .scan_in       (scan_in[TOP_CHAINS + 7*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out      (scan_out[TOP_CHAINS + 7*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode)
  );

endmodule
