// Angle weight of a frame by restoring division, one quotient bit a cycle
//
// With num = angle - anchor_low and den = anchor_high - anchor_low, both
// negated when den is negative, the weight is 0 for den = 0 or num <= 0, 256
// for num >= den, and floor(256*num/den) otherwise. A start while busy begins
// again with the new operands. A weight taken from outside the two anchors
// (den not 0, and num < 0 or num > den) raises out_of_range with done.
module czc_angle_divider (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic [11:0] angle,
  input  logic [11:0] anchor_low,
  input  logic [11:0] anchor_high,
  output logic        done,
  output logic        out_of_range,
  output logic [8:0]  weight
);

  localparam logic [1:0] STATE_IDLE      = 2'd0;
  localparam logic [1:0] STATE_NORMALIZE = 2'd1;
  localparam logic [1:0] STATE_CLASSIFY  = 2'd2;
  localparam logic [1:0] STATE_DIVIDE    = 2'd3;

  logic [1:0]  state;
  logic [12:0] numerator;
  logic [12:0] denominator;
  logic [12:0] remainder;
  logic [6:0]  quotient;
  logic [2:0]  bit_count;
  logic [13:0] shifted;
  logic [13:0] difference;

  assign shifted    = {remainder, 1'b0};
  assign difference = shifted - {1'b0, denominator};

  always_ff @(posedge clk) begin
    if (rst) begin
      state        <= STATE_IDLE;
      done         <= 1'b0;
      out_of_range <= 1'b0;
      weight       <= '0;
    end
    else begin
      done         <= 1'b0;
      out_of_range <= 1'b0;
      if (start) begin
        state <= STATE_NORMALIZE;
      end
      else begin
        case (state)
          STATE_NORMALIZE: begin
            state <= STATE_CLASSIFY;
          end

          STATE_CLASSIFY: begin
            if ((denominator == 13'd0) | numerator[12] | (numerator == 13'd0)) begin
              weight       <= 9'd0;
              done         <= 1'b1;
              out_of_range <= (denominator != 13'd0) & numerator[12];
              state        <= STATE_IDLE;
            end
            else if (numerator >= denominator) begin
              weight       <= 9'd256;
              done         <= 1'b1;
              out_of_range <= (numerator != denominator);
              state        <= STATE_IDLE;
            end
            else begin
              state <= STATE_DIVIDE;
            end
          end

          STATE_DIVIDE: begin
            if (bit_count == 3'd7) begin
              weight <= {1'b0, quotient[6:0], ~difference[13]};
              done   <= 1'b1;
              state  <= STATE_IDLE;
            end
          end

          default: ;
        endcase
      end
    end
  end

  // operands and quotient
  always_ff @(posedge clk) begin
    if (start) begin
      numerator   <= {1'b0, angle} - {1'b0, anchor_low};
      denominator <= {1'b0, anchor_high} - {1'b0, anchor_low};
    end
    else if ((state == STATE_NORMALIZE) & denominator[12]) begin
      numerator   <= -numerator;
      denominator <= -denominator;
    end

    if (state == STATE_CLASSIFY) begin
      remainder <= numerator;
      bit_count <= 3'd0;
    end
    else if (state == STATE_DIVIDE) begin
      remainder <= difference[13] ? shifted[12:0] : difference[12:0];
      quotient  <= {quotient[5:0], ~difference[13]};
      bit_count <= bit_count + 3'd1;
    end
  end

endmodule
