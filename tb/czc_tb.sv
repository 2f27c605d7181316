// Top-level testbench of the CZC
`timescale 1ns/1ps

module czc_tb;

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
    .pix_out_ready   (pix_out_ready),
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

endmodule
