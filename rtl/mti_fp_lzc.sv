// Leading-zero counter
module mti_fp_lzc #(
  parameter int WIDTH = 64
) (
  input  logic [WIDTH-1:0]         value,
  output logic [$clog2(WIDTH)-1:0] count,
  output logic                     zero
);

  // Split in halves down to pairs of bits, so WIDTH must be a power of two
  if (WIDTH == 2) begin : g_pair
    always_comb begin
      zero = ~(value[1] | value[0]);
      count = ~value[1];
    end
  end else begin : g_split
    localparam int HALF = WIDTH / 2;

    logic [$clog2(HALF)-1:0] upper_count;
    logic [$clog2(HALF)-1:0] lower_count;
    logic                    upper_zero;
    logic                    lower_zero;

    mti_fp_lzc #(
      .WIDTH(HALF)
    ) u_upper (
      .value(value[WIDTH-1:HALF]),
      .count(upper_count),
      .zero (upper_zero)
    );

    mti_fp_lzc #(
      .WIDTH(HALF)
    ) u_lower (
      .value(value[HALF-1:0]),
      .count(lower_count),
      .zero (lower_zero)
    );

    always_comb begin
      zero = upper_zero & lower_zero;
      count = upper_zero ? {1'b1, lower_count} : {1'b0, upper_count};
    end
  end

endmodule
