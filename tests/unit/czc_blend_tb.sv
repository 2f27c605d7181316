// Exhaustive test of the blend helper: every coefficient pair at every seam weight
`timescale 1ns / 1ps

module czc_blend_tb;

  logic [8:0] own;
  logic [9:0] difference;
  logic       add_once;
  logic       subtract_once;
  logic       add_twice;
  logic       add_four;
  logic       add_eight;
  logic [8:0] blended;

  int passed = 0;
  int failed = 0;

  czc_blend u_blend (
    .own          (own),
    .difference   (difference),
    .add_once     (add_once),
    .subtract_once(subtract_once),
    .add_twice    (add_twice),
    .add_four     (add_four),
    .add_eight    (add_eight),
    .blended      (blended)
  );

  initial begin
    for (int w = 0; w <= 28; w += 4) begin
      if (w != 0 && w != 4 && w != 12 && w != 20 && w != 28)
        continue;
      add_once = (w == 4) || (w == 12) || (w == 20);
      subtract_once = w == 28;
      add_twice = w == 12;
      add_four = w == 20;
      add_eight = w == 28;
      for (int c_own = -256; c_own < 256; c_own++) begin
        for (int c_other = -256; c_other < 256; c_other++) begin
          int expected;
          own = 9'(c_own);
          difference = 10'(c_other - c_own);
          #1;
          expected = (c_own * (64 - w) + c_other * w + 32) >>> 6;
          if (int'($signed(blended)) == expected)
            passed++;
          else begin
            failed++;
            if (failed <= 10)
              $display("FAIL own %0d other %0d w %0d: %0d, expected %0d", c_own, c_other, w,
                       $signed(blended), expected);
          end
        end
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "blend test failed");
    $finish;
  end

endmodule
