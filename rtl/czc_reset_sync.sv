// Core reset synchronizer, both edges, bypassed in test mode
module czc_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst
);

  logic first_stage;
  logic second_stage;

  // Both edges of rst_n are synchronized so that no register sees an
  // asynchronous fall in the middle of a cycle.
  always_ff @(posedge clk) begin
    first_stage  <= ~rst_n;
    second_stage <= first_stage;
  end

  // test mode gives the scan controller direct control of the reset
  assign rst = scan_mode ? ~rst_n : second_stage;

endmodule
