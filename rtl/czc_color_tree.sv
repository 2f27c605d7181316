// One color's TAPS pixel-by-coefficient products, summed exactly.
// Each coefficient is radix-8 recoded and registered with its pixel and the pixel's
// 3x multiple. Every tap then gives three partial products, which rows of 3:2
// adders compress to a few rows in the second stage and to two rows in the third.
// The fourth stage adds the two rows. All arithmetic is modulo 2^23, which holds the
// exact sum.
module czc_color_tree #(parameter int TAPS = 9) (
  input  logic               recode_clk,
  input  logic               product_clk,
  input  logic               merge_clk,
  input  logic               sum_clk,
  input  logic [TAPS*10-1:0] pixel,
  input  logic [TAPS*12-1:0] pixel3,
  input  logic [TAPS*9-1:0]  coef,
  output logic [22:0]        sum
);

  localparam int WIDTH = 23;
  localparam int PRODUCT_ROWS = 4 * TAPS;
  localparam int MERGE_ROWS = 8;

  // Every partial product is stored as an unsigned 13-bit row whose top bit is the
  // inverted sign. The constant takes back the 2^(12+3i) that this adds for digit i
  // of every tap.
  localparam int BIAS_VALUE = -TAPS * ((1 << 12) + (1 << 15) + (1 << 18));
  localparam logic [WIDTH-1:0] BIAS = BIAS_VALUE[WIDTH-1:0];

  // Recoding registers
  logic [TAPS*3-1:0]  negative;
  logic [TAPS*3-1:0]  times_one;
  logic [TAPS*3-1:0]  times_two;
  logic [TAPS*3-1:0]  times_three;
  logic [TAPS*3-1:0]  times_four;
  logic [TAPS*3-1:0]  negative_q;
  logic [TAPS*3-1:0]  times_one_q;
  logic [TAPS*3-1:0]  times_two_q;
  logic [TAPS*3-1:0]  times_three_q;
  logic [TAPS*3-1:0]  times_four_q;
  logic [TAPS*10-1:0] pixel_q;
  logic [TAPS*12-1:0] pixel3_q;

  for (genvar t = 0; t < TAPS; t++) begin : recode
    czc_booth_recode u_recode (
      .coef       (coef[t*9 +: 9]),
      .negative   (negative[t*3 +: 3]),
      .times_one  (times_one[t*3 +: 3]),
      .times_two  (times_two[t*3 +: 3]),
      .times_three(times_three[t*3 +: 3]),
      .times_four (times_four[t*3 +: 3])
    );
  end

  always_ff @(posedge recode_clk) begin
    negative_q    <= negative;
    times_one_q   <= times_one;
    times_two_q   <= times_two;
    times_three_q <= times_three;
    times_four_q  <= times_four;
    pixel_q       <= pixel;
    pixel3_q      <= pixel3;
  end

  // Partial products
  // Rows are ordered digit by digit, so that each 3:2 adder of the first level takes
  // three aligned rows. The +1 of a negative digit goes into a free low bit of the
  // next digit's row. The top digit's +1 has no free place, so it gets a row of its own.
  logic [PRODUCT_ROWS*WIDTH-1:0] product_rows;

  for (genvar t = 0; t < TAPS; t++) begin : tap
    logic [9:0]  value;
    logic [11:0] value3;

    assign value = pixel_q[t*10 +: 10];
    assign value3 = pixel3_q[t*12 +: 12];

    for (genvar i = 0; i < 3; i++) begin : digit
      localparam int DIGIT = t * 3 + i;
      logic [11:0] multiple;
      logic [12:0] row;

      assign multiple = ({12{times_one_q[DIGIT]}} & {2'b00, value})
                      | ({12{times_two_q[DIGIT]}} & {1'b0, value, 1'b0})
                      | ({12{times_three_q[DIGIT]}} & value3)
                      | ({12{times_four_q[DIGIT]}} & {value, 2'b00});
      assign row = {~negative_q[DIGIT], multiple ^ {12{negative_q[DIGIT]}}};

      if (i == 0) begin : low
        assign product_rows[t*WIDTH +: WIDTH] = WIDTH'(row);
      end
      else begin : shifted
        assign product_rows[(i*TAPS + t)*WIDTH +: WIDTH] = (WIDTH'(row) << (3 * i))
                                                         | (WIDTH'(negative_q[DIGIT-1]) << (3 * i - 3));
      end
    end

    if (t == 0) begin : bias
      assign product_rows[3*TAPS*WIDTH +: WIDTH] = BIAS | (WIDTH'(negative_q[2]) << 6);
    end
    else begin : top_negative
      assign product_rows[(3*TAPS + t)*WIDTH +: WIDTH] = WIDTH'(negative_q[t*3 + 2]) << 6;
    end
  end

  // Carry-save reduction
  logic [MERGE_ROWS*WIDTH-1:0] merge_rows;
  logic [MERGE_ROWS*WIDTH-1:0] merge_rows_q;
  logic [2*WIDTH-1:0]          sum_rows;
  logic [2*WIDTH-1:0]          sum_rows_q;

  czc_carry_save #(
    .ROWS    (PRODUCT_ROWS),
    .WIDTH   (WIDTH),
    .OUT_ROWS(MERGE_ROWS)
  ) u_product_csa (
    .in_rows (product_rows),
    .out_rows(merge_rows)
  );

  always_ff @(posedge product_clk) begin
    merge_rows_q <= merge_rows;
  end

  czc_carry_save #(
    .ROWS    (MERGE_ROWS),
    .WIDTH   (WIDTH),
    .OUT_ROWS(2)
  ) u_merge_csa (
    .in_rows (merge_rows_q),
    .out_rows(sum_rows)
  );

  always_ff @(posedge merge_clk) begin
    sum_rows_q <= sum_rows;
  end

  // Carry-propagate sum
  always_ff @(posedge sum_clk) begin
    sum <= sum_rows_q[WIDTH-1:0] + sum_rows_q[2*WIDTH-1:WIDTH];
  end

endmodule
