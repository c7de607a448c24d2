// Slice registers: ring-to-core write handshake, group table, seeds, commands and counter snapshot.
module slice_config #(
  parameter int LANES = 8
) (
  // RING SIDE
  input  logic               ring_clk,
  input  logic               ring_rst,
  input  logic [8:0]         reg_addr,
  input  logic               reg_wr_valid,
  input  logic [15:0]        reg_wr_data,
  output logic               reg_wr_error,
  output logic [15:0]        reg_rd_data,
  output logic               reg_rd_error,

  // CORE SIDE
  input  logic               clk,
  input  logic               rst,

  output logic [32*7-1:0]    grp_expected,
  output logic [31:0]        grp_enable,
  output logic [32*8-1:0]    grp_min_exp,
  output logic [32*6-1:0]    grp_share,
  output logic [LANES-1:0]   seed_load,
  output logic [15:0]        seed_value,
  output logic               cmd_free_valid,
  output logic [4:0]         cmd_free_group,
  output logic               bist_start,

  input  logic               ev_contrib,
  input  logic               ev_complete,
  input  logic [4:0]         ev_complete_group,
  input  logic               ev_proto_err,
  input  logic               ev_table_full,
  input  logic               ev_share_drop,
  input  logic [3:0]         ev_overflow_lanes,
  input  logic [3:0]         ev_overflow_lanes_rq,
  input  logic               bist_done,
  input  logic               bist_running,
  input  logic [5:0]         bist_fail
);

  // ADDRESS DECODE
  function automatic logic is_core_write(input logic [8:0] addr);
    return addr[8:6] == 3'b000 || addr[8:3] == 6'b001000 || addr == 9'h050;
  endfunction

  function automatic logic is_snapshot(input logic [8:0] addr);
    return addr == 9'h051 || (addr >= 9'h060 && addr <= 9'h065) || addr[8:5] == 4'b0100;
  endfunction

  localparam logic [8:0] SCRATCH_ADDR = 9'h0A0;

  // RING WRITE HOLD AND REQUEST
  logic [8:0]  hold_addr;
  logic [15:0] hold_data;
  logic        request;
  logic        ack_sync;
  logic        ring_busy;
  logic [15:0] scratch;

  assign ring_busy    = request || ack_sync;
  assign reg_wr_error = is_core_write(reg_addr) ? ring_busy : (reg_addr != SCRATCH_ADDR);

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      request <= 1'b0;
      scratch <= 16'h0000;
    end else begin
      if (reg_wr_valid && is_core_write(reg_addr) && !ring_busy) begin
        request <= 1'b1;
      end else if (ack_sync) begin
        request <= 1'b0;
      end
      if (reg_wr_valid && reg_addr == SCRATCH_ADDR) begin
        scratch <= reg_wr_data;
      end
    end
  end

  // The hold registers change only while no handshake is open, so the core samples them stable.
  always_ff @(posedge ring_clk) begin
    if (reg_wr_valid && is_core_write(reg_addr) && !ring_busy) begin
      hold_addr <= reg_addr;
      hold_data <= reg_wr_data;
    end
  end

  // CORE ACKNOWLEDGE
  logic request_sync;
  logic ack;
  logic apply;

  sync_2ff request_synchronizer (
    .clk(clk),
    .rst(rst),
    .d  (request),
    .q  (request_sync)
  );

  assign apply = request_sync && !ack;

  always_ff @(posedge clk) begin
    if (rst) begin
      ack <= 1'b0;
    end else if (apply) begin
      ack <= 1'b1;
    end else if (!request_sync) begin
      ack <= 1'b0;
    end
  end

  sync_2ff ack_synchronizer (
    .clk(ring_clk),
    .rst(ring_rst),
    .d  (ack),
    .q  (ack_sync)
  );

  // GROUP TABLE
  logic [6:0] write_expected;

  assign write_expected = hold_data[6:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      grp_expected <= '0;
      grp_enable   <= '0;
      grp_min_exp  <= '0;
      grp_share    <= '0;
    end else if (apply) begin
      // Constant selects per group, because Verilator misreads the Yosys form of a variable-base part-select write.
      for (int g = 0; g < 32; g++) begin
        if (hold_addr == 9'h000 + 9'(g)) begin
          grp_expected[g*7 +: 7] <= write_expected;
          grp_enable[g]          <= hold_data[7] && write_expected != 7'd0 && write_expected <= 7'd64;
        end
        if (hold_addr == 9'h020 + 9'(g)) begin
          grp_min_exp[g*8 +: 8] <= hold_data[7:0];
          grp_share[g*6 +: 6]   <= hold_data[13:8];
        end
      end
    end
  end

  // SEEDS AND COMMANDS
  logic take_snapshot;

  always_ff @(posedge clk) begin
    if (rst) begin
      seed_load      <= '0;
      cmd_free_valid <= 1'b0;
      bist_start     <= 1'b0;
      take_snapshot  <= 1'b0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        seed_load[l] <= apply && hold_addr == 9'h040 + 9'(l);
      end
      cmd_free_valid <= apply && hold_addr == 9'h050 && hold_data[8];
      bist_start     <= apply && hold_addr == 9'h050 && hold_data[9];
      take_snapshot  <= apply && hold_addr == 9'h050 && hold_data[10];
    end
  end

  always_ff @(posedge clk) begin
    if (apply) begin
      seed_value     <= hold_data;
      cmd_free_group <= hold_data[4:0];
    end
  end

  // EVENT COUNTERS
  logic [15:0] count_contrib;
  logic [15:0] count_complete;
  logic [15:0] count_proto_err;
  logic [15:0] count_table_full;
  logic [15:0] count_share_drop;
  logic [15:0] count_overflow;
  logic [7:0]  count_group_done [32];
  logic [16:0] overflow_sum;

  assign overflow_sum = 17'(count_overflow) + 17'(ev_overflow_lanes) + 17'(ev_overflow_lanes_rq);

  always_ff @(posedge clk) begin
    if (rst) begin
      count_contrib    <= '0;
      count_complete   <= '0;
      count_proto_err  <= '0;
      count_table_full <= '0;
      count_share_drop <= '0;
      count_overflow   <= '0;
      for (int g = 0; g < 32; g++) begin
        count_group_done[g] <= '0;
      end
    end else begin
      count_contrib  <= count_contrib + 16'(ev_contrib);
      count_complete <= count_complete + 16'(ev_complete);
      if (ev_proto_err && count_proto_err != 16'hFFFF) begin
        count_proto_err <= count_proto_err + 16'd1;
      end
      if (ev_table_full && count_table_full != 16'hFFFF) begin
        count_table_full <= count_table_full + 16'd1;
      end
      if (ev_share_drop && count_share_drop != 16'hFFFF) begin
        count_share_drop <= count_share_drop + 16'd1;
      end
      count_overflow <= overflow_sum[16] ? 16'hFFFF : overflow_sum[15:0];
      if (ev_complete) begin
        count_group_done[ev_complete_group] <= count_group_done[ev_complete_group] + 8'd1;
      end
    end
  end

  // SNAPSHOT
  // The snapshot registers have no reset: they keep the last snapshot through
  // a core reset, while the ring side may still read them for the two ring
  // edges that its synchronised valid takes to fall.
  logic [7:0]  snap_status;
  logic [15:0] snap_counter [6];
  logic [7:0]  snap_group_done [32];
  logic        snap_valid;

  always_ff @(posedge clk) begin
    if (take_snapshot) begin
      snap_status     <= {bist_fail, bist_running, bist_done};
      snap_counter[0] <= count_contrib;
      snap_counter[1] <= count_complete;
      snap_counter[2] <= count_proto_err;
      snap_counter[3] <= count_table_full;
      snap_counter[4] <= count_share_drop;
      snap_counter[5] <= count_overflow;
      snap_group_done <= count_group_done;
    end
  end

  // Valid drops in the load cycle and rises in the next, after every snapshot register holds.
  logic snap_loaded;

  always_ff @(posedge clk) begin
    if (rst) begin
      snap_valid  <= 1'b0;
      snap_loaded <= 1'b0;
    end else begin
      snap_loaded <= take_snapshot;
      if (take_snapshot) begin
        snap_valid <= 1'b0;
      end else if (snap_loaded) begin
        snap_valid <= 1'b1;
      end
    end
  end

  // RING READ
  // The synchronised valid decides E while the header passes. The node keeps
  // that decision for the data word, which it sets to 0 after E, so the data
  // here is the snapshot whatever the valid does in between.
  logic snap_valid_sync;

  sync_2ff snapshot_synchronizer (
    .clk(ring_clk),
    .rst(ring_rst),
    .d  (snap_valid),
    .q  (snap_valid_sync)
  );

  always_comb begin
    reg_rd_data  = 16'h0000;
    reg_rd_error = 1'b0;
    if (is_snapshot(reg_addr)) begin
      reg_rd_error = !snap_valid_sync;
      if (reg_addr == 9'h051) begin
        reg_rd_data = {7'd0, 1'b1, snap_status};  // valid, since the data of a read with E set is 0
      end else if (reg_addr[8:5] == 4'b0100) begin
        reg_rd_data = {8'd0, snap_group_done[reg_addr[4:0]]};
      end else begin
        reg_rd_data = snap_counter[reg_addr[2:0]];
      end
    end else if (reg_addr == SCRATCH_ADDR) begin
      reg_rd_data = scratch;
    end else if (!is_core_write(reg_addr)) begin
      reg_rd_error = 1'b1;
    end
  end

endmodule
