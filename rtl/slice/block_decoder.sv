// Expands one beat of MXFP8 or top-k data into aligned fixed-point lanes.
module block_decoder #(
  parameter int LANES = 8
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  // BEAT FROM ISSUE
  input  logic                beat_valid,
  input  logic [1:0]          beat_index_all,
  input  logic [1:0]          beat_index_pairs,
  input  logic                beat_pick_pairs,   // late, selects the finished unpack
  input  logic [7:0]          beat_be,
  input  logic                beat_mxfp8,
  input  logic [7:0]          beat_scale,
  input  logic [LANES*8-1:0]  beat_elements,
  input  logic [167:0]        beat_pairs,
  input  logic [7:0]          beat_pair_valid,

  // ALIGNED CONTRIBUTION
  output logic [LANES*32-1:0] lane_c,
  output logic [LANES-1:0]    lane_ovf
);

  // STAGE 1 UNPACK
  // Both candidate first beats are unpacked in parallel, and beat_pick_pairs chooses at the registers.
  logic [LANES-1:0] unpack_present;
  logic [LANES-1:0] unpack_sign;
  logic [LANES-1:0] unpack_special;
  logic [7:0]       unpack_int      [LANES];
  logic [7:0]       unpack_exponent [LANES];

  // Top-k pair for one element, the highest matching position wins
  function automatic logic [16:0] pair_lookup(input logic [167:0] pairs, input logic [7:0] pair_valid,
                                              input logic [4:0] element);
    logic [7:0]  match;
    logic        above;
    logic [16:0] found;
    for (int j = 0; j < 8; j++)
      match[j] = pair_valid[j] && pairs[21*j+16 +: 5] == element;
    above = 1'b0;
    found = 17'd0;
    for (int j = 7; j >= 0; j--) begin
      found = found | ({1'b1, pairs[21*j +: 16]} & {17{match[j] && !above}});
      above = above || match[j];
    end
    return found;
  endfunction

  for (genvar l = 0; l < LANES; l++) begin : unpack
    // E4M3 element
    logic [7:0] code;
    logic [3:0] e4;
    logic [2:0] m3;

    assign code = beat_elements[l*8 +: 8];
    assign e4   = code[6:3];
    assign m3   = code[2:0];

    // Top-k candidates
    logic [16:0] pair_all;
    logic [16:0] pair_first;
    logic [7:0]  e8_all;
    logic [7:0]  e8_first;

    assign pair_all   = pair_lookup(beat_pairs, beat_pair_valid, {beat_index_all, 3'(l)});
    assign pair_first = pair_lookup(beat_pairs, beat_pair_valid, {beat_index_pairs, 3'(l)});
    assign e8_all     = pair_all[14:7];
    assign e8_first   = pair_first[14:7];

    always_comb begin
      if (beat_pick_pairs) begin
        unpack_present[l]  = pair_first[16];
        unpack_sign[l]     = pair_first[15];
        unpack_int[l]      = {e8_first != 8'd0, pair_first[6:0]};
        unpack_exponent[l] = (e8_first == 8'd0) ? 8'd1 : e8_first;
        unpack_special[l]  = e8_first == 8'd255;
      end else if (beat_mxfp8) begin
        unpack_present[l]  = 1'b1;
        unpack_sign[l]     = code[7];
        unpack_int[l]      = {4'd0, e4 != 4'd0, m3};
        unpack_exponent[l] = (e4 == 4'd0) ? 8'd1 : {4'd0, e4};
        unpack_special[l]  = (e4 == 4'd15 && m3 == 3'd7) || beat_scale == 8'd255;
      end else begin
        unpack_present[l]  = pair_all[16];
        unpack_sign[l]     = pair_all[15];
        unpack_int[l]      = {e8_all != 8'd0, pair_all[6:0]};
        unpack_exponent[l] = (e8_all == 8'd0) ? 8'd1 : e8_all;
        unpack_special[l]  = e8_all == 8'd255;
      end
    end
  end

  // STAGE 1 REGISTERS
  logic             stage1_valid;
  logic             stage1_clk;
  logic [8:0]       stage1_offset;   // shift before the block exponent is taken off
  logic [7:0]       stage1_be;
  logic [LANES-1:0] stage1_present;
  logic [LANES-1:0] stage1_sign;
  logic [LANES-1:0] stage1_special;
  logic [7:0]       stage1_int      [LANES];
  logic [7:0]       stage1_exponent [LANES];

  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= beat_valid;
    end
  end

  clock_gate stage1_gate (
    .clk        (clk),
    .enable     (beat_valid),
    .test_enable(scan_en),
    .gclk       (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_offset   <= beat_mxfp8 ? 9'(beat_scale) + 9'd14 : 9'd17;
    stage1_be       <= beat_be;
    stage1_present  <= unpack_present;
    stage1_sign     <= unpack_sign;
    stage1_special  <= unpack_special;
    stage1_int      <= unpack_int;
    stage1_exponent <= unpack_exponent;
  end

  // STAGE 2 ALIGN
  // The shifter works on u = shift + 8, so right shifts of up to 8 bits use the same left shifter
  logic signed [10:0] shift_base;

  assign shift_base = $signed({2'd0, stage1_offset}) - $signed({3'd0, stage1_be});

  logic [LANES*32-1:0] align_c;
  logic [LANES-1:0]    align_ovf;

  for (genvar l = 0; l < LANES; l++) begin : align
    logic signed [10:0] u;
    // Bits below the lane LSB are truncated
    /* verilator lint_off UNUSEDSIGNAL */
    logic [46:0]        shifted;
    /* verilator lint_on UNUSEDSIGNAL */
    logic               below;
    logic               beyond;
    logic               saturate;
    logic [31:0]        magnitude;

    assign u        = shift_base + $signed({3'd0, stage1_exponent[l]});
    assign below    = u < 0;
    assign beyond   = u > 11'sd39;
    assign shifted  = {39'd0, stage1_int[l]} << u[5:0];
    assign saturate = stage1_special[l] || (stage1_int[l] != 8'd0 && !below && (beyond || shifted[46:39] != 8'd0));

    always_comb begin
      if (saturate)
        magnitude = 32'h7FFF_FFFF;
      else if (below)
        magnitude = 32'd0;
      else
        magnitude = {1'b0, shifted[38:8]};
    end

    assign align_c[l*32 +: 32] = !stage1_present[l] ? 32'd0 : stage1_sign[l] ? -magnitude : magnitude;
    assign align_ovf[l]        = stage1_present[l] && saturate;
  end

  // STAGE 2 REGISTERS
  logic stage2_clk;

  clock_gate stage2_gate (
    .clk        (clk),
    .enable     (stage1_valid),
    .test_enable(scan_en),
    .gclk       (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    lane_c   <= align_c;
    lane_ovf <= align_ovf;
  end

endmodule
