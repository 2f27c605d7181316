// Wrapper of one fakeram7_64x256 macro with registered read data
module czc_ram_64x256 (
  input  logic           clk,
  input  logic           rst,
  input  logic           scan_en,
  input  logic           req,
  input  logic           write,
  input  logic [5:0]     addr,
  input  logic [255:0]  wdata,
  output logic [255:0]  rdata
);

  logic [255:0] macro_rdata;
  logic         read_pending;
  logic         rdata_clk;

  fakeram7_64x256 u_macro (
    .clk    (clk),
    .ce_in  (req),
    .we_in  (req & write),
    .addr_in(addr),
    .wd_in  (wdata),
    .rd_out (macro_rdata)
  );

  // read data capture
  always_ff @(posedge clk) begin
    if (rst)
      read_pending <= 1'b0;
    else
      read_pending <= req & ~write;
  end

  czc_clock_gate u_rdata_gate (
    .clk        (clk),
    .enable     (read_pending),
    .test_enable(scan_en),
    .gated_clk  (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    rdata <= macro_rdata;
  end

endmodule
