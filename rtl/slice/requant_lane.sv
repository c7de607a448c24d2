// One lane of the requantizer datapath, from residual decode to residual encode.
module requant_lane #(
  parameter logic [15:0] LFSR_RESET = 16'hACE1
) (
  input  logic        clk,
  input  logic        rst,

  // BUFFER BANKS (entry * 4 + beat)
  input  logic [7:0]  bank_clk,
  input  logic [7:0]  bank_from_input,
  input  logic [31:0] in_sum,

  // PASS 1
  input  logic        p1_clk,
  input  logic [15:0] res_word,
  input  logic        res_ok,         // residual of this block is valid
  input  logic [7:0]  p1_be,
  output logic        p1_overflow,
  input  logic        p2_clk,
  input  logic [2:0]  p2_bank,
  output logic [31:0] p3_magnitude,

  // PASS 2
  input  logic        q1_clk,
  input  logic [2:0]  q1_bank,
  input  logic [6:0]  q1_exp_offset,  // d + 6
  input  logic [4:0]  q1_sub_shift,   // -6 - d, floored at 0
  input  logic        q2_clk,
  input  logic        q2_step,
  output logic [7:0]  q2_code,
  input  logic        q3_clk,
  input  logic [4:0]  q3_clamp_shift, // 448 * 2^-d = 7 << this
  input  logic        q4_clk,
  input  logic [7:0]  q4_be,
  output logic [15:0] q4_residual,

  // SEED
  input  logic        seed_load,
  input  logic [15:0] seed_value
);

  // INPUT BUFFER
  // Each bank holds a sum after arrival and {sign, |T|} after pass 1.
  logic [32:0] bank [8];
  logic        t_sign;
  logic [31:0] t_magnitude;

  for (genvar b = 0; b < 8; b++) begin : buffer_bank
    logic [32:0] word;

    always_ff @(posedge bank_clk[b]) begin
      word <= bank_from_input[b] ? {in_sum[31], in_sum} : {t_sign, t_magnitude};
    end

    assign bank[b] = word;
  end

  // P1 RESIDUAL DECODE
  logic        r_sign;
  logic [7:0]  r_exponent;
  logic [7:0]  r_integer;
  logic [9:0]  r_shift;           // Eeff - be + 9, signed
  logic [9:0]  r_amount;          // 31 - shift, signed
  logic [38:0] r_aligned;
  logic        r_overflow;
  logic [30:0] r_magnitude;

  assign r_sign     = res_word[15];
  assign r_exponent = res_word[14:7];
  assign r_integer  = res_ok ? {r_exponent != 8'd0, res_word[6:0]} : 8'd0;
  assign r_shift    = 10'(r_exponent == 8'd0 ? 8'd1 : r_exponent) - 10'(p1_be) + 10'sd9;
  assign r_amount   = 10'sd31 - r_shift;
  assign r_aligned  = ($signed(r_amount) > 10'sd38) ? 39'd0 : ({r_integer, 31'd0} >> r_amount[5:0]);
  assign r_overflow = (r_integer != 8'd0)
                   && (r_exponent == 8'hFF || $signed(r_amount) < 10'sd0 || r_aligned[38:31] != 8'd0);
  assign r_magnitude = r_overflow ? 31'h7FFF_FFFF : r_aligned[30:0];

  logic        p1_sign;
  logic [30:0] p1_magnitude;

  always_ff @(posedge p1_clk) begin
    p1_sign      <= r_sign;
    p1_magnitude <= r_magnitude;
    p1_overflow  <= r_overflow;
  end

  // P2 RESIDUAL ADD
  logic [32:0] p2_sum;
  logic [32:0] p2_total;

  assign p2_sum = bank[p2_bank];

  always_ff @(posedge p2_clk) begin
    p2_total <= p1_sign ? p2_sum - {2'b00, p1_magnitude} : p2_sum + {2'b00, p1_magnitude};
  end

  // P3 MAGNITUDE
  // |T| is below 2^32 because S and R are both inside 32 bits.
  logic [31:0] p2_negated;

  assign p2_negated   = ~p2_total[31:0] + 32'd1;
  assign t_sign       = p2_total[32];
  assign t_magnitude  = t_sign ? p2_negated[31:0] : p2_total[31:0];
  assign p3_magnitude = t_magnitude;

  // Q1 EXPONENT AND LSB POSITION
  logic [32:0] q1_word;
  logic [4:0]  q1_leading;
  logic        q1_found;
  logic [6:0]  q1_exp_minus_one;  // e0 - 1, signed
  logic        q1_normal;

  assign q1_word = bank[q1_bank];

  leading_one #(.WIDTH(32)) value_leading (
    .value   (q1_word[31:0]),
    .position(q1_leading),
    .found   (q1_found)
  );

  assign q1_exp_minus_one = 7'(q1_leading) + q1_exp_offset;
  assign q1_normal        = !q1_exp_minus_one[6];

  logic [31:0] q1_magnitude;
  logic        q1_sign;
  logic        q1_zero;
  logic [4:0]  q1_shift;          // LSB position + 3
  logic [5:0]  q1_exp_base;       // code of an E4M3 value before its mantissa is added

  always_ff @(posedge q1_clk) begin
    q1_magnitude <= q1_word[31:0];
    q1_sign      <= q1_word[32];
    q1_zero      <= !q1_found;
    q1_shift     <= q1_normal ? q1_leading : q1_sub_shift;
    q1_exp_base  <= q1_normal ? q1_exp_minus_one[5:0] : 6'd0;
  end

  // Q2 STOCHASTIC ROUNDING
  logic [7:0]  random;
  logic [11:0] q2_window;
  logic [3:0]  q2_truncated;
  logic [7:0]  q2_fraction;
  logic        q2_up;
  logic [8:0]  q2_code_down;
  logic [8:0]  q2_code_up;
  logic [8:0]  q2_code_value;
  logic        q2_clamp;

  lfsr_lane #(.RESET_STATE(LFSR_RESET)) lfsr (
    .clk       (clk),
    .rst       (rst),
    .seed_load (seed_load),
    .seed_value(seed_value),
    .step      (q2_step),
    .random    (random)
  );

  assign q2_window    = 12'({q1_magnitude, 11'd0} >> q1_shift);
  assign q2_truncated = q2_window[11:8];
  assign q2_fraction  = q2_window[7:0];
  assign q2_up        = (9'(q2_fraction) + 9'(random)) > 9'd255;

  // Both code candidates are formed beside the rounding carry to keep it off the adder path
  assign q2_code_down  = {q1_exp_base, 3'd0} + 9'(q2_truncated);
  assign q2_code_up    = q2_code_down + 9'd1;
  assign q2_code_value = q2_up ? q2_code_up : q2_code_down;
  assign q2_clamp      = !q1_zero && (q2_code_value > 9'd126);
  // A value that rounds to zero is coded 0x00 whatever its sign
  assign q2_code       = (q1_zero || q2_code_value == 9'd0) ? 8'h00 : {q1_sign, q2_clamp ? 7'h7E : q2_code_value[6:0]};

  logic [31:0] q2_magnitude;
  logic        q2_sign;
  logic [4:0]  q2_shift;
  logic        q2_round_up;
  logic        q2_clamped;

  always_ff @(posedge q2_clk) begin
    q2_magnitude <= q1_magnitude;
    q2_sign      <= q1_sign;
    q2_shift     <= q1_shift;
    q2_round_up  <= q2_up && !q1_zero;
    q2_clamped   <= q2_clamp;
  end

  // Q3 RESIDUAL MAGNITUDE
  // With LSB position L, Y = A - (A mod 2^L) + up * 2^L, so D needs no wide shift of Qr.
  logic [31:0] q3_mask;
  logic [31:0] q3_low;
  logic [31:0] q3_complement;
  logic [31:0] q3_clamp_value;
  logic [31:0] q3_clamp_diff;
  logic [31:0] q3_difference;

  for (genvar i = 0; i < 32; i++) begin : lsb_mask
    assign q3_mask[i] = (6'(i) + 6'd3) < {1'b0, q2_shift};
  end

  assign q3_low         = q2_magnitude & q3_mask;
  assign q3_complement  = (~q2_magnitude & q3_mask) + 32'd1;
  assign q3_clamp_value = 32'd7 << q3_clamp_shift;
  assign q3_clamp_diff  = q2_magnitude - q3_clamp_value;
  assign q3_difference  = q2_clamped ? q3_clamp_diff : (q2_round_up ? q3_complement : q3_low);

  logic [31:0] q3_residual;
  logic        q3_sign;

  always_ff @(posedge q3_clk) begin
    q3_residual <= q3_difference;
    q3_sign     <= q2_sign ^ (q2_round_up && !q2_clamped);
  end

  // Q4 BF16 ENCODE
  logic [4:0]  q4_leading;
  logic        q4_found;
  logic [9:0]  q4_exponent;       // signed
  logic [6:0]  q4_mantissa;
  logic [15:0] q4_encoded;

  leading_one #(.WIDTH(32)) residual_leading (
    .value   (q3_residual),
    .position(q4_leading),
    .found   (q4_found)
  );

  assign q4_exponent   = 10'(q4_leading) + 10'(q4_be) - 10'sd16;
  assign q4_mantissa   = 7'((q3_residual << (5'd31 - q4_leading)) >> 24);

  always_comb begin
    if (!q4_found || $signed(q4_exponent) <= 10'sd0) begin
      q4_encoded = 16'h0000;
    end else if ($signed(q4_exponent) >= 10'sd255) begin
      q4_encoded = {q3_sign, 15'h7F7F};
    end else begin
      q4_encoded = {q3_sign, q4_exponent[7:0], q4_mantissa};
    end
  end

  always_ff @(posedge q4_clk) begin
    q4_residual <= q4_encoded;
  end

endmodule
