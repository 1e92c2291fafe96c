// Radix-4 Booth significand multiplier
module mti_fp_multiplier #(
  parameter int WIDTH = 48
) (
  input  logic [23:0]      multiplicand,
  input  logic [23:0]      multiplier,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  localparam int GROUPS = 13;
  localparam int SIGNED_GROUPS = 12;
  localparam int HIGH_BITS = WIDTH - 25;

  // Rows 0 to 11 carry an inverted sign bit at bit 25 of the row. This
  // constant, placed from bit 25 up, removes the bias that the inversion adds.
  localparam logic [HIGH_BITS-1:0] SIGN_BIAS = HIGH_BITS'(0) - HIGH_BITS'(24'h555555);

  logic [26:0] window;
  logic [24:0] single;
  logic [24:0] double;
  logic [SIGNED_GROUPS-1:0] select_one;
  logic [SIGNED_GROUPS-1:0] select_two;
  logic [SIGNED_GROUPS-1:0] negative;
  logic [24:0] digit_row [SIGNED_GROUPS];
  logic [WIDTH-1:0] partial [GROUPS];
  logic [WIDTH-1:0] level1 [9];
  logic [WIDTH-1:0] level2 [6];
  logic [WIDTH-1:0] level3 [4];
  logic [WIDTH-1:0] level4 [3];

  // Encode the multiplier
  always_comb begin
    window = {2'b00, multiplier, 1'b0};
    single = {1'b0, multiplicand};
    double = {multiplicand, 1'b0};
    for (int group = 0; group < SIGNED_GROUPS; group++) begin
      select_one[group] = window[2*group+1] ^ window[2*group];
      select_two[group] = (window[2*group+2] & ~window[2*group+1] & ~window[2*group])
                        | (~window[2*group+2] & window[2*group+1] & window[2*group]);
      negative[group] = window[2*group+2];
      digit_row[group] = ((single & {25{select_one[group]}}) | (double & {25{select_two[group]}}))
                       ^ {25{negative[group]}};
    end
  end

  // Place the partial products
  always_comb begin
    partial[0] = {negative[0] ? SIGN_BIAS : SIGN_BIAS + HIGH_BITS'(1), digit_row[0]};
    for (int group = 1; group < SIGNED_GROUPS; group++) begin
      partial[group] = (WIDTH'({~negative[group], digit_row[group]}) << (2 * group))
                     | (WIDTH'(negative[group-1]) << (2 * group - 2));
    end

    // The top digit is 0 or +1 because the multiplier is unsigned
    partial[GROUPS-1] = (WIDTH'(window[24] ? multiplicand : 24'd0) << 24)
                      | (WIDTH'(negative[SIGNED_GROUPS-1]) << 22);
  end

  // Reduce 13 rows to 9
  for (genvar triple = 0; triple < 4; triple++) begin : g_level1
    mti_fp_csa #(
      .WIDTH(WIDTH)
    ) u_csa (
      .a    (partial[3*triple]),
      .b    (partial[3*triple+1]),
      .c    (partial[3*triple+2]),
      .sum  (level1[2*triple]),
      .carry(level1[2*triple+1])
    );
  end
  assign level1[8] = partial[12];

  // Reduce 9 rows to 6
  for (genvar triple = 0; triple < 3; triple++) begin : g_level2
    mti_fp_csa #(
      .WIDTH(WIDTH)
    ) u_csa (
      .a    (level1[3*triple]),
      .b    (level1[3*triple+1]),
      .c    (level1[3*triple+2]),
      .sum  (level2[2*triple]),
      .carry(level2[2*triple+1])
    );
  end

  // Reduce 6 rows to 4
  for (genvar triple = 0; triple < 2; triple++) begin : g_level3
    mti_fp_csa #(
      .WIDTH(WIDTH)
    ) u_csa (
      .a    (level2[3*triple]),
      .b    (level2[3*triple+1]),
      .c    (level2[3*triple+2]),
      .sum  (level3[2*triple]),
      .carry(level3[2*triple+1])
    );
  end

  // Reduce 4 rows to 3
  mti_fp_csa #(
    .WIDTH(WIDTH)
  ) u_level4 (
    .a    (level3[0]),
    .b    (level3[1]),
    .c    (level3[2]),
    .sum  (level4[0]),
    .carry(level4[1])
  );
  assign level4[2] = level3[3];

  // Reduce 3 rows to 2
  mti_fp_csa #(
    .WIDTH(WIDTH)
  ) u_level5 (
    .a    (level4[0]),
    .b    (level4[1]),
    .c    (level4[2]),
    .sum  (sum),
    .carry(carry)
  );

endmodule
