// Residual add, new shared scale, stochastic E4M3 rounding and residual write-back.
module requantizer #(
  parameter int LANES = 8
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  // LAST-CONTRIBUTION BEATS
  input  logic                  rq_valid,
  input  logic [1:0]            rq_beat,
  input  logic [LANES*32-1:0]   rq_sum,
  input  logic [7:0]            rq_be,
  input  logic [4:0]            rq_group,
  input  logic [9:0]            rq_block,
  output logic                  rq_release,

  // RESIDUAL SRAM BANKS
  output logic [1:0]            rs_en,
  output logic                  rs_we,
  output logic [7:0]            rs_addr,
  output logic [LANES*16-1:0]   rs_wdata,
  input  logic [LANES*16-1:0]   rs_rdata_0,
  input  logic [LANES*16-1:0]   rs_rdata_1,

  // SEEDS AND CLEAR
  input  logic [LANES-1:0]      seed_load,
  input  logic [15:0]           seed_value,
  input  logic                  bist_clear,

  // RESULT
  output logic                  res_valid,
  input  logic                  res_ready,
  output logic [4:0]            res_group,
  output logic [9:0]            res_block,
  output logic [7:0]            res_scale,
  output logic [4*LANES*8-1:0]  res_codes,

  output logic [3:0]            ev_overflow_lanes_rq,
  output logic                  busy
);

  // ENTRY STATE
  // Two entries in issue order. An entry is released once its last beat has moved into the
  // quantize stages, five cycles before that beat's residual row is written, because release
  // at the write would hold the loop through the tracker's credit to one block per 9.5 cycles.
  logic [1:0] occupied;
  logic [1:0] read_done;
  logic [1:0] quant_ready;
  logic [7:0] entry_be    [2];
  logic [4:0] entry_group [2];
  logic [9:0] entry_block [2];
  logic [7:0] entry_scale [2];
  logic [6:0] entry_exp_offset   [2];
  logic [4:0] entry_sub_shift    [2];
  logic [4:0] entry_clamp_shift  [2];

  logic       in_entry;
  logic       read_entry;
  logic [1:0] read_row;
  logic       quant_entry;

  // INPUT BANK CONTROL
  logic [7:0] bank_input;
  logic [7:0] bank_pass1;
  logic [7:0] bank_enable;
  logic [7:0] bank_clk;

  logic       p2_valid;
  logic       p2_entry;
  logic [1:0] p2_beat;

  for (genvar b = 0; b < 8; b++) begin : bank_control
    assign bank_input[b]  = rq_valid && ({in_entry, rq_beat} == 3'(b));
    assign bank_pass1[b]  = p2_valid && ({p2_entry, p2_beat} == 3'(b));
    assign bank_enable[b] = bank_input[b] || bank_pass1[b];

    clock_gate bank_gate (
      .clk        (clk),
      .enable     (bank_enable[b]),
      .test_enable(scan_en),
      .gclk       (bank_clk[b])
    );
  end

  always_ff @(posedge clk) begin
    if (rq_valid && rq_beat == 2'd0) begin
      entry_be[in_entry]    <= rq_be;
      entry_group[in_entry] <= rq_group;
      entry_block[in_entry] <= rq_block;
    end
  end

  // READ ISSUE
  // A read waits for every older block of the same local number to finish its writes.
  logic       q1_valid;
  logic       q2_valid;
  logic       q3_valid;
  logic       q4_valid;
  logic       q5_valid;
  logic [6:0] q1_local;
  logic [6:0] q2_local;
  logic [6:0] q3_local;
  logic [6:0] q4_local;
  logic [6:0] q5_local;
  logic [1:0] q5_beat;

  logic [6:0] read_local;
  logic       older_same;
  logic       pending_same;
  logic       read_go;

  assign read_local   = entry_block[read_entry][9:3];
  assign older_same   = occupied[!read_entry] && read_done[!read_entry]
                     && entry_block[!read_entry][9:3] == read_local;
  assign pending_same = (q1_valid && q1_local == read_local)
                     || (q2_valid && q2_local == read_local)
                     || (q3_valid && q3_local == read_local)
                     || (q4_valid && q4_local == read_local)
                     || (q5_valid && q5_local == read_local);
  assign read_go      = occupied[read_entry] && !read_done[read_entry]
                     && !q5_valid && !older_same && !pending_same;

  // SRAM PORT
  // Writes from Q5 always take the port, and reads fill the other cycles.
  logic [LANES*16-1:0] q5_wdata;

  assign rs_we    = q5_valid;
  assign rs_addr  = q5_valid ? {q5_local[5:0], q5_beat} : {read_local[5:0], read_row};
  assign rs_en[0] = q5_valid ? !q5_local[6] : (read_go && !read_local[6]);
  assign rs_en[1] = q5_valid ? q5_local[6] : (read_go && read_local[6]);
  assign rs_wdata = q5_wdata;

  // RESIDUAL VALID VECTOR
  logic [127:0] residual_valid;

  always_ff @(posedge clk) begin
    if (rst || bist_clear) begin
      residual_valid <= '0;
    end else begin
      // Constant selects, because Verilator misreads the Yosys form of a variable-index write.
      for (int b = 0; b < 128; b++) begin
        if (q5_valid && q5_beat == 2'd3 && q5_local == 7'(b))
          residual_valid[b] <= 1'b1;
      end
    end
  end

  // PASS 1 TAGS
  logic       read_valid;
  logic       read_tag_entry;
  logic [1:0] read_tag_beat;
  logic       read_tag_bank;
  logic       read_tag_ok;
  logic [8:0] read_tag_amount;
  logic       p1_valid;
  logic       p1_entry;
  logic [1:0] p1_beat;
  logic       p3_last;
  logic       p3_entry;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      p1_valid   <= 1'b0;
      p2_valid   <= 1'b0;
      p3_last    <= 1'b0;
    end else begin
      read_valid <= read_go;
      p1_valid   <= read_valid;
      p2_valid   <= p1_valid;
      p3_last    <= p2_valid && p2_beat == 2'd3;
    end
  end

  always_ff @(posedge clk) begin
    read_tag_entry <= read_entry;
    read_tag_beat  <= read_row;
    read_tag_bank  <= read_local[6];
    read_tag_ok    <= residual_valid[read_local];
    read_tag_amount <= 9'(entry_be[read_entry]) + 9'd22;
    p1_entry       <= read_tag_entry;
    p1_beat        <= read_tag_beat;
    p2_entry       <= p1_entry;
    p2_beat        <= p1_beat;
    p3_entry       <= p2_entry;
  end

  // PASS 1 STAGE CLOCKS
  logic p1_clk;
  logic p2_clk;

  clock_gate p1_gate (
    .clk        (clk),
    .enable     (read_valid),
    .test_enable(scan_en),
    .gclk       (p1_clk)
  );

  clock_gate p2_gate (
    .clk        (clk),
    .enable     (p1_valid),
    .test_enable(scan_en),
    .gclk       (p2_clk)
  );

  // QUANTIZE ISSUE
  logic       quant_active;
  logic [1:0] quant_beat;
  logic [2:0] quant_spacing;
  logic       result_filling;
  logic       quant_start;
  logic       quant_issue;
  logic [1:0] quant_issue_beat;

  // Starts are kept eight cycles apart. Two blocks that arrive four cycles apart would otherwise
  // write back to back, lock the reads of the next pair out and settle at one block per 10 cycles.
  // A block may start in the cycle its scale is formed, because Q1 only reads the buffer and the
  // scale terms are first used in Q2. Waiting for the ready bit instead moves the writes one cycle
  // further from the next block's reads and gives one block per 8.5 cycles.
  logic quant_entry_ready;

  assign quant_entry_ready = quant_ready[quant_entry] || (p3_last && p3_entry == quant_entry);
  assign quant_start       = !quant_active && quant_spacing == 3'd0 && quant_entry_ready
                          && !result_filling && (!res_valid || res_ready);
  assign quant_issue      = quant_active || quant_start;
  assign quant_issue_beat = quant_active ? quant_beat : 2'd0;
  assign rq_release       = quant_issue && quant_issue_beat == 2'd3;

  // Q STAGE TAGS
  // Q1 only reads the buffer bank, so the leading one and the exponent add get a stage of their own.
  logic        q1_entry;
  logic [1:0]  q1_beat;
  logic [1:0]  q2_beat;
  logic [1:0]  q3_beat;
  logic [1:0]  q4_beat;
  logic [7:0]  q1_be;
  logic [7:0]  q2_be;
  logic [7:0]  q3_be;
  logic [7:0]  q4_be;
  logic [31:0] q2_clamp_value;

  always_ff @(posedge clk) begin
    if (rst) begin
      q1_valid <= 1'b0;
      q2_valid <= 1'b0;
      q3_valid <= 1'b0;
      q4_valid <= 1'b0;
      q5_valid <= 1'b0;
    end else begin
      q1_valid <= quant_issue;
      q2_valid <= q1_valid;
      q3_valid <= q2_valid;
      q4_valid <= q3_valid;
      q5_valid <= q4_valid;
    end
  end

  always_ff @(posedge clk) begin
    q1_entry       <= quant_entry;
    q1_beat        <= quant_issue_beat;
    q1_local       <= entry_block[quant_entry][9:3];
    q1_be          <= entry_be[quant_entry];
    q2_beat        <= q1_beat;
    q2_local       <= q1_local;
    q2_be          <= q1_be;
    q2_clamp_value <= 32'd7 << entry_clamp_shift[q1_entry];
    q3_beat        <= q2_beat;
    q3_local       <= q2_local;
    q3_be          <= q2_be;
    q4_beat        <= q3_beat;
    q4_local       <= q3_local;
    q4_be          <= q3_be;
    q5_beat        <= q4_beat;
    q5_local       <= q4_local;
  end

  // Q STAGE CLOCKS
  logic q1_clk;
  logic q2_clk;
  logic q3_clk;
  logic q4_clk;
  logic q5_clk;

  clock_gate q1_gate (
    .clk        (clk),
    .enable     (quant_issue),
    .test_enable(scan_en),
    .gclk       (q1_clk)
  );

  clock_gate q2_gate (
    .clk        (clk),
    .enable     (q1_valid),
    .test_enable(scan_en),
    .gclk       (q2_clk)
  );

  clock_gate q3_gate (
    .clk        (clk),
    .enable     (q2_valid),
    .test_enable(scan_en),
    .gclk       (q3_clk)
  );

  clock_gate q4_gate (
    .clk        (clk),
    .enable     (q3_valid),
    .test_enable(scan_en),
    .gclk       (q4_clk)
  );

  clock_gate q5_gate (
    .clk        (clk),
    .enable     (q4_valid),
    .test_enable(scan_en),
    .gclk       (q5_clk)
  );

  // LANES
  logic [LANES*16-1:0] read_word;
  logic [LANES-1:0]    lane_overflow;
  logic [31:0]         lane_magnitude [LANES];
  logic [LANES*8-1:0]  lane_code;

  assign read_word = read_tag_bank ? rs_rdata_1 : rs_rdata_0;

  for (genvar l = 0; l < LANES; l++) begin : lane
    requant_lane #(.LFSR_RESET(16'hACE1 + 16'(l))) datapath (
      .clk            (clk),
      .rst            (rst),
      .bank_clk       (bank_clk),
      .bank_from_input(bank_input),
      .in_sum         (rq_sum[l*32 +: 32]),
      .p1_clk         (p1_clk),
      .p1_bank        ({read_tag_entry, read_tag_beat}),
      .res_word       (read_word[l*16 +: 16]),
      .res_ok         (read_tag_ok),
      .p1_amount_base (read_tag_amount),
      .p1_overflow    (lane_overflow[l]),
      .p2_clk         (p2_clk),
      .p3_magnitude   (lane_magnitude[l]),
      .q1_clk         (q1_clk),
      .q1_bank        ({quant_entry, quant_issue_beat}),
      .q2_clk         (q2_clk),
      .q2_exp_offset  (entry_exp_offset[q1_entry][5:0]),
      .q2_sub_shift   (entry_sub_shift[q1_entry]),
      .q3_clk         (q3_clk),
      .q3_step        (q2_valid),
      .q3_clamp_value (q2_clamp_value),
      .q3_code        (lane_code[l*8 +: 8]),
      .q4_clk         (q4_clk),
      .q5_clk         (q5_clk),
      .q5_be          (q4_be),
      .q5_residual    (q5_wdata[l*16 +: 16]),
      .seed_load      (seed_load[l]),
      .seed_value     (seed_value)
    );
  end

  // RESIDUAL OVERFLOW COUNT
  always_ff @(posedge clk) begin
    if (rst) begin
      ev_overflow_lanes_rq <= 4'd0;
    end else begin
      ev_overflow_lanes_rq <= p1_valid ? 4'($countones(lane_overflow)) : 4'd0;
    end
  end

  // BLOCK MAGNITUDE
  // The leading one of the OR over all |T| is the leading one of their maximum.
  logic [31:0] beat_or;
  logic [31:0] block_or;

  always_comb begin
    beat_or = '0;
    for (int l = 0; l < LANES; l++) begin
      beat_or = beat_or | lane_magnitude[l];
    end
  end

  always_ff @(posedge clk) begin
    if (p2_valid) begin
      block_or <= (p2_beat == 2'd0) ? beat_or : (block_or | beat_or);
    end
  end

  // BLOCK SCALE
  // The terms of be are formed beside the leading one, which then only meets 5-bit compares and adds.
  // With p the leading one, the scale is p + be - 24 clamped to 0..254 and d = be - scale - 16.
  logic [4:0]  max_leading;
  logic        max_found;
  logic [7:0]  p3_be;
  logic [9:0]  low_limit;          // 24 - be, the scale is 0 below it
  logic [9:0]  high_limit;         // 278 - be, the scale is 254 above it
  logic [8:0]  scale_base;         // be - 24
  logic        scale_low;
  logic        scale_high;
  logic [7:0]  block_scale;
  logic [6:0]  block_exp_offset;   // d + 6
  logic [4:0]  block_sub_shift;    // -6 - d, floored at 0
  logic [4:0]  block_clamp_shift;  // 6 - d, floored at 0

  leading_one #(.WIDTH(32)) block_leading (
    .value   (block_or),
    .position(max_leading),
    .found   (max_found)
  );

  function automatic logic [4:0] floor_shift(input logic [5:0] value);
    return value[5] ? 5'd0 : value[4:0];
  endfunction

  assign p3_be      = entry_be[p3_entry];
  assign low_limit  = 10'd24 - 10'(p3_be);
  assign high_limit = 10'd278 - 10'(p3_be);
  assign scale_base = 9'(p3_be) - 9'd24;
  assign scale_low  = $signed({5'd0, max_leading}) < $signed(low_limit);
  assign scale_high = $signed({5'd0, max_leading}) > $signed(high_limit);

  // d lies in -23..8, so the derived shifts fit six signed bits
  always_comb begin
    if (scale_low) begin
      block_scale       = 8'd0;
      block_exp_offset  = 7'(10'(p3_be) - 10'd10);
      block_sub_shift   = floor_shift(6'(10'd10 - 10'(p3_be)));
      block_clamp_shift = floor_shift(6'(10'd22 - 10'(p3_be)));
    end else if (scale_high) begin
      block_scale       = 8'd254;
      block_exp_offset  = 7'(10'(p3_be) - 10'd264);
      block_sub_shift   = floor_shift(6'(10'd264 - 10'(p3_be)));
      block_clamp_shift = floor_shift(6'(10'd276 - 10'(p3_be)));
    end else begin
      block_scale       = 8'(scale_base + 9'(max_leading));
      block_exp_offset  = 7'd14 - 7'(max_leading);
      block_sub_shift   = floor_shift(6'(10'(max_leading) - 10'd14));
      block_clamp_shift = floor_shift(6'(10'(max_leading) - 10'd2));
    end
  end

  always_ff @(posedge clk) begin
    if (p3_last) begin
      entry_scale[p3_entry]       <= max_found ? block_scale : 8'd0;
      entry_exp_offset[p3_entry]  <= block_exp_offset;
      entry_sub_shift[p3_entry]   <= block_sub_shift;
      entry_clamp_shift[p3_entry] <= block_clamp_shift;
    end
  end

  // RESULT REGISTER
  logic [3:0] code_enable;
  logic [3:0] code_clk;

  for (genvar k = 0; k < 4; k++) begin : code_bank
    assign code_enable[k] = q2_valid && q2_beat == 2'(k);

    clock_gate code_gate (
      .clk        (clk),
      .enable     (code_enable[k]),
      .test_enable(scan_en),
      .gclk       (code_clk[k])
    );

    logic [LANES*8-1:0] codes;

    always_ff @(posedge code_clk[k]) begin
      codes <= lane_code;
    end

    assign res_codes[k*LANES*8 +: LANES*8] = codes;
  end

  always_ff @(posedge clk) begin
    if (q1_valid && q1_beat == 2'd0) begin
      res_group <= entry_group[q1_entry];
      res_block <= entry_block[q1_entry];
      res_scale <= entry_scale[q1_entry];
    end
  end

  // ENTRY AND POINTER UPDATE
  always_ff @(posedge clk) begin
    if (rst) begin
      occupied       <= 2'b00;
      read_done      <= 2'b00;
      quant_ready    <= 2'b00;
      in_entry       <= 1'b0;
      read_entry     <= 1'b0;
      read_row       <= 2'd0;
      quant_entry    <= 1'b0;
      quant_active   <= 1'b0;
      quant_beat     <= 2'd0;
      quant_spacing  <= 3'd0;
      result_filling <= 1'b0;
      res_valid      <= 1'b0;
    end else begin
      if (rq_valid && rq_beat == 2'd0) begin
        occupied[in_entry] <= 1'b1;
      end
      if (rq_valid && rq_beat == 2'd3) begin
        in_entry <= !in_entry;
      end

      if (read_go) begin
        read_row <= read_row + 2'd1;
        if (read_row == 2'd3) begin
          read_done[read_entry] <= 1'b1;
          read_entry            <= !read_entry;
        end
      end

      if (p3_last) begin
        quant_ready[p3_entry] <= 1'b1;
      end

      if (quant_start) begin
        quant_spacing <= 3'd7;
      end else if (quant_spacing != 3'd0) begin
        quant_spacing <= quant_spacing - 3'd1;
      end

      if (quant_issue) begin
        quant_active <= quant_issue_beat != 2'd3;
        quant_beat   <= quant_issue_beat + 2'd1;
        if (quant_issue_beat == 2'd3) begin
          occupied[quant_entry]    <= 1'b0;
          read_done[quant_entry]   <= 1'b0;
          quant_ready[quant_entry] <= 1'b0;
          quant_entry              <= !quant_entry;
        end
      end

      if (quant_start) begin
        result_filling <= 1'b1;
      end else if (q2_valid && q2_beat == 2'd3) begin
        result_filling <= 1'b0;
      end

      if (q2_valid && q2_beat == 2'd3) begin
        res_valid <= 1'b1;
      end else if (res_ready) begin
        res_valid <= 1'b0;
      end
    end
  end

  assign busy = |occupied || read_valid || p1_valid || p2_valid || p3_last
             || q1_valid || q2_valid || q3_valid || q4_valid || q5_valid || res_valid;

endmodule
