// Output FIFO: fifteen stored pixels and the output register, sixteen entries for the
// sixteen output credits. A pixel goes straight to the output register when nothing
// older waits. Each transfer at pix_out returns its credit on the next edge.
module czc_output_fifo (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        in_valid,
  input  logic [29:0] in_pixel,
  input  logic        in_sor,
  input  logic        in_sof,
  input  logic        in_last,

  output logic        pix_out_valid,
  output logic [29:0] pix_out_data,
  output logic        pix_out_sor,
  output logic        pix_out_sof,
  input  logic        pix_out_ready,

  output logic        credit_return,
  output logic        last_transfer
);

  localparam int ENTRIES = 15;
  localparam int WIDTH = 33;

  logic             out_valid;
  logic             out_last;
  logic [3:0]       write_pointer;
  logic [3:0]       read_pointer;
  logic [3:0]       count;
  logic             transfer;
  logic             load;
  logic             store;
  logic [WIDTH-1:0] incoming;
  logic [WIDTH-1:0] head;

  assign pix_out_valid = out_valid & ~rst;
  assign transfer = pix_out_valid & pix_out_ready;
  assign load = transfer | ~out_valid;
  assign incoming = {in_last, in_sof, in_sor, in_pixel};

  // A pixel is stored unless it goes straight to the output register
  assign store = in_valid & ~(load & (count == 4'd0));

  function automatic logic [3:0] following(logic [3:0] pointer);
    return (pointer == 4'(ENTRIES - 1)) ? 4'd0 : pointer + 4'd1;
  endfunction

  // Storage
  logic [ENTRIES-1:0][WIDTH-1:0] storage;
  logic                          storage_clk;

  czc_clock_gate u_storage_gate (
    .clk        (clk),
    .enable     (store),
    .test_enable(scan_en),
    .gated_clk  (storage_clk)
  );

  always_ff @(posedge storage_clk) begin
    storage[write_pointer] <= incoming;
  end

  assign head = storage[read_pointer];

  // Counts for either outcome at the output, selected by the port last
  logic [3:0] count_if_load;
  logic [3:0] count_if_hold;

  assign count_if_load = ((count == 4'd0) | in_valid) ? count : count - 4'd1;
  assign count_if_hold = count + 4'(in_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 4'd0;
      read_pointer  <= 4'd0;
      count         <= 4'd0;
    end
    else begin
      if (store)
        write_pointer <= following(write_pointer);
      if (load & (count != 4'd0))
        read_pointer <= following(read_pointer);
      count <= load ? count_if_load : count_if_hold;
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    if (rst)
      out_valid <= 1'b0;
    else if (load)
      out_valid <= in_valid | (count != 4'd0);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_last    <= 1'b0;
      pix_out_sof <= 1'b0;
      pix_out_sor <= 1'b0;
    end
    else if (load) begin
      if (count != 4'd0)
        {out_last, pix_out_sof, pix_out_sor} <= head[WIDTH-1:30];
      else if (in_valid)
        {out_last, pix_out_sof, pix_out_sor} <= incoming[WIDTH-1:30];
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      if (count != 4'd0)
        pix_out_data <= head[29:0];
      else if (in_valid)
        pix_out_data <= in_pixel;
    end
  end

  // Credit return
  always_ff @(posedge clk) begin
    if (rst) begin
      credit_return <= 1'b0;
      last_transfer <= 1'b0;
    end
    else begin
      credit_return <= transfer;
      last_transfer <= transfer & out_last;
    end
  end

endmodule
