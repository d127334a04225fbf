// Radix-4 digit selection from the top of a carry-save residual.
module fp_divsqrt_select (
  input  logic [7:0]  sum_top,     // residual bits 2^0 to 2^-7
  input  logic [7:0]  carry_top,
  input  logic [31:0] limits,      // {-m2, -m1, -m0, -m(-1)} in units of 2^-5
  output logic [4:0]  digit        // one-hot {-2, -1, 0, +1, +2}
);

  logic [7:0] below_minus_one;
  logic [7:0] below_zero;
  logic [7:0] below_one;
  logic [7:0] below_two;
  logic       at_minus_one;
  logic       at_zero;
  logic       at_one;
  logic       at_two;

  // ESTIMATE AGAINST EACH CONSTANT
  // The sums wrap at 8 bits. The outer two comparisons can then be wrong far from
  // their own constant, so they are only trusted on their side of the inner two.
  assign below_minus_one = sum_top + carry_top + limits[7:0];
  assign below_zero = sum_top + carry_top + limits[15:8];
  assign below_one = sum_top + carry_top + limits[23:16];
  assign below_two = sum_top + carry_top + limits[31:24];

  assign at_minus_one = ~below_minus_one[7];
  assign at_zero = ~below_zero[7];
  assign at_one = ~below_one[7];
  assign at_two = ~below_two[7];

  // DIGIT
  assign digit[4] = ~at_zero & ~at_minus_one;
  assign digit[3] = ~at_zero & at_minus_one;
  assign digit[2] = at_zero & ~at_one;
  assign digit[1] = at_one & ~at_two;
  assign digit[0] = at_one & at_two;

endmodule
