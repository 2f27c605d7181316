// Four-state run of the CZC: no control output may be unknown once reset has acted
`timescale 1ns/1ps

module czc_fourstate_tb;

  logic        clk;
  logic        rst_n;
  logic [11:0] chain_in_angle;
  logic [1:0]  chain_in_slot;
  logic        chain_in_sync;
  logic [11:0] chain_out_angle;
  logic [1:0]  chain_out_slot;
  logic        chain_out_sync;
  logic        pix_in_valid;
  logic [29:0] pix_in_data;
  logic        pix_in_sor;
  logic        pix_in_sof;
  logic        pix_in_ready;
  logic        pix_out_valid;
  logic [29:0] pix_out_data;
  logic        pix_out_sor;
  logic        pix_out_sof;
  logic        pix_out_ready;
  logic        sink_ready;
  logic        hclk;
  logic        hresetn;
  logic        ahb_hsel;
  logic [15:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic        ahb_hready;
  logic [31:0] ahb_hwdata;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        scan_en;
  logic        scan_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;
  logic [1:0]  ahb_address_copy;
  logic [1:0]  ahb_data_copy;
  logic        core_judged;
  logic        host_judged;
  logic        bench_done;
  int          bench_failures;

  czc dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .chain_in_angle  (chain_in_angle),
    .chain_in_slot   (chain_in_slot),
    .chain_in_sync   (chain_in_sync),
    .chain_out_angle (chain_out_angle),
    .chain_out_slot  (chain_out_slot),
    .chain_out_sync  (chain_out_sync),
    .pix_in_valid    (pix_in_valid),
    .pix_in_data     (pix_in_data),
    .pix_in_sor      (pix_in_sor),
    .pix_in_sof      (pix_in_sof),
    .pix_in_ready    (pix_in_ready),
    .pix_out_valid   (pix_out_valid),
    .pix_out_data    (pix_out_data),
    .pix_out_sor     (pix_out_sor),
    .pix_out_sof     (pix_out_sof),
    .pix_out_ready   (sink_ready),
    .hclk            (hclk),
    .hresetn         (hresetn),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hready      (ahb_hready),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  czc_tb_driver driver (
    .clk               (clk),
    .rst_n             (rst_n),
    .chain_in_angle    (chain_in_angle),
    .chain_in_slot     (chain_in_slot),
    .chain_in_sync     (chain_in_sync),
    .chain_out_angle   (chain_out_angle),
    .chain_out_slot    (chain_out_slot),
    .chain_out_sync    (chain_out_sync),
    .pix_in_valid      (pix_in_valid),
    .pix_in_data       (pix_in_data),
    .pix_in_sor        (pix_in_sor),
    .pix_in_sof        (pix_in_sof),
    .pix_in_ready      (pix_in_ready),
    .pix_out_valid     (pix_out_valid),
    .pix_out_data      (pix_out_data),
    .pix_out_sor       (pix_out_sor),
    .pix_out_sof       (pix_out_sof),
    .pix_out_ready     (pix_out_ready),
    .hclk              (hclk),
    .hresetn           (hresetn),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hready        (ahb_hready),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hrdata        (ahb_hrdata),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (scan_in),
    .ahb_address_copy  (ahb_address_copy),
    .ahb_data_copy     (ahb_data_copy),
    .core_judged       (core_judged),
    .host_judged       (host_judged),
    .bench_done        (bench_done),
    .bench_failures    (bench_failures),
    .external_mismatch (1'b0)
  );

  // A bad input on request: pix_out_ready unknown for one cycle while outputs flow
  real unknown_ready_ns = 0.0;
  logic unknown_ready = 1'b0;

  initial begin
    if ($value$plusargs("unknown_ready_ns=%f", unknown_ready_ns) && unknown_ready_ns > 0.0) begin
      #(unknown_ready_ns);
      unknown_ready = 1'b1;
      #1.0;
      unknown_ready = 1'b0;
    end
  end

  assign sink_ready = unknown_ready ? 1'bx : pix_out_ready;

  // One count of unknown samples per control output
  localparam int OUTPUTS = 10;
  int unknown [0:OUTPUTS-1];
  string names [0:OUTPUTS-1];
  int samples = 0;

  initial begin
    names[0] = "pix_in_ready";
    names[1] = "pix_out_valid";
    names[2] = "pix_out_sor";
    names[3] = "pix_out_sof";
    names[4] = "chain_out_angle";
    names[5] = "chain_out_slot";
    names[6] = "chain_out_sync";
    names[7] = "ahb_hreadyout";
    names[8] = "ahb_hresp";
    names[9] = "scan_out";
    for (int i = 0; i < OUTPUTS; i++)
      unknown[i] = 0;
  end

  // Sampled at the rising edges, where the block's own registers take them
  always @(posedge clk) begin
    if (core_judged) begin
      samples = samples + 1;
      if ($isunknown(pix_in_ready)) unknown[0] = unknown[0] + 1;
      if ($isunknown(pix_out_valid)) unknown[1] = unknown[1] + 1;
      if ($isunknown(pix_out_sor)) unknown[2] = unknown[2] + 1;
      if ($isunknown(pix_out_sof)) unknown[3] = unknown[3] + 1;
      if ($isunknown(chain_out_angle)) unknown[4] = unknown[4] + 1;
      if ($isunknown(chain_out_slot)) unknown[5] = unknown[5] + 1;
      if ($isunknown(chain_out_sync)) unknown[6] = unknown[6] + 1;
      if ($isunknown(scan_out)) unknown[9] = unknown[9] + 1;
    end
  end

  always @(posedge hclk) begin
    if (host_judged) begin
      if ($isunknown(ahb_hreadyout)) unknown[7] = unknown[7] + 1;
      if ($isunknown(ahb_hresp)) unknown[8] = unknown[8] + 1;
    end
  end

  initial begin
    int passed;
    int failed;
    wait (bench_done === 1'b1);
    passed = 0;
    failed = 0;
    for (int i = 0; i < OUTPUTS; i++) begin
      if (unknown[i] == 0)
        passed = passed + 1;
      else begin
        failed = failed + 1;
        $display("%0s unknown at %0d sampled edges", names[i], unknown[i]);
      end
    end
    if (bench_failures == 0)
      passed = passed + 1;
    else begin
      failed = failed + 1;
      $display("the run's own checks failed %0d times", bench_failures);
    end
    if (samples == 0 || !host_judged) begin
      failed = failed + 1;
      $display("reset never acted");
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
