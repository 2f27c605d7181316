// Scan shift flush of the gate-level CZC: each chain carries its own pattern to its scan_out
`timescale 1ns/1ps

module czc_scan_tb;

  localparam int CHAINS = 8;
  localparam int MAX_CYCLES = 16384;

  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_n;
  logic        hresetn;
  logic        scan_en;
  logic        scan_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;
  logic [11:0] chain_out_angle;
  logic [1:0]  chain_out_slot;
  logic        chain_out_sync;
  logic        pix_in_ready;
  logic        pix_out_valid;
  logic [29:0] pix_out_data;
  logic        pix_out_sor;
  logic        pix_out_sof;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;

  czc dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .chain_in_angle (12'd0),
    .chain_in_slot  (2'd0),
    .chain_in_sync  (1'b0),
    .chain_out_angle(chain_out_angle),
    .chain_out_slot (chain_out_slot),
    .chain_out_sync (chain_out_sync),
    .pix_in_valid   (1'b0),
    .pix_in_data    (30'd0),
    .pix_in_sor     (1'b0),
    .pix_in_sof     (1'b0),
    .pix_in_ready   (pix_in_ready),
    .pix_out_valid  (pix_out_valid),
    .pix_out_data   (pix_out_data),
    .pix_out_sor    (pix_out_sor),
    .pix_out_sof    (pix_out_sof),
    .pix_out_ready  (1'b0),
    .hclk           (hclk),
    .hresetn        (hresetn),
    .ahb_hsel       (1'b0),
    .ahb_haddr      (16'd0),
    .ahb_htrans     (2'd0),
    .ahb_hwrite     (1'b0),
    .ahb_hsize      (3'd0),
    .ahb_hready     (1'b1),
    .ahb_hwdata     (32'd0),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Shift clocks, 100 MHz, in phase
  always #5 clk = ~clk;
  always #5 hclk = ~hclk;

  // Expected chains, from the netlist trace and the stitch report
  int length [CHAINS];
  int inverted [CHAINS];
  int traced [CHAINS];
  bit known [CHAINS];

  logic [CHAINS-1:0] stimulus [MAX_CYCLES];
  logic [CHAINS-1:0] sampled [MAX_CYCLES];

  int pattern_length;
  int cycles;
  int reset_level;

  // Chain length after which output `chain` carries the whole pattern of
  // input `source`, and its polarity. Zero means it never does.
  function automatic int find_delay(int chain, int source, output int polarity);
    for (int delay = 1; delay + pattern_length <= cycles; delay++) begin
      for (int flip = 0; flip < 2; flip++) begin
        bit match = 1'b1;
        for (int k = 0; k < pattern_length && match; k++) begin
          if (sampled[delay - 1 + k][chain] !== (stimulus[k][source] ^ flip[0])) begin
            match = 1'b0;
          end
        end
        if (match) begin
          polarity = flip;
          return delay;
        end
      end
    end
    polarity = 0;
    return 0;
  endfunction

  function automatic string sense(int flip);
    if (flip != 0) return "inverted";
    return "not inverted";
  endfunction

  initial begin
    int longest;
    int passed;
    int failed;
    int found;
    int polarity;
    logic [31:0] state [CHAINS];

    // Chains and pattern length
    longest = 0;
    for (int i = 0; i < CHAINS; i++) begin
      known[i] = $value$plusargs($sformatf("length%0d=%%d", i), length[i]) != 0;
      if (!$value$plusargs($sformatf("inverted%0d=%%d", i), inverted[i])) inverted[i] = 0;
      if (!$value$plusargs($sformatf("traced%0d=%%d", i), traced[i])) traced[i] = 0;
      if (known[i] && length[i] > longest) longest = length[i];
    end
    // without a report, search as far as a chain of 2,000 flops
    if (longest == 0) longest = 2000;
    pattern_length = longest + 256;
    cycles = pattern_length + longest + 256;
    if (cycles > MAX_CYCLES) $fatal(1, "chains of %0d flops exceed the bench's %0d cycles", longest, MAX_CYCLES);

    // A different pseudo-random pattern on every scan_in
    for (int i = 0; i < CHAINS; i++) state[i] = 32'h9e37_79b9 * (i + 1);
    for (int t = 0; t < cycles; t++) begin
      for (int i = 0; i < CHAINS; i++) begin
        state[i] ^= state[i] << 13;
        state[i] ^= state[i] >> 17;
        state[i] ^= state[i] << 5;
        stimulus[t][i] = state[i][0];
      end
    end

    // Shift mode. A synchronous reset sits in the D logic, which the scan
    // mux bypasses, so the chains must shift with the resets at either level.
    if (!$value$plusargs("reset_level=%d", reset_level)) reset_level = 1;
    rst_n = reset_level[0];
    hresetn = reset_level[0];
    scan_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = stimulus[0];

    // Drive and sample on the falling edge. Rising edge t captures bit t.
    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      sampled[t] = scan_out;
      scan_in = stimulus[(t + 1) % cycles];
    end

    passed = 0;
    failed = 0;
    for (int i = 0; i < CHAINS; i++) begin
      found = find_delay(i, i, polarity);
      if (!known[i]) begin
        $display("chain %0d: FAIL, no expected length (measured %0d)", i, found);
        failed++;
      end
      else if (found == length[i] && polarity == inverted[i] && traced[i] != 0) begin
        $display("chain %0d: pass, %0d flops, %s", i, found, sense(polarity));
        passed++;
      end
      else begin
        if (traced[i] == 0) begin
          $display("chain %0d: FAIL, not confirmed by the netlist trace", i);
        end
        if (found == 0) begin
          $display("chain %0d: FAIL, its pattern never reaches scan_out[%0d] (expected after %0d flops, %s)",
                   i, i, length[i], sense(inverted[i]));
        end
        else if (found != length[i] || polarity != inverted[i]) begin
          $display("chain %0d: FAIL, measured %0d flops %s, expected %0d %s", i, found,
                   sense(polarity), length[i], sense(inverted[i]));
        end
        for (int j = 0; j < CHAINS; j++) begin
          if (j == i) continue;
          found = find_delay(i, j, polarity);
          if (found != 0) begin
            $display("chain %0d: scan_out[%0d] carries scan_in[%0d]'s pattern after %0d flops", i, i, j, found);
          end
        end
        failed++;
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
