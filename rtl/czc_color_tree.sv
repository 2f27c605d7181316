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
  localparam int STAGE_ROWS = 6;

  function automatic int rows_after(int rows, int levels);
    int count;
    count = rows;
    for (int level = 0; level < levels; level++)
      count = count - count / 3;
    return count;
  endfunction

  function automatic int levels_to(int rows, int target);
    int levels;
    levels = 0;
    while (rows_after(rows, levels) > target)
      levels++;
    return levels;
  endfunction

  localparam int PRODUCT_LEVELS = levels_to(PRODUCT_ROWS, STAGE_ROWS);
  localparam int MERGE_ROWS = rows_after(PRODUCT_ROWS, PRODUCT_LEVELS);
  localparam int MERGE_LEVELS = levels_to(MERGE_ROWS, 2);

  // Every partial product is stored as an unsigned 13-bit row whose top bit is the
  // inverted sign. The constant below removes the 2^12 that this adds per row.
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
  logic [PRODUCT_ROWS-1:0][WIDTH-1:0] product_rows;

  for (genvar t = 0; t < TAPS; t++) begin : tap
    logic [9:0]  value;
    logic [11:0] value3;

    assign value = pixel_q[t*10 +: 10];
    assign value3 = pixel3_q[t*12 +: 12];

    for (genvar i = 0; i < 3; i++) begin : digit
      localparam int D = t * 3 + i;
      logic [11:0] multiple;
      logic [12:0] row;

      assign multiple = ({12{times_one_q[D]}} & {2'b00, value})
                      | ({12{times_two_q[D]}} & {1'b0, value, 1'b0})
                      | ({12{times_three_q[D]}} & value3)
                      | ({12{times_four_q[D]}} & {value, 2'b00});
      assign row = {~negative_q[D], multiple ^ {12{negative_q[D]}}};

      if (i == 0) begin : low
        assign product_rows[t] = WIDTH'(row);
      end
      else begin : shifted
        assign product_rows[i*TAPS + t] = (WIDTH'(row) << (3 * i)) | (WIDTH'(negative_q[D-1]) << (3 * i - 3));
      end
    end

    if (t == 0) begin : bias
      assign product_rows[3*TAPS] = BIAS | (WIDTH'(negative_q[2]) << 6);
    end
    else begin : top_negative
      assign product_rows[3*TAPS + t] = WIDTH'(negative_q[t*3 + 2]) << 6;
    end
  end

  // Carry-save levels
  // Level 0 holds the partial products. The register after level PRODUCT_LEVELS
  // ends the second stage, and the two rows of the last level end the third.
  logic [MERGE_ROWS-1:0][WIDTH-1:0] merge_rows_q;
  logic [1:0][WIDTH-1:0]            sum_rows_q;

  for (genvar level = 0; level <= PRODUCT_LEVELS + MERGE_LEVELS; level++) begin : csa
    localparam int COUNT = rows_after(PRODUCT_ROWS, level);
    logic [COUNT-1:0][WIDTH-1:0] rows;

    if (level == 0) begin : products
      assign rows = product_rows;
    end
    else begin : compress
      localparam int PREVIOUS = rows_after(PRODUCT_ROWS, level - 1);
      localparam int GROUPS = PREVIOUS / 3;
      logic [COUNT-1:0][WIDTH-1:0] reduced;
      logic [PREVIOUS-1:0][WIDTH-1:0] inputs;

      if (level == PRODUCT_LEVELS + 1) begin : registered
        assign inputs = merge_rows_q;
      end
      else begin : direct
        assign inputs = csa[level-1].rows;
      end

      for (genvar g = 0; g < GROUPS; g++) begin : adder
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;

        assign a = inputs[3*g];
        assign b = inputs[3*g + 1];
        assign c = inputs[3*g + 2];
        assign reduced[2*g] = a ^ b ^ c;
        assign reduced[2*g + 1] = ((a & b) | (a & c) | (b & c)) << 1;
      end

      for (genvar r = 3 * GROUPS; r < PREVIOUS; r++) begin : pass
        assign reduced[r - GROUPS] = inputs[r];
      end

      assign rows = reduced;
    end
  end

  always_ff @(posedge product_clk) begin
    merge_rows_q <= csa[PRODUCT_LEVELS].rows;
  end

  always_ff @(posedge merge_clk) begin
    sum_rows_q <= csa[PRODUCT_LEVELS + MERGE_LEVELS].rows;
  end

  // Carry-propagate sum
  always_ff @(posedge sum_clk) begin
    sum <= sum_rows_q[0] + sum_rows_q[1];
  end

endmodule
