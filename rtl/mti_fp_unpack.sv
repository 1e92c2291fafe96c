// FP32 operand unpack
module mti_fp_unpack (
  input  logic [31:0] value,
  output logic        sign,
  output logic [7:0]  exponent,
  output logic [23:0] significand,
  output logic        zero,
  output logic        inf,
  output logic        nan
);

  logic exponent_zero;
  logic exponent_ones;
  logic fraction_zero;

  always_comb begin
    sign = value[31];
    exponent = value[30:23];
    exponent_zero = (exponent == 8'h00);
    exponent_ones = (exponent == 8'hFF);
    fraction_zero = (value[22:0] == 23'd0);

    // Subnormals read as zero of the same sign. The significand keeps its
    // hidden bit regardless, so users clear zero products and addends later
    // and the exponent test stays off the multiplier inputs.
    zero = exponent_zero;
    inf = exponent_ones & fraction_zero;
    nan = exponent_ones & ~fraction_zero;
    significand = {1'b1, value[22:0]};
  end

endmodule
