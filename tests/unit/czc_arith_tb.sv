// Unit testbench of the multiply array (TAPS 6, 9 and 12), gain interpolation and gain apply
`timescale 1ns/1ps

module czc_arith_tb;

  localparam int MULT_LATENCY = 4;
  localparam int INTERP_LATENCY = 2;
  localparam int APPLY_LATENCY = 2;
  localparam int LAST_EDGE = 4000;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic scan_en = 1'b0;
  int   edge_count = 0;
  int   passed = 0;
  int   failed = 0;
  bit   corrupt = 1'b0;

  always #0.5 clk = ~clk;

  always @(posedge clk) begin
    edge_count = edge_count + 1;
  end

  // Schedules by clock edge: resets at the start and once in mid-traffic, a scan
  // window that opens every clock gate, and idle gaps that show the gated registers hold
  function automatic bit reset_at(int edge_number);
    return edge_number < 6 || (edge_number >= 1800 && edge_number < 1803);
  endfunction

  function automatic bit scan_at(int edge_number);
    return edge_number >= 2900 && edge_number < 3200;
  endfunction

  function automatic int valid_percent(int edge_number);
    if (edge_number >= 1200 && edge_number < 1300)
      return 0;
    if (edge_number >= 2200 && edge_number < 2800)
      return 100;
    if (edge_number >= 3400 && edge_number < 3500)
      return 0;
    if (edge_number >= LAST_EDGE - 20)
      return 0;
    return 70;
  endfunction

  function automatic bit scan_near(int edge_number, int latency);
    bit seen;
    seen = 1'b0;
    for (int k = 0; k <= latency; k++)
      seen = seen | scan_at(edge_number - k);
    return seen;
  endfunction

  function automatic bit reset_between(int first, int last);
    bit seen;
    seen = 1'b0;
    for (int k = first; k <= last; k++)
      seen = seen | reset_at(k);
    return seen;
  endfunction

  // One xorshift stream per unit, so that both simulators draw the same values
  longint unsigned streams [5] = '{64'h2545F4914F6CDD1D, 64'h9E3779B97F4A7C15, 64'hD1B54A32D192ED03,
                                   64'hA0761D6478BD642F, 64'hE7037ED1A0B428DB};

  function automatic int pick(input int stream, input int range);
    longint unsigned state;
    state = streams[stream];
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    streams[stream] = state;
    return int'(state % longint'(range));
  endfunction

  task automatic record(input bit ok, input string unit, input int edge_number, input string message);
    if (ok) begin
      passed = passed + 1;
    end
    else begin
      failed = failed + 1;
      if (failed <= 20)
        $display("FAIL %s at edge %0d: %s", unit, edge_number, message);
    end
  endtask

  // +corrupt spoils one expected value in 97 of each unit, so that the run must fail
  initial begin
    if ($test$plusargs("corrupt"))
      corrupt = 1'b1;
  end

  always @(negedge clk) begin
    rst <= reset_at(edge_count + 1);
    scan_en <= scan_at(edge_count + 1);
  end

  // Multiply arrays
  for (genvar u = 0; u < 3; u++) begin : array
    localparam int TAPS = 6 + 3 * u;

    logic                 in_valid = 1'b0;
    logic [3*TAPS*10-1:0] in_pixel = '0;
    logic [3*TAPS*12-1:0] in_pixel3 = '0;
    logic [3*TAPS*9-1:0]  in_coef = '0;
    logic                 out_valid;
    logic [68:0]          out_sum;
    logic [68:0]          expected [16];
    bit                   expected_valid [16];
    logic [68:0]          held_sum;
    bit                   held_known = 1'b0;
    int                   checks = 0;

    czc_mult_array #(.TAPS(TAPS)) dut (
      .clk      (clk),
      .rst      (rst),
      .scan_en  (scan_en),
      .in_valid (in_valid),
      .in_pixel (in_pixel),
      .in_pixel3(in_pixel3),
      .in_coef  (in_coef),
      .out_valid(out_valid),
      .out_sum  (out_sum)
    );

    initial begin
      for (int i = 0; i < 16; i++)
        expected_valid[i] = 1'b0;
    end

    always @(negedge clk) begin
      int now;
      int slot;
      int mode;
      int pixel;
      int coef;
      int total;
      logic [68:0] sums;

      // Check the outputs of the edge just passed
      now = edge_count;
      slot = now % 16;
      if (expected_valid[slot]) begin
        record(out_valid === 1'b1, $sformatf("array%0d", TAPS), now, "missing out_valid");
        if (out_valid === 1'b1)
          record(out_sum === expected[slot], $sformatf("array%0d", TAPS), now,
                 $sformatf("out_sum %h, expected %h", out_sum, expected[slot]));
        expected_valid[slot] = 1'b0;
      end
      else begin
        record(out_valid === 1'b0, $sformatf("array%0d", TAPS), now, "unexpected out_valid");
        // A reset clears the valid bits, but the data registers still load at its edge
        if (held_known && !scan_near(now, MULT_LATENCY) && !reset_at(now))
          record(out_sum === held_sum, $sformatf("array%0d", TAPS), now, "out_sum changed with no valid token");
      end
      if (out_valid === 1'b1)
        held_known = 1'b1;
      held_sum = out_sum;

      // Drive the inputs, as registers loaded at this edge would
      if (pick(u, 100) < valid_percent(now)) begin
        in_valid <= 1'b1;
        mode = pick(u, 10);
        for (int c = 0; c < 3; c++) begin
          total = 0;
          for (int t = 0; t < TAPS; t++) begin
            case (mode)
              4: begin
                pixel = 1023;
                coef = -256;
              end
              5: begin
                pixel = 1023;
                coef = 255;
              end
              6: begin
                pixel = 1023;
                coef = pick(u, 2) == 0 ? -256 : 255;
              end
              7: begin
                pixel = pick(u, 2) == 0 ? 1023 : 0;
                case (pick(u, 10))
                  0: coef = -256;
                  1: coef = -255;
                  2: coef = -129;
                  3: coef = -128;
                  4: coef = -1;
                  5: coef = 0;
                  6: coef = 1;
                  7: coef = 128;
                  8: coef = 255;
                  default: coef = pick(u, 512) - 256;
                endcase
              end
              default: begin
                pixel = pick(u, 1024);
                coef = pick(u, 512) - 256;
              end
            endcase
            in_pixel[(c*TAPS + t)*10 +: 10] <= 10'(pixel);
            in_pixel3[(c*TAPS + t)*12 +: 12] <= 12'(3 * pixel);
            in_coef[(c*TAPS + t)*9 +: 9] <= 9'(coef);
            total = total + pixel * coef;
          end
          sums[c*23 +: 23] = 23'(total);
        end
        if (!reset_between(now + 1, now + MULT_LATENCY)) begin
          checks = checks + 1;
          if (corrupt && checks % 97 == 1)
            sums[0] = ~sums[0];
          expected[(now + MULT_LATENCY) % 16] = sums;
          expected_valid[(now + MULT_LATENCY) % 16] = 1'b1;
        end
      end
      // Idle cycles carry other data, which the gated registers must not take
      else begin
        in_valid <= 1'b0;
        for (int i = 0; i < 3 * TAPS; i++) begin
          in_pixel[i*10 +: 10] <= 10'(pick(u, 1024));
          in_pixel3[i*12 +: 12] <= 12'(pick(u, 4096));
          in_coef[i*9 +: 9] <= 9'(pick(u, 512));
        end
      end
    end
  end

  // Gain interpolation
  logic         interp_in_valid = 1'b0;
  logic [9:0]   interp_x = '0;
  logic [407:0] interp_row_gains = '0;
  logic         interp_out_valid;
  logic [23:0]  interp_out_gain;
  logic [23:0]  interp_expected [16];
  bit           interp_expected_valid [16];
  int           interp_checks = 0;

  czc_gain_interp u_interp (
    .clk      (clk),
    .rst      (rst),
    .in_valid (interp_in_valid),
    .x        (interp_x),
    .row_gains(interp_row_gains),
    .out_valid(interp_out_valid),
    .out_gain (interp_out_gain)
  );

  initial begin
    for (int i = 0; i < 16; i++)
      interp_expected_valid[i] = 1'b0;
  end

  always @(negedge clk) begin
    int now;
    int slot;
    int mode;
    int column;
    int fraction;
    int gains [17][3];
    logic [23:0] expected_gain;

    now = edge_count;
    slot = now % 16;
    if (interp_expected_valid[slot]) begin
      record(interp_out_valid === 1'b1, "interp", now, "missing out_valid");
      if (interp_out_valid === 1'b1)
        record(interp_out_gain === interp_expected[slot], "interp", now,
               $sformatf("out_gain %h, expected %h", interp_out_gain, interp_expected[slot]));
      interp_expected_valid[slot] = 1'b0;
    end
    else begin
      record(interp_out_valid === 1'b0, "interp", now, "unexpected out_valid");
    end

    if (pick(3, 100) < valid_percent(now)) begin
      interp_in_valid <= 1'b1;
      mode = pick(3, 8);
      column = pick(3, 16);
      fraction = pick(3, 64);
      for (int j = 0; j < 17; j++)
        for (int c = 0; c < 3; c++)
          case (mode)
            4: gains[j][c] = 255;
            5: gains[j][c] = pick(3, 2) == 0 ? 0 : 255;
            default: gains[j][c] = pick(3, 256);
          endcase
      case (mode)
        // exact ties: an odd sum of the two gains at f = 32
        6: begin
          fraction = 32;
          for (int c = 0; c < 3; c++)
            gains[column + 1][c] = gains[column][c] ^ 1;
        end
        7: begin
          fraction = pick(3, 2) == 0 ? 0 : 63;
          column = pick(3, 2) == 0 ? 0 : 15;
        end
        default: ;
      endcase
      interp_x <= 10'(column * 64 + fraction);
      for (int j = 0; j < 17; j++)
        for (int c = 0; c < 3; c++)
          interp_row_gains[(j*3 + c)*8 +: 8] <= 8'(gains[j][c]);
      for (int c = 0; c < 3; c++)
        expected_gain[c*8 +: 8] = 8'((gains[column][c] * (64 - fraction) + gains[column + 1][c] * fraction + 32) >> 6);
      if (!reset_between(now + 1, now + INTERP_LATENCY)) begin
        interp_checks = interp_checks + 1;
        if (corrupt && interp_checks % 97 == 1)
          expected_gain[0] = ~expected_gain[0];
        interp_expected[(now + INTERP_LATENCY) % 16] = expected_gain;
        interp_expected_valid[(now + INTERP_LATENCY) % 16] = 1'b1;
      end
    end
    else begin
      interp_in_valid <= 1'b0;
      interp_x <= 10'(pick(3, 1024));
    end
  end

  // Gain apply
  logic        apply_in_valid = 1'b0;
  logic [68:0] apply_in_sum = '0;
  logic [23:0] apply_in_gain = '0;
  logic        apply_out_valid;
  logic [29:0] apply_out_pixel;
  logic [29:0] apply_expected [16];
  bit          apply_expected_valid [16];
  int          apply_checks = 0;

  czc_gain_apply u_apply (
    .clk      (clk),
    .rst      (rst),
    .in_valid (apply_in_valid),
    .in_sum   (apply_in_sum),
    .in_gain  (apply_in_gain),
    .out_valid(apply_out_valid),
    .out_pixel(apply_out_pixel)
  );

  initial begin
    for (int i = 0; i < 16; i++)
      apply_expected_valid[i] = 1'b0;
  end

  always @(negedge clk) begin
    int now;
    int slot;
    int mode;
    int sum;
    int gain;
    int shift;
    int quotient;
    longint product;
    longint rounded;
    logic [29:0] expected_pixel;

    now = edge_count;
    slot = now % 16;
    if (apply_expected_valid[slot]) begin
      record(apply_out_valid === 1'b1, "apply", now, "missing out_valid");
      if (apply_out_valid === 1'b1)
        record(apply_out_pixel === apply_expected[slot], "apply", now,
               $sformatf("out_pixel %h, expected %h", apply_out_pixel, apply_expected[slot]));
      apply_expected_valid[slot] = 1'b0;
    end
    else begin
      record(apply_out_valid === 1'b0, "apply", now, "unexpected out_valid");
    end

    if (pick(4, 100) < valid_percent(now)) begin
      apply_in_valid <= 1'b1;
      for (int c = 0; c < 3; c++) begin
        mode = pick(4, 8);
        gain = pick(4, 256);
        case (mode)
          // results near the output range
          1: sum = pick(4, 1 << 19) - (1 << 15);
          // exact half-way ties, and one either side
          2: begin
            shift = 3 + pick(4, 5);
            gain = 1 << shift;
            quotient = pick(4, 1080) - 40;
            sum = ((quotient << 14) - (1 << 13)) / gain + pick(4, 3) - 1;
          end
          // largest and smallest sums
          3: sum = pick(4, 2) == 0 ? (1 << 22) - 1 : -(1 << 22);
          4: begin
            gain = pick(4, 2) == 0 ? 0 : 255;
            sum = pick(4, 1 << 23) - (1 << 22);
          end
          // unity gain across the 1023 and 0 limits
          5: begin
            gain = 128;
            case (pick(4, 4))
              0: quotient = 1023;
              1: quotient = 1024;
              2: quotient = 0;
              default: quotient = -1;
            endcase
            sum = 128 * quotient - 64 + pick(4, 3) - 1;
          end
          default: sum = pick(4, 1 << 23) - (1 << 22);
        endcase
        apply_in_sum[c*23 +: 23] <= 23'(sum);
        apply_in_gain[c*8 +: 8] <= 8'(gain);
        product = longint'(sum) * longint'(gain);
        rounded = (product + 8192) >>> 14;
        if (rounded < 0)
          expected_pixel[(2-c)*10 +: 10] = 10'd0;
        else if (rounded > 1023)
          expected_pixel[(2-c)*10 +: 10] = 10'd1023;
        else
          expected_pixel[(2-c)*10 +: 10] = 10'(rounded);
      end
      if (!reset_between(now + 1, now + APPLY_LATENCY)) begin
        apply_checks = apply_checks + 1;
        if (corrupt && apply_checks % 97 == 1)
          expected_pixel[0] = ~expected_pixel[0];
        apply_expected[(now + APPLY_LATENCY) % 16] = expected_pixel;
        apply_expected_valid[(now + APPLY_LATENCY) % 16] = 1'b1;
      end
    end
    else begin
      apply_in_valid <= 1'b0;
      apply_in_sum <= {23'(pick(4, 1 << 23)), 23'(pick(4, 1 << 23)), 23'(pick(4, 1 << 23))};
      apply_in_gain <= 24'(pick(4, 1 << 24));
    end
  end

  // End of test
  initial begin
    wait (edge_count == LAST_EDGE);
    @(negedge clk);
    @(negedge clk);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "unit bench failed");
    $finish;
  end

  initial begin
    #(2 * LAST_EDGE);
    $fatal(1, "watchdog expired at edge %0d", edge_count);
  end

endmodule
