// Round to nearest even and pack
module mti_fp_round (
  input  logic              sign,
  input  logic signed [9:0] exponent,
  input  logic [23:0]       significand,
  input  logic              guard,
  input  logic              sticky,
  input  logic              zero,
  input  logic              zero_sign,
  input  logic              nan,
  input  logic              inf,
  input  logic              inf_sign,
  output logic [31:0]       result
);

  localparam logic [31:0] CANONICAL_NAN = 32'h7FC00000;

  logic              round_up;
  logic [24:0]       incremented;
  logic [24:0]       rounded;
  logic signed [9:0] exponent_next;
  logic [7:0]        exponent_field;
  logic              underflow;
  logic              overflow;

  // Increment while the rounding decision settles
  mti_fp_adder #(
    .WIDTH(25)
  ) u_incrementer (
    .a       ({1'b0, significand}),
    .b       (25'd0),
    .carry_in(1'b1),
    .sum     (incremented)
  );

  always_comb begin
    // Round the significand
    round_up = guard & (sticky | significand[0]);
    rounded = round_up ? incremented : {1'b0, significand};

    // Select the exponent after a carry out of the significand
    exponent_next = exponent + 10'sd1;
    exponent_field = rounded[24] ? exponent_next[7:0] : exponent[7:0];
    underflow = rounded[24] ? (exponent < 10'sd0) : (exponent < 10'sd1);
    overflow = rounded[24] ? (exponent > 10'sd253) : (exponent > 10'sd254);

    // Apply special results in priority order
    if (nan) begin
      result = CANONICAL_NAN;
    end else if (inf) begin
      result = {inf_sign, 8'hFF, 23'd0};
    end else if (zero) begin
      result = {zero_sign, 31'd0};
    end else if (overflow) begin
      result = {sign, 8'hFF, 23'd0};
    end else if (underflow) begin
      result = {sign, 31'd0};
    end else begin
      result = {sign, exponent_field, rounded[22:0]};
    end
  end

endmodule
