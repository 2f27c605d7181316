// Per-pixel gains, interpolated between the two grid columns that bracket x.
// The first stage selects G(j) and G(j+1) for each color and registers G(j) with the
// difference G(j+1) - G(j). The second adds 64*G(j) + 32 to the six partial products
// of f by the difference in one carry-save tree, which gives
// G(j)*(64-f) + G(j+1)*f + 32, and keeps bits 13 to 6 of the sum.
module czc_gain_interp (
  input  logic         clk,
  input  logic         rst,
  input  logic         in_valid,
  input  logic [9:0]   x,
  input  logic [407:0] row_gains,
  output logic         out_valid,
  output logic [23:0]  out_gain
);

  localparam int GAIN_INTERP_STAGES = 2;
  localparam int WIDTH = 14;
  localparam int ROWS = 8;

  // Each signed partial product is stored with its sign bit inverted. The constant
  // takes back the 2^8 that this adds per row and adds the rounding half, 32.
  localparam logic [WIDTH-1:0] BIAS = WIDTH'(32) - (WIDTH'(63) << 8);

  logic [GAIN_INTERP_STAGES:1] stage_valid;
  logic [3:0]                  column;
  logic [5:0]                  fraction;
  logic [5:0]                  fraction_q;

  // Stage valid bits
  always_ff @(posedge clk) begin
    if (rst)
      stage_valid <= '0;
    else
      stage_valid <= {stage_valid[GAIN_INTERP_STAGES-1:1], in_valid};
  end

  assign out_valid = stage_valid[GAIN_INTERP_STAGES];

  assign column = x[9:6];
  assign fraction = x[5:0];

  always_ff @(posedge clk) begin
    fraction_q <= fraction;
  end

  for (genvar c = 0; c < 3; c++) begin : color
    logic [8:0][7:0]       even_points;
    logic [7:0][7:0]       odd_points;
    logic [7:0]            even_low;
    logic [7:0]            even_high;
    logic [7:0]            odd;
    logic [7:0]            left;
    logic [7:0]            right;
    logic [7:0]            left_q;
    logic [8:0]            difference_q;
    logic [ROWS*WIDTH-1:0] product_rows;
    logic [2*WIDTH-1:0]    final_rows;
    logic [WIDTH-1:0]      weighted;

    for (genvar m = 0; m < 9; m++) begin : even_point
      assign even_points[m] = row_gains[(2*m*3 + c)*8 +: 8];
    end

    for (genvar m = 0; m < 8; m++) begin : odd_point
      assign odd_points[m] = row_gains[((2*m + 1)*3 + c)*8 +: 8];
    end

    // Grid column selection
    // Even and odd grid points are selected apart, so that G(j) and G(j+1) come from
    // three 8:1 multiplexers in place of two 16:1.
    assign even_low = even_points[column[3:1]];
    assign even_high = even_points[column[3:1] + 4'd1];
    assign odd = odd_points[column[3:1]];
    assign left = column[0] ? odd : even_low;
    assign right = column[0] ? even_high : odd;

    always_ff @(posedge clk) begin
      left_q <= left;
      difference_q <= {1'b0, right} - {1'b0, left};
    end

    // Interpolation and half-up rounding
    for (genvar k = 0; k < 6; k++) begin : bit_product
      logic [8:0] row;

      assign row = difference_q & {9{fraction_q[k]}};
      assign product_rows[k*WIDTH +: WIDTH] = WIDTH'({~row[8], row[7:0]}) << k;
    end

    assign product_rows[6*WIDTH +: WIDTH] = {left_q, 6'd0};
    assign product_rows[7*WIDTH +: WIDTH] = BIAS;

    czc_carry_save #(
      .ROWS    (ROWS),
      .WIDTH   (WIDTH),
      .OUT_ROWS(2)
    ) u_csa (
      .in_rows (product_rows),
      .out_rows(final_rows)
    );

    assign weighted = final_rows[WIDTH-1:0] + final_rows[2*WIDTH-1:WIDTH];

    always_ff @(posedge clk) begin
      out_gain[c*8 +: 8] <= weighted[13:6];
    end
  end

endmodule
