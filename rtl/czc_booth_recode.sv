// Radix-8 recoding of one signed 9-bit coefficient into three digits in [-4, 4]
module czc_booth_recode (
  input  logic [8:0] coef,
  output logic [2:0] negative,
  output logic [2:0] times_one,
  output logic [2:0] times_two,
  output logic [2:0] times_three,
  output logic [2:0] times_four
);

  logic [9:0] extended;

  assign extended = {coef, 1'b0};

  // Digit i is -4*c[3i+2] + 2*c[3i+1] + c[3i] + c[3i-1]. With the lower three bits
  // inverted when c[3i+2] is set, the magnitude is 2*upper + lower + carry.
  for (genvar i = 0; i < 3; i++) begin : digit
    logic [3:0] group;
    logic upper;
    logic lower;
    logic carry;

    assign group = extended[3*i +: 4];
    assign upper = group[2] ^ group[3];
    assign lower = group[1] ^ group[3];
    assign carry = group[0] ^ group[3];

    assign negative[i] = group[3];
    assign times_one[i] = ~upper & (lower ^ carry);
    assign times_two[i] = (upper & ~lower & ~carry) | (~upper & lower & carry);
    assign times_three[i] = upper & (lower ^ carry);
    assign times_four[i] = upper & lower & carry;
  end

endmodule
