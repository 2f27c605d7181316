// Resampling multiply array: three color trees behind one clock gate per stage.
// Each stage's registers load only when the token entering that stage is valid, so
// an idle array gets no clock. Data registers have no reset, only the valid bits do.
module czc_mult_array #(parameter int TAPS = 9) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 in_valid,
  input  logic [3*TAPS*10-1:0] in_pixel,
  input  logic [3*TAPS*12-1:0] in_pixel3,
  input  logic [3*TAPS*9-1:0]  in_coef,
  output logic                 out_valid,
  output logic [3*23-1:0]      out_sum
);

  localparam int MULT_STAGES = 4;

  logic [MULT_STAGES:1]   stage_valid;
  logic [MULT_STAGES-1:0] stage_enable;
  logic [MULT_STAGES-1:0] stage_clk;

  // Stage valid bits
  always_ff @(posedge clk) begin
    if (rst)
      stage_valid <= '0;
    else
      stage_valid <= {stage_valid[MULT_STAGES-1:1], in_valid};
  end

  assign out_valid = stage_valid[MULT_STAGES];

  // Stage clock gates
  assign stage_enable = {stage_valid[MULT_STAGES-1:1], in_valid};

  for (genvar s = 0; s < MULT_STAGES; s++) begin : stage
    czc_clock_gate u_gate (
      .clk        (clk),
      .enable     (stage_enable[s]),
      .test_enable(scan_en),
      .gated_clk  (stage_clk[s])
    );
  end

  // Color trees
  for (genvar c = 0; c < 3; c++) begin : color
    czc_color_tree #(.TAPS(TAPS)) u_tree (
      .recode_clk (stage_clk[0]),
      .product_clk(stage_clk[1]),
      .merge_clk  (stage_clk[2]),
      .sum_clk    (stage_clk[3]),
      .pixel      (in_pixel[c*TAPS*10 +: TAPS*10]),
      .pixel3     (in_pixel3[c*TAPS*12 +: TAPS*12]),
      .coef       (in_coef[c*TAPS*9 +: TAPS*9]),
      .sum        (out_sum[c*23 +: 23])
    );
  end

endmodule
