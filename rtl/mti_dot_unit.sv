// FP32 two-term dot-product unit
module mti_dot_unit (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic [31:0] c,
  input  logic [31:0] d,
  output logic [31:0] y
);

  // Register the operands
  logic [31:0] s0_a;
  logic [31:0] s0_b;
  logic [31:0] s0_c;
  logic [31:0] s0_d;

  always_ff @(posedge clk) begin
    s0_a <= a;
    s0_b <= b;
    s0_c <= c;
    s0_d <= d;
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
  logic        d_sign;
  logic [7:0]  d_exponent;
  logic [23:0] d_significand;
  logic        d_zero;
  logic        d_inf;
  logic        d_nan;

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

  mti_fp_unpack u_unpack_d (
    .value      (s0_d),
    .sign       (d_sign),
    .exponent   (d_exponent),
    .significand(d_significand),
    .zero       (d_zero),
    .inf        (d_inf),
    .nan        (d_nan)
  );

  // Multiply both pairs to carry-save form
  logic left_zero;
  logic right_zero;

  assign left_zero = a_zero | b_zero;
  assign right_zero = c_zero | d_zero;

  logic [47:0] left_sum;
  logic [47:0] left_carry;
  logic [47:0] right_sum;
  logic [47:0] right_carry;

  mti_fp_multiplier #(
    .WIDTH(48)
  ) u_left_multiplier (
    .multiplicand(a_significand),
    .multiplier  (b_significand),
    .sum         (left_sum),
    .carry       (left_carry)
  );

  mti_fp_multiplier #(
    .WIDTH(48)
  ) u_right_multiplier (
    .multiplicand(c_significand),
    .multiplier  (d_significand),
    .sum         (right_sum),
    .carry       (right_carry)
  );

  logic              left_sign;
  logic              left_inf;
  logic              right_sign;
  logic              right_inf;
  logic [8:0]        left_exponent;
  logic [8:0]        right_exponent;
  logic signed [9:0] difference;
  logic              swap;
  logic [9:0]        distance;
  logic [5:0]        shift;
  logic signed [9:0] exponent;
  logic              nan;

  always_comb begin
    // Negate the right product
    left_sign = a_sign ^ b_sign;
    left_inf = a_inf | b_inf;
    right_sign = ~(c_sign ^ d_sign);
    right_inf = c_inf | d_inf;

    // Order the products by exponent, with a zero product always second
    left_exponent = 9'(a_exponent) + 9'(b_exponent);
    right_exponent = 9'(c_exponent) + 9'(d_exponent);
    difference = 10'(left_exponent) - 10'(right_exponent);
    swap = left_zero | (~right_zero & difference[9]);
    distance = swap ? -difference : difference;
    shift = (distance > 10'd63) ? 6'd63 : distance[5:0];

    // Set the biased exponent of window bit 50, with the larger product in bits 49:2
    if (swap) begin
      exponent = 10'(right_exponent) - 10'sd125;
    end else begin
      exponent = 10'(left_exponent) - 10'sd125;
    end

    // Flag invalid operations
    nan = a_nan | b_nan | c_nan | d_nan | (a_inf & b_zero) | (a_zero & b_inf)
        | (c_inf & d_zero) | (c_zero & d_inf) | (left_inf & right_inf & (left_sign ^ right_sign));
  end

  logic [47:0]       s1_left_sum;
  logic [47:0]       s1_left_carry;
  logic [47:0]       s1_right_sum;
  logic [47:0]       s1_right_carry;
  logic              s1_swap;
  logic              s1_larger_zero;
  logic              s1_smaller_zero;
  logic [5:0]        s1_shift;
  logic              s1_subtract;
  logic              s1_sign;
  logic signed [9:0] s1_exponent;
  logic              s1_nan;
  logic              s1_inf;
  logic              s1_inf_sign;
  logic              s1_zero_sign;

  always_ff @(posedge clk) begin
    s1_left_sum <= left_sum;
    s1_left_carry <= left_carry;
    s1_right_sum <= right_sum;
    s1_right_carry <= right_carry;
    s1_swap <= swap;
    s1_larger_zero <= left_zero & right_zero;
    s1_smaller_zero <= swap ? left_zero : right_zero;
    s1_shift <= shift;
    s1_subtract <= left_sign ^ right_sign;
    s1_sign <= swap ? right_sign : left_sign;
    s1_exponent <= exponent;
    s1_nan <= nan;
    s1_inf <= left_inf | right_inf;
    s1_inf_sign <= left_inf ? left_sign : right_sign;
    s1_zero_sign <= left_sign & right_sign;
  end

  // Stage 2: resolve the products
  logic [47:0] left_product;
  logic [47:0] right_product;

  mti_fp_adder #(
    .WIDTH(48)
  ) u_left_adder (
    .a       (s1_left_sum),
    .b       (s1_left_carry),
    .carry_in(1'b0),
    .sum     (left_product)
  );

  mti_fp_adder #(
    .WIDTH(48)
  ) u_right_adder (
    .a       (s1_right_sum),
    .b       (s1_right_carry),
    .carry_in(1'b0),
    .sum     (right_product)
  );

  logic [47:0] larger;
  logic [47:0] smaller;
  logic [49:0] smaller_window;
  logic [49:0] aligned;
  logic [49:0] lost;
  logic        sticky;

  // Order the products and clear zero ones, which are still garbage here
  always_comb begin
    if (s1_larger_zero) begin
      larger = 48'd0;
    end else begin
      larger = s1_swap ? right_product : left_product;
    end
    if (s1_smaller_zero) begin
      smaller = 48'd0;
    end else begin
      smaller = s1_swap ? left_product : right_product;
    end

    // Align the smaller product. Two guard bits keep the close cases exact,
    // where cancellation can happen. Three or more bits apart the result
    // keeps at least 46 bits, so bits shifted out only count as sticky.
    smaller_window = {smaller, 2'b00};
    aligned = smaller_window >> s1_shift;
    for (int position = 0; position < 50; position++) begin
      lost[position] = smaller_window[position] & (s1_shift > 6'(position));
    end
    sticky = |lost;
  end

  logic [47:0]       s2_larger;
  logic [49:0]       s2_smaller;
  logic              s2_sticky;
  logic              s2_subtract;
  logic              s2_sign;
  logic signed [9:0] s2_exponent;
  logic              s2_nan;
  logic              s2_inf;
  logic              s2_inf_sign;
  logic              s2_zero_sign;

  always_ff @(posedge clk) begin
    s2_larger <= larger;
    s2_smaller <= aligned;
    s2_sticky <= sticky;
    s2_subtract <= s1_subtract;
    s2_sign <= s1_sign;
    s2_exponent <= s1_exponent;
    s2_nan <= s1_nan;
    s2_inf <= s1_inf;
    s2_inf_sign <= s1_inf_sign;
    s2_zero_sign <= s1_zero_sign;
  end

  // Stage 3: add with and without a carry-in
  logic [51:0] larger_window;
  logic [51:0] smaller_inverted;
  logic [51:0] total;
  logic [51:0] total_plus;

  assign larger_window = {2'b00, s2_larger, 2'b00};
  assign smaller_inverted = {2'b00, s2_smaller} ^ {52{s2_subtract}};

  mti_fp_adder #(
    .WIDTH(52)
  ) u_adder (
    .a       (larger_window),
    .b       (smaller_inverted),
    .carry_in(1'b0),
    .sum     (total)
  );

  mti_fp_adder #(
    .WIDTH(52)
  ) u_adder_plus (
    .a       (larger_window),
    .b       (smaller_inverted),
    .carry_in(1'b1),
    .sum     (total_plus)
  );

  logic        negative;
  logic [50:0] magnitude;

  always_comb begin
    // Take the magnitude. A subtraction adds the ones' complement, and the
    // missing +1 comes back unless bits lost below the window borrow it.
    negative = total[51];
    if (negative) begin
      magnitude = ~total[50:0];
    end else if (s2_subtract & ~s2_sticky) begin
      magnitude = total_plus[50:0];
    end else begin
      magnitude = total[50:0];
    end
  end

  logic [50:0]       s3_magnitude;
  logic              s3_sticky;
  logic              s3_sign;
  logic signed [9:0] s3_exponent;
  logic              s3_nan;
  logic              s3_inf;
  logic              s3_inf_sign;
  logic              s3_zero_sign;

  always_ff @(posedge clk) begin
    s3_magnitude <= magnitude;
    s3_sticky <= s2_sticky;
    s3_sign <= s2_sign ^ negative;
    s3_exponent <= s2_exponent;
    s3_nan <= s2_nan;
    s3_inf <= s2_inf;
    s3_inf_sign <= s2_inf_sign;
    s3_zero_sign <= s2_zero_sign;
  end

  // Stage 4: normalize
  logic [50:0] normalized;
  logic [5:0]  leading_zeros;
  logic        magnitude_zero;

  mti_fp_normalize #(
    .WIDTH(51)
  ) u_normalize (
    .value  (s3_magnitude),
    .shifted(normalized),
    .count  (leading_zeros),
    .zero   (magnitude_zero)
  );

  logic [23:0]       s4_significand;
  logic              s4_guard;
  logic              s4_sticky;
  logic              s4_sign;
  logic signed [9:0] s4_exponent;
  logic              s4_zero;
  logic              s4_nan;
  logic              s4_inf;
  logic              s4_inf_sign;
  logic              s4_zero_sign;

  always_ff @(posedge clk) begin
    s4_significand <= normalized[50:27];
    s4_guard <= normalized[26];
    s4_sticky <= (|normalized[25:0]) | s3_sticky;
    s4_sign <= s3_sign;
    s4_exponent <= s3_exponent - 10'(leading_zeros);
    s4_zero <= magnitude_zero;
    s4_nan <= s3_nan;
    s4_inf <= s3_inf;
    s4_inf_sign <= s3_inf_sign;
    s4_zero_sign <= s3_zero_sign;
  end

  // Stage 5: round and pack
  logic [31:0] result;

  mti_fp_round u_round (
    .sign       (s4_sign),
    .exponent   (s4_exponent),
    .significand(s4_significand),
    .guard      (s4_guard),
    .sticky     (s4_sticky),
    .zero       (s4_zero),
    .zero_sign  (s4_zero_sign),
    .nan        (s4_nan),
    .inf        (s4_inf),
    .inf_sign   (s4_inf_sign),
    .result     (result)
  );

  always_ff @(posedge clk) begin
    y <= result;
  end

endmodule
