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
  input  logic [2:0]  p1_bank,
  input  logic [15:0] res_word,
  input  logic        res_ok,         // residual of this block is valid
  input  logic [8:0]  p1_amount_base, // be + 22
  output logic        p1_overflow,
  input  logic        p2_clk,
  output logic [31:0] p3_magnitude,

  // PASS 2
  input  logic        q1_clk,
  input  logic [2:0]  q1_bank,
  input  logic        q2_clk,
  input  logic [5:0]  q2_exp_offset,  // d + 6, low bits
  input  logic [4:0]  q2_sub_shift,   // -6 - d, floored at 0
  input  logic        q3_clk,
  input  logic        q3_step,
  input  logic [31:0] q3_clamp_value, // 448 * 2^-d
  output logic [7:0]  q3_code,
  input  logic        q4_clk,
  input  logic        q5_clk,
  input  logic [7:0]  q5_be,
  output logic [15:0] q5_residual,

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
  logic [9:0]  r_amount;          // 31 - (Eeff - be + 9), signed
  logic [38:0] r_aligned;
  logic        r_overflow;
  logic [30:0] r_magnitude;

  assign r_sign     = res_word[15];
  assign r_exponent = res_word[14:7];
  assign r_integer  = res_ok ? {r_exponent != 8'd0, res_word[6:0]} : 8'd0;
  assign r_amount   = 10'(p1_amount_base) - 10'(r_exponent == 8'd0 ? 8'd1 : r_exponent);
  assign r_aligned  = ($signed(r_amount) > 10'sd38) ? 39'd0 : ({r_integer, 31'd0} >> r_amount[5:0]);
  assign r_overflow = (r_integer != 8'd0)
                   && (r_exponent == 8'hFF || $signed(r_amount) < 10'sd0 || r_aligned[38:31] != 8'd0);
  assign r_magnitude = r_overflow ? 31'h7FFF_FFFF : r_aligned[30:0];

  // The partial sum leaves its bank here, a cycle ahead of the add
  logic        p1_sign;
  logic [30:0] p1_magnitude;
  logic [32:0] p1_sum;

  always_ff @(posedge p1_clk) begin
    p1_sign      <= r_sign;
    p1_magnitude <= r_magnitude;
    p1_overflow  <= r_overflow;
    p1_sum       <= bank[p1_bank];
  end

  // P2 RESIDUAL ADD
  logic [32:0] p2_total;

  always_ff @(posedge p2_clk) begin
    p2_total <= p1_sign ? p1_sum - {2'b00, p1_magnitude} : p1_sum + {2'b00, p1_magnitude};
  end

  // P3 MAGNITUDE
  // |T| is below 2^32 because S and R are both inside 32 bits.
  logic [31:0] p2_negated;

  assign p2_negated   = ~p2_total[31:0] + 32'd1;
  assign t_sign       = p2_total[32];
  assign t_magnitude  = t_sign ? p2_negated[31:0] : p2_total[31:0];
  assign p3_magnitude = t_magnitude;

  // Q1 BUFFER READ
  logic [32:0] q1_word;

  always_ff @(posedge q1_clk) begin
    q1_word <= bank[q1_bank];
  end

  // Q2 EXPONENT AND LSB POSITION
  // With d in -23..8, e0 - 1 = p + d + 6 is negative exactly when the leading one p lies below the
  // subnormal shift, so that test is a mask on the value and runs beside the leading one.
  logic [4:0]  q2_leading;
  logic        q2_found;
  logic [31:0] q2_normal_mask;
  logic        q2_normal;
  logic [5:0]  q2_exp_sum;

  leading_one #(.WIDTH(32)) value_leading (
    .value   (q1_word[31:0]),
    .position(q2_leading),
    .found   (q2_found)
  );

  assign q2_normal_mask = ~32'd0 << q2_sub_shift;
  assign q2_normal      = q2_sub_shift == 5'd0 || |(q1_word[31:0] & q2_normal_mask);
  assign q2_exp_sum     = 6'(q2_leading) + q2_exp_offset;

  logic [31:0] q2_magnitude;
  logic        q2_sign;
  logic        q2_zero;
  logic [4:0]  q2_shift;          // LSB position + 3
  logic [5:0]  q2_exp_base;       // code of an E4M3 value before its mantissa is added

  always_ff @(posedge q2_clk) begin
    q2_magnitude <= q1_word[31:0];
    q2_sign      <= q1_word[32];
    q2_zero      <= !q2_found;
    q2_shift     <= q2_normal ? q2_leading : q2_sub_shift;
    q2_exp_base  <= q2_normal ? q2_exp_sum : 6'd0;
  end

  // Q3 STOCHASTIC ROUNDING
  logic [7:0]  random;
  logic [11:0] q3_window;
  logic [3:0]  q3_truncated;
  logic [7:0]  q3_fraction;
  logic        q3_up;
  logic [8:0]  q3_code_down;
  logic [8:0]  q3_code_up;
  logic [8:0]  q3_code_value;
  logic        q3_clamp;

  lfsr_lane #(.RESET_STATE(LFSR_RESET)) lfsr (
    .clk       (clk),
    .rst       (rst),
    .seed_load (seed_load),
    .seed_value(seed_value),
    .step      (q3_step),
    .random    (random)
  );

  assign q3_window    = 12'({q2_magnitude, 11'd0} >> q2_shift);
  assign q3_truncated = q3_window[11:8];
  assign q3_fraction  = q3_window[7:0];
  assign q3_up        = (9'(q3_fraction) + 9'(random)) > 9'd255;

  // Both code candidates are formed beside the rounding carry to keep it off the adder path
  assign q3_code_down  = {q2_exp_base, 3'd0} + 9'(q3_truncated);
  assign q3_code_up    = q3_code_down + 9'd1;
  assign q3_code_value = q3_up ? q3_code_up : q3_code_down;
  assign q3_clamp      = !q2_zero && (q3_code_value > 9'd126);
  // A value that rounds to zero is coded 0x00 whatever its sign
  assign q3_code       = (q2_zero || q3_code_value == 9'd0) ? 8'h00 : {q2_sign, q3_clamp ? 7'h7E : q3_code_value[6:0]};

  // Q3 RESIDUAL CANDIDATES
  // With LSB position L, Y = A - (A mod 2^L) + up * 2^L, so D needs no wide shift of Qr.
  // All three differences are formed beside the rounding, so Q4 only selects one.
  logic [31:0] q3_mask;

  for (genvar i = 0; i < 32; i++) begin : lsb_mask
    assign q3_mask[i] = (6'(i) + 6'd3) < {1'b0, q2_shift};
  end

  logic [31:0] q3_low;
  logic [31:0] q3_complement;
  logic [31:0] q3_clamp_diff;
  logic        q3_sign;
  logic        q3_round_up;
  logic        q3_clamped;

  always_ff @(posedge q3_clk) begin
    q3_low        <= q2_magnitude & q3_mask;
    q3_complement <= (~q2_magnitude & q3_mask) + 32'd1;
    q3_clamp_diff <= q2_magnitude - q3_clamp_value;
    q3_sign       <= q2_sign;
    q3_round_up   <= q3_up && !q2_zero;
    q3_clamped    <= q3_clamp;
  end

  // Q4 RESIDUAL MAGNITUDE
  logic [31:0] q4_difference;
  logic [4:0]  q4_leading;
  logic        q4_found;

  assign q4_difference = q3_clamped ? q3_clamp_diff : (q3_round_up ? q3_complement : q3_low);

  leading_one #(.WIDTH(32)) residual_leading (
    .value   (q4_difference),
    .position(q4_leading),
    .found   (q4_found)
  );

  logic [31:0] q4_residual;
  logic [4:0]  q4_position;
  logic        q4_nonzero;
  logic        q4_sign;

  always_ff @(posedge q4_clk) begin
    q4_residual <= q4_difference;
    q4_position <= q4_leading;
    q4_nonzero  <= q4_found;
    q4_sign     <= q3_sign ^ (q3_round_up && !q3_clamped);
  end

  // Q5 BF16 ENCODE
  logic [9:0]  q5_exponent;       // signed
  logic [6:0]  q5_mantissa;
  logic [15:0] q5_encoded;

  assign q5_exponent = 10'(q4_position) + 10'(q5_be) - 10'sd16;
  assign q5_mantissa = 7'((q4_residual << (5'd31 - q4_position)) >> 24);

  always_comb begin
    if (!q4_nonzero || $signed(q5_exponent) <= 10'sd0) begin
      q5_encoded = 16'h0000;
    end else if ($signed(q5_exponent) >= 10'sd255) begin
      q5_encoded = {q4_sign, 15'h7F7F};
    end else begin
      q5_encoded = {q4_sign, q5_exponent[7:0], q5_mantissa};
    end
  end

  always_ff @(posedge q5_clk) begin
    q5_residual <= q5_encoded;
  end

endmodule
