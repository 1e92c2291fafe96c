// FP32 fused multiply-add unit
module mti_fma_unit (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic [31:0] c,
  output logic [31:0] y
);

  // Register the operands
  logic [31:0] s0_a;
  logic [31:0] s0_b;
  logic [31:0] s0_c;

  always_ff @(posedge clk) begin
    s0_a <= a;
    s0_b <= b;
    s0_c <= c;
  end

  // Stage 1: unpack the operands
  logic        a_sign;
  logic [7:0]  a_exponent;
  logic [23:0] a_significand;
  logic        a_zero;
  logic        a_inf;
  logic        a_nan;
  logic        b_sign;
  logic [7:0]  b_exponent;
  logic [23:0] b_significand;
  logic        b_zero;
  logic        b_inf;
  logic        b_nan;
  logic        c_sign;
  logic [7:0]  c_exponent;
  logic [23:0] c_significand;
  logic        c_zero;
  logic        c_inf;
  logic        c_nan;

  mti_fp_unpack u_unpack_a (
    .value      (s0_a),
    .sign       (a_sign),
    .exponent   (a_exponent),
    .significand(a_significand),
    .zero       (a_zero),
    .inf        (a_inf),
    .nan        (a_nan)
  );

  mti_fp_unpack u_unpack_b (
    .value      (s0_b),
    .sign       (b_sign),
    .exponent   (b_exponent),
    .significand(b_significand),
    .zero       (b_zero),
    .inf        (b_inf),
    .nan        (b_nan)
  );

  mti_fp_unpack u_unpack_c (
    .value      (s0_c),
    .sign       (c_sign),
    .exponent   (c_exponent),
    .significand(c_significand),
    .zero       (c_zero),
    .inf        (c_inf),
    .nan        (c_nan)
  );

  // Multiply to carry-save form. The rows are one bit wider than the
  // product, so stage 2 can read the carry into the addend's upper part
  // from bit 48.
  logic        product_zero;
  logic [48:0] product_sum;
  logic [48:0] product_carry;

  assign product_zero = a_zero | b_zero;

  mti_fp_multiplier #(
    .WIDTH(49)
  ) u_multiplier (
    .multiplicand(a_significand),
    .multiplier  (b_significand),
    .sum         (product_sum),
    .carry       (product_carry)
  );

  // Find the addend shift. The addend's LSB starts at bit 50 of the 75-bit
  // window, above the product in bits 47:0, and moves right by
  // a_exponent + b_exponent - c_exponent - 100, which is formed as
  // a_exponent + b_exponent + ~c_exponent - 99 in ten bits.
  localparam logic [9:0] SHIFT_OFFSET = -10'sd99;

  logic [9:0] exponent_sum;
  logic [9:0] exponent_carry;
  logic [9:0] shift_sum;
  logic [9:0] shift_carry;
  logic [9:0] shift;

  mti_fp_csa #(
    .WIDTH(10)
  ) u_shift_csa (
    .a    (10'(a_exponent)),
    .b    (10'(b_exponent)),
    .c    ({2'b11, ~c_exponent}),
    .sum  (exponent_sum),
    .carry(exponent_carry)
  );

  mti_fp_csa #(
    .WIDTH(10)
  ) u_offset_csa (
    .a    (exponent_sum),
    .b    (exponent_carry),
    .c    (SHIFT_OFFSET),
    .sum  (shift_sum),
    .carry(shift_carry)
  );

  mti_fp_adder #(
    .WIDTH(10)
  ) u_shift_adder (
    .a       (shift_sum),
    .b       (shift_carry),
    .carry_in(1'b0),
    .sum     (shift)
  );

  logic              product_sign;
  logic              product_inf;
  logic              addend_above;
  logic              addend_beyond;
  logic [74:0]       addend_shifted;
  logic [23:0]       addend_lost;
  logic [74:0]       addend;
  logic              addend_sticky;
  logic signed [9:0] exponent;
  logic              nan;

  always_comb begin
    product_sign = a_sign ^ b_sign;
    product_inf = a_inf | b_inf;

    // Shift on the low seven bits while the range checks settle
    addend_shifted = {1'b0, c_significand, 50'd0} >> shift[6:0];
    for (int position = 0; position < 24; position++) begin
      addend_lost[position] = c_significand[position] & (shift[6:0] > 7'(50 + position));
    end

    // An addend more than two bits above the product stays at the top of
    // the window. The product then moves the sum by less than half an ulp
    // and rounds the same way. A zero product always takes this path.
    addend_above = product_zero | shift[9];
    addend_beyond = shift[8] | shift[7];

    // Select the aligned addend
    if (c_zero) begin
      addend = 75'd0;
      addend_sticky = 1'b0;
    end else if (addend_above) begin
      addend = {1'b0, c_significand, 50'd0};
      addend_sticky = 1'b0;
    end else if (addend_beyond) begin
      addend = 75'd0;
      addend_sticky = 1'b1;
    end else begin
      addend = addend_shifted;
      addend_sticky = |addend_lost;
    end

    // Set the biased exponent of window bit 74
    if (addend_above & ~c_zero) begin
      exponent = 10'(c_exponent) + 10'sd1;
    end else begin
      exponent = 10'(a_exponent) + 10'(b_exponent) - 10'sd99;
    end

    // Flag invalid operations
    nan = a_nan | b_nan | c_nan | (a_inf & b_zero) | (a_zero & b_inf)
        | (product_inf & c_inf & (product_sign ^ c_sign));
  end

  logic [48:0]       s1_product_sum;
  logic [48:0]       s1_product_carry;
  logic              s1_product_zero;
  logic [74:0]       s1_addend;
  logic              s1_sticky;
  logic              s1_subtract;
  logic              s1_product_sign;
  logic              s1_addend_sign;
  logic signed [9:0] s1_exponent;
  logic              s1_nan;
  logic              s1_inf;
  logic              s1_inf_sign;
  logic              s1_zero_sign;

  always_ff @(posedge clk) begin
    s1_product_sum <= product_sum;
    s1_product_carry <= product_carry;
    s1_product_zero <= product_zero;
    s1_addend <= addend;
    s1_sticky <= addend_sticky;
    s1_subtract <= product_sign ^ c_sign;
    s1_product_sign <= product_sign;
    s1_addend_sign <= c_sign;
    s1_exponent <= exponent;
    s1_nan <= nan;
    s1_inf <= product_inf | c_inf;
    s1_inf_sign <= product_inf ? product_sign : c_sign;
    s1_zero_sign <= product_sign & c_sign;
  end

  // Stage 2: merge the addend into the product rows. The rows of a zero
  // product are cleared here, which keeps the zero test off stage 1.
  logic [48:0] product_sum_kept;
  logic [48:0] product_carry_kept;
  logic [74:0] addend_inverted;
  logic [48:0] low_sum;
  logic [48:0] low_carry;

  assign product_sum_kept = s1_product_sum & {49{~s1_product_zero}};
  assign product_carry_kept = s1_product_carry & {49{~s1_product_zero}};
  assign addend_inverted = s1_addend ^ {75{s1_subtract}};

  mti_fp_csa #(
    .WIDTH(49)
  ) u_low_csa (
    .a    (product_sum_kept),
    .b    (product_carry_kept),
    .c    ({1'b0, addend_inverted[47:0]}),
    .sum  (low_sum),
    .carry(low_carry)
  );

  // Add the low part with and without a carry-in, and increment the high part
  logic [48:0] low_total;
  logic [48:0] low_total_plus;
  logic [27:0] high;
  logic [27:0] high_plus;

  assign high = {s1_subtract, addend_inverted[74:48]};

  mti_fp_adder #(
    .WIDTH(49)
  ) u_low_adder (
    .a       (low_sum),
    .b       (low_carry),
    .carry_in(1'b0),
    .sum     (low_total)
  );

  mti_fp_adder #(
    .WIDTH(49)
  ) u_low_adder_plus (
    .a       (low_sum),
    .b       (low_carry),
    .carry_in(1'b1),
    .sum     (low_total_plus)
  );

  mti_fp_adder #(
    .WIDTH(28)
  ) u_high_incrementer (
    .a       (high),
    .b       (28'd0),
    .carry_in(1'b1),
    .sum     (high_plus)
  );

  logic [75:0] total;
  logic [74:0] total_plus;
  logic        negative;
  logic [74:0] magnitude;

  always_comb begin
    total = {low_total[48] ? high_plus : high, low_total[47:0]};
    total_plus = {low_total_plus[48] ? high_plus[26:0] : high[26:0], low_total_plus[47:0]};

    // Take the magnitude. A subtraction adds the ones' complement, and the
    // missing +1 comes back unless addend bits below the window borrow it.
    negative = total[75];
    if (negative) begin
      magnitude = ~total[74:0];
    end else if (s1_subtract & ~s1_sticky) begin
      magnitude = total_plus;
    end else begin
      magnitude = total[74:0];
    end
  end

  logic [74:0]       s2_magnitude;
  logic              s2_sticky;
  logic              s2_sign;
  logic signed [9:0] s2_exponent;
  logic              s2_nan;
  logic              s2_inf;
  logic              s2_inf_sign;
  logic              s2_zero_sign;

  always_ff @(posedge clk) begin
    s2_magnitude <= magnitude;
    s2_sticky <= s1_sticky;
    s2_sign <= negative ? s1_addend_sign : s1_product_sign;
    s2_exponent <= s1_exponent;
    s2_nan <= s1_nan;
    s2_inf <= s1_inf;
    s2_inf_sign <= s1_inf_sign;
    s2_zero_sign <= s1_zero_sign;
  end

  // Stage 3: normalize
  logic [74:0] normalized;
  logic [6:0]  leading_zeros;
  logic        magnitude_zero;

  mti_fp_normalize #(
    .WIDTH(75)
  ) u_normalize (
    .value  (s2_magnitude),
    .shifted(normalized),
    .count  (leading_zeros),
    .zero   (magnitude_zero)
  );

  logic [23:0]       s3_significand;
  logic              s3_guard;
  logic              s3_sticky;
  logic              s3_sign;
  logic signed [9:0] s3_exponent;
  logic              s3_zero;
  logic              s3_nan;
  logic              s3_inf;
  logic              s3_inf_sign;
  logic              s3_zero_sign;

  always_ff @(posedge clk) begin
    s3_significand <= normalized[74:51];
    s3_guard <= normalized[50];
    s3_sticky <= (|normalized[49:0]) | s2_sticky;
    s3_sign <= s2_sign;
    s3_exponent <= s2_exponent - 10'(leading_zeros);
    s3_zero <= magnitude_zero;
    s3_nan <= s2_nan;
    s3_inf <= s2_inf;
    s3_inf_sign <= s2_inf_sign;
    s3_zero_sign <= s2_zero_sign;
  end

  // Stage 4: round and pack
  logic [31:0] result;

  mti_fp_round u_round (
    .sign       (s3_sign),
    .exponent   (s3_exponent),
    .significand(s3_significand),
    .guard      (s3_guard),
    .sticky     (s3_sticky),
    .zero       (s3_zero),
    .zero_sign  (s3_zero_sign),
    .nan        (s3_nan),
    .inf        (s3_inf),
    .inf_sign   (s3_inf_sign),
    .result     (result)
  );

  always_ff @(posedge clk) begin
    y <= result;
  end

endmodule
