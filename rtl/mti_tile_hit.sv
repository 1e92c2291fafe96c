// Tile hit test
module mti_tile_hit (
  input  logic [31:0] u,
  input  logic [31:0] v,
  input  logic [31:0] w,
  input  logic [31:0] t,
  input  logic [31:0] det,
  input  logic [31:0] bound,
  output logic        hit
);

  // Classify the edge functions
  logic u_nan;
  logic v_nan;
  logic w_nan;
  logic u_zero;
  logic v_zero;
  logic w_zero;
  logic all_non_negative;
  logic all_non_positive;

  assign u_nan = u[30:23] == 8'hFF && u[22:0] != '0;
  assign v_nan = v[30:23] == 8'hFF && v[22:0] != '0;
  assign w_nan = w[30:23] == 8'hFF && w[22:0] != '0;
  assign u_zero = u[30:0] == '0;
  assign v_zero = v[30:0] == '0;
  assign w_zero = w[30:0] == '0;

  assign all_non_negative = !u_nan && !v_nan && !w_nan
                         && (!u[31] || u_zero) && (!v[31] || v_zero) && (!w[31] || w_zero);
  assign all_non_positive = !u_nan && !v_nan && !w_nan
                         && (u[31] || u_zero) && (v[31] || v_zero) && (w[31] || w_zero);

  // Remove the sign of det from T
  logic [31:0] t_signed;
  logic        t_positive;

  assign t_signed = {t[31] ^ det[31], t[30:0]};
  assign t_positive = !t_signed[31] && t_signed[30:0] != '0 && !(t_signed[30:23] == 8'hFF && t_signed[22:0] != '0);

  // Compare against the bound. With T' positive, T' <= bound needs a bound
  // that is positive and not NaN, and then the magnitudes order as integers.
  logic bound_nan;
  logic within_bound;

  assign bound_nan = bound[30:23] == 8'hFF && bound[22:0] != '0;
  assign within_bound = !bound_nan && !bound[31] && t_signed[30:0] <= bound[30:0];

  // A NaN det compares unequal to zero, but its bound is NaN too
  assign hit = (all_non_negative || all_non_positive) && det[30:0] != '0 && t_positive && within_bound;

endmodule
