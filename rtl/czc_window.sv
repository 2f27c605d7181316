// Window former: one column of the window per pushed column, with 3x multiples.
// The column's rows come from the line buffers and the input pixel, with the first
// row of the frame repeated above it and, in the drain, the last row below it. The
// window register shifts on every pushed column, so after a token's own column it
// holds the token's window for one cycle, which the multiply array samples.
module czc_window #(parameter int TAPS = 9) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,

  input  logic                     push_valid,
  input  logic                     push_drain,
  input  logic [1:0]               push_above,
  input  logic [29:0]              in_pixel,
  input  logic [(TAPS/3-1)*30-1:0] line_pixel,

  output logic [3*TAPS*10-1:0]     window_pixel,
  output logic [3*TAPS*12-1:0]     window_pixel3
);

  localparam int LINES = TAPS / 3 - 1;
  localparam int ROWS = TAPS / 3;

  // Column rows, top first. Row i reads line min(LINES-1-i, above), where above is
  // the number of earlier frame rows less one, at most two.
  logic [ROWS-1:0][29:0] column;

  for (genvar i = 0; i < ROWS; i++) begin : source
    if (i == ROWS - 1) begin : bottom
      assign column[i] = push_drain ? line_pixel[29:0] : in_pixel;
    end
    else begin : above
      localparam logic [1:0] DEEPEST = 2'(LINES - 1 - i);
      logic [1:0] line_index;

      assign line_index = (push_above > DEEPEST) ? DEEPEST : push_above;
      assign column[i] = line_pixel[30*line_index +: 30];
    end
  end

  // Stage 1: column
  logic                  column_valid;
  logic [ROWS-1:0][29:0] column_q;
  logic                  column_clk;

  always_ff @(posedge clk) begin
    if (rst)
      column_valid <= 1'b0;
    else
      column_valid <= push_valid;
  end

  czc_clock_gate u_column_gate (
    .clk        (clk),
    .enable     (push_valid),
    .test_enable(scan_en),
    .gated_clk  (column_clk)
  );

  always_ff @(posedge column_clk) begin
    column_q <= column;
  end

  // Stage 2: 3x multiples
  logic                     multiple_valid;
  logic [ROWS-1:0][29:0]    multiple_pixel;
  logic [ROWS-1:0][35:0]    multiple_triple;
  logic [ROWS-1:0][35:0]    triple;
  logic                     multiple_clk;

  for (genvar i = 0; i < ROWS; i++) begin : row
    for (genvar c = 0; c < 3; c++) begin : color
      czc_triple u_triple (
        .pixel (column_q[i][c*10 +: 10]),
        .triple(triple[i][c*12 +: 12])
      );
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      multiple_valid <= 1'b0;
    else
      multiple_valid <= column_valid;
  end

  czc_clock_gate u_multiple_gate (
    .clk        (clk),
    .enable     (column_valid),
    .test_enable(scan_en),
    .gated_clk  (multiple_clk)
  );

  always_ff @(posedge multiple_clk) begin
    multiple_pixel  <= column_q;
    multiple_triple <= triple;
  end

  // Stage 3: window shift, newest column on the right
  logic [2:0][ROWS-1:0][29:0] window;
  logic [2:0][ROWS-1:0][35:0] window3;
  logic                       window_clk;

  czc_clock_gate u_window_gate (
    .clk        (clk),
    .enable     (multiple_valid),
    .test_enable(scan_en),
    .gated_clk  (window_clk)
  );

  always_ff @(posedge window_clk) begin
    window[0]  <= window[1];
    window[1]  <= window[2];
    window[2]  <= multiple_pixel;
    window3[0] <= window3[1];
    window3[1] <= window3[2];
    window3[2] <= multiple_triple;
  end

  // Tap 3*i + j of color c; color 0 is red, the top ten bits of a pixel
  for (genvar c = 0; c < 3; c++) begin : tap_color
    for (genvar i = 0; i < ROWS; i++) begin : tap_row
      for (genvar j = 0; j < 3; j++) begin : tap_column
        localparam int TAP = c * TAPS + 3 * i + j;

        assign window_pixel[TAP*10 +: 10] = window[j][i][(2-c)*10 +: 10];
        assign window_pixel3[TAP*12 +: 12] = window3[j][i][(2-c)*12 +: 12];
      end
    end
  end

endmodule
