// Frame chain register and the values captured on its sync
module czc_chain (
  input  logic        clk,
  input  logic        rst,
  input  logic [11:0] chain_in_angle,
  input  logic [1:0]  chain_in_slot,
  input  logic        chain_in_sync,
  output logic [11:0] chain_out_angle,
  output logic [1:0]  chain_out_slot,
  output logic        chain_out_sync,
  input  logic [11:0] cfg_anchor0,
  input  logic [11:0] cfg_anchor1,
  input  logic [11:0] cfg_anchor2,
  output logic [11:0] captured_angle,
  output logic [1:0]  captured_select,
  output logic [11:0] captured_anchor0,
  output logic [11:0] captured_anchor1,
  output logic [11:0] captured_anchor2
);

  // chain register
  always_ff @(posedge clk) begin
    if (rst) begin
      chain_out_angle <= '0;
      chain_out_slot  <= '0;
      chain_out_sync  <= 1'b0;
    end
    else begin
      chain_out_angle <= chain_in_angle;
      chain_out_slot  <= chain_in_slot;
      chain_out_sync  <= chain_in_sync;
    end
  end

  // captured values, taken by the frames that start on or after this edge
  always_ff @(posedge clk) begin
    if (rst) begin
      captured_angle   <= '0;
      captured_select  <= '0;
      captured_anchor0 <= '0;
      captured_anchor1 <= '0;
      captured_anchor2 <= '0;
    end
    else if (chain_in_sync) begin
      captured_angle   <= chain_in_angle;
      captured_select  <= chain_in_slot;
      captured_anchor0 <= cfg_anchor0;
      captured_anchor1 <= cfg_anchor1;
      captured_anchor2 <= cfg_anchor2;
    end
  end

endmodule
