// Three chained copies of the CZC, driven in lockstep, with copy m's chain_out feeding copy m+1
`timescale 1ns/1ps

module czc_chain_tb;

  // Shared inputs
  logic        clk;
  logic        rst_n;
  logic [11:0] chain_in_angle;
  logic [1:0]  chain_in_slot;
  logic        chain_in_sync;
  logic        pix_in_valid;
  logic [29:0] pix_in_data;
  logic        pix_in_sor;
  logic        pix_in_sof;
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
  logic        scan_en;
  logic        scan_mode;
  logic [7:0]  scan_in;
  logic [1:0]  ahb_address_copy;
  logic [1:0]  ahb_data_copy;
  logic        core_judged;
  logic        host_judged;
  logic        bench_done;
  int          bench_failures;
  logic        mismatch;

  // Per copy
  logic [11:0] chain_angle [0:3];
  logic [1:0]  chain_slot [0:3];
  logic        chain_sync [0:3];
  logic        pix_in_ready [0:2];
  logic        pix_out_valid [0:2];
  logic [29:0] pix_out_data [0:2];
  logic        pix_out_sor [0:2];
  logic        pix_out_sof [0:2];
  logic [31:0] ahb_hrdata [0:2];
  logic        ahb_hreadyout [0:2];
  logic        ahb_hresp [0:2];
  logic [7:0]  scan_out [0:2];

  // An extra register in front of copy 2 stands for a chain one stage too long (a bad input)
  int          extra_stage = 0;
  logic [14:0] late_chain;

  initial begin
    if ($value$plusargs("chain_extra_stage=%d", extra_stage)) begin
    end
  end

  assign chain_angle[0] = chain_in_angle;
  assign chain_slot[0] = chain_in_slot;
  assign chain_sync[0] = chain_in_sync;

  always_ff @(posedge clk)
    late_chain <= {chain_sync[2], chain_slot[2], chain_angle[2]};

  for (genvar m = 0; m < 3; m++) begin : copies
    logic [11:0] angle_in;
    logic [1:0]  slot_in;
    logic        sync_in;

    if (m == 2) begin : late
      assign {sync_in, slot_in, angle_in} = extra_stage != 0 ? late_chain
                                                             : {chain_sync[m], chain_slot[m], chain_angle[m]};
    end
    else begin : direct
      assign {sync_in, slot_in, angle_in} = {chain_sync[m], chain_slot[m], chain_angle[m]};
    end

    czc copy (
      .clk             (clk),
      .rst_n           (rst_n),
      .chain_in_angle  (angle_in),
      .chain_in_slot   (slot_in),
      .chain_in_sync   (sync_in),
      .chain_out_angle (chain_angle[m+1]),
      .chain_out_slot  (chain_slot[m+1]),
      .chain_out_sync  (chain_sync[m+1]),
      .pix_in_valid    (pix_in_valid),
      .pix_in_data     (pix_in_data),
      .pix_in_sor      (pix_in_sor),
      .pix_in_sof      (pix_in_sof),
      .pix_in_ready    (pix_in_ready[m]),
      .pix_out_valid   (pix_out_valid[m]),
      .pix_out_data    (pix_out_data[m]),
      .pix_out_sor     (pix_out_sor[m]),
      .pix_out_sof     (pix_out_sof[m]),
      .pix_out_ready   (pix_out_ready),
      .hclk            (hclk),
      .hresetn         (hresetn),
      .ahb_hsel        (ahb_hsel && ahb_address_copy == m),
      .ahb_haddr       (ahb_haddr),
      .ahb_htrans      (ahb_htrans),
      .ahb_hwrite      (ahb_hwrite),
      .ahb_hsize       (ahb_hsize),
      .ahb_hready      (ahb_hready),
      .ahb_hwdata      (ahb_hwdata),
      .ahb_hrdata      (ahb_hrdata[m]),
      .ahb_hreadyout   (ahb_hreadyout[m]),
      .ahb_hresp       (ahb_hresp[m]),
      .scan_en         (scan_en),
      .scan_mode       (scan_mode),
      .scan_in         (scan_in),
      .scan_out        (scan_out[m])
    );
  end

  // Copies 1 and 2 must match copy 0 at every edge, which the driver checks against the model
  always_comb begin
    mismatch = 1'b0;
    for (int m = 1; m < 3; m++) begin
      if (pix_in_ready[m] !== pix_in_ready[0] || pix_out_valid[m] !== pix_out_valid[0])
        mismatch = 1'b1;
      if (pix_out_valid[0] === 1'b1 &&
          {pix_out_sof[m], pix_out_sor[m], pix_out_data[m]} !== {pix_out_sof[0], pix_out_sor[0], pix_out_data[0]})
        mismatch = 1'b1;
    end
  end

  czc_tb_driver driver (
    .clk               (clk),
    .rst_n             (rst_n),
    .chain_in_angle    (chain_in_angle),
    .chain_in_slot     (chain_in_slot),
    .chain_in_sync     (chain_in_sync),
    .chain_out_angle   (chain_angle[1]),
    .chain_out_slot    (chain_slot[1]),
    .chain_out_sync    (chain_sync[1]),
    .pix_in_valid      (pix_in_valid),
    .pix_in_data       (pix_in_data),
    .pix_in_sor        (pix_in_sor),
    .pix_in_sof        (pix_in_sof),
    .pix_in_ready      (pix_in_ready[0]),
    .pix_out_valid     (pix_out_valid[0]),
    .pix_out_data      (pix_out_data[0]),
    .pix_out_sor       (pix_out_sor[0]),
    .pix_out_sof       (pix_out_sof[0]),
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
    .ahb_hrdata        (ahb_hrdata[ahb_data_copy]),
    .ahb_hreadyout     (ahb_hreadyout[ahb_data_copy]),
    .ahb_hresp         (ahb_hresp[ahb_data_copy]),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (scan_in),
    .ahb_address_copy  (ahb_address_copy),
    .ahb_data_copy     (ahb_data_copy),
    .core_judged       (core_judged),
    .host_judged       (host_judged),
    .bench_done        (bench_done),
    .bench_failures    (bench_failures),
    .external_mismatch (mismatch)
  );

endmodule
