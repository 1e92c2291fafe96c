// Normalizing left shift
module mti_fp_normalize #(
  parameter int WIDTH = 75,
  parameter int COUNT_BITS = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0]      value,
  output logic [WIDTH-1:0]      shifted,
  output logic [COUNT_BITS-1:0] count,
  output logic                  zero
);

  localparam int PADDED = 1 << COUNT_BITS;

  logic [PADDED-1:0] padded;

  // Count over a power-of-two width, zeros below the value
  assign padded = PADDED'(value) << (PADDED - WIDTH);

  mti_fp_lzc #(
    .WIDTH(PADDED)
  ) u_lzc (
    .value(padded),
    .count(count),
    .zero (zero)
  );

  // Shift by the high count bits first, because the counter settles them first
  always_comb begin
    shifted = value;
    for (int position = COUNT_BITS - 1; position >= 0; position--) begin
      if (count[position]) begin
        shifted = shifted << (1 << position);
      end
    end
  end

endmodule
