// Per-pixel gains, interpolated between the two grid columns that bracket x.
// The first stage selects G(j) and G(j+1) for each color and registers G(j) with the
// difference G(j+1) - G(j). The second forms 64*G(j) + f*difference + 32, which
// equals G(j)*(64-f) + G(j+1)*f + 32, and keeps bits 13 to 6.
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
    logic [16:0][7:0]  grid;
    logic [7:0]        left;
    logic [7:0]        right;
    logic [7:0]        left_q;
    logic signed [8:0] difference_q;
    logic signed [14:0] step;
    logic [13:0]       weighted;

    for (genvar j = 0; j < 17; j++) begin : point
      assign grid[j] = row_gains[(j*3 + c)*8 +: 8];
    end

    // Grid column selection
    assign left = grid[column];
    assign right = grid[column + 5'd1];

    always_ff @(posedge clk) begin
      left_q <= left;
      difference_q <= $signed({1'b0, right}) - $signed({1'b0, left});
    end

    // Interpolation and half-up rounding
    assign step = difference_q * $signed({1'b0, fraction_q});
    assign weighted = {left_q, 6'd0} + 14'(step) + 14'd32;

    always_ff @(posedge clk) begin
      out_gain[c*8 +: 8] <= weighted[13:6];
    end
  end

endmodule
