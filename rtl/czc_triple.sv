// Three times one pixel, the hard multiple of the radix-8 products
module czc_triple (
  input  logic [9:0]  pixel,
  output logic [11:0] triple
);

  assign triple = {1'b0, pixel, 1'b0} + {2'b00, pixel};

endmodule
