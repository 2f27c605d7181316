// Second half of the seam blend of one coefficient
//
// Seam weights are w = 4*m with m in {0, 1, 3, 5, 7}, so the blended
// coefficient (own*(64-w) + other*w + 32) >> 6 equals
// (16*own + m*difference + 8) >> 4 with difference = other - own. The product
// m*difference is the sum of two terms picked by a one-hot code: plus or minus
// the difference, and two, four or eight times it. One carry-save row and one
// carry chain add the three terms.
module czc_blend (
  input  logic [8:0] own,
  input  logic [9:0] difference,
  input  logic       add_once,
  input  logic       subtract_once,
  input  logic       add_twice,
  input  logic       add_four,
  input  logic       add_eight,
  output logic [8:0] blended
);

  logic [12:0] wide_difference;
  logic [12:0] base;
  logic [12:0] single_term;
  logic [12:0] shifted_term;
  logic [12:0] partial_sum;
  logic [12:0] partial_carry;
  logic [12:0] sum;
  logic [3:0]  unused_fraction;

  assign wide_difference = {{3{difference[9]}}, difference};

  // The rounding 8 and the +1 that completes the complement ride in the four
  // bits below own.
  assign base = {own, 3'b100, subtract_once};

  // plus the difference, or its ones' complement for minus
  assign single_term = ({13{add_once}} & wide_difference) | ({13{subtract_once}} & ~wide_difference);

  // two, four or eight times the difference
  assign shifted_term = ({13{add_twice}} & {wide_difference[11:0], 1'b0})
                      | ({13{add_four}} & {wide_difference[10:0], 2'b0})
                      | ({13{add_eight}} & {wide_difference[9:0], 3'b0});

  // carry-save row
  assign partial_sum = base ^ single_term ^ shifted_term;
  assign partial_carry = {(base[11:0] & single_term[11:0]) | (base[11:0] & shifted_term[11:0])
                          | (single_term[11:0] & shifted_term[11:0]), 1'b0};

  czc_ripple_adder #(.WIDTH(13)) u_sum (
    .a       (partial_sum),
    .b       (partial_carry),
    .carry_in(1'b0),
    .sum     (sum)
  );

  assign {blended, unused_fraction} = sum;

endmodule
