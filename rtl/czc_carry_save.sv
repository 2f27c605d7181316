// Levels of 3:2 adders that reduce ROWS addends to at most OUT_ROWS, modulo 2^WIDTH
module czc_carry_save #(
  parameter int ROWS     = 3,
  parameter int WIDTH    = 8,
  parameter int OUT_ROWS = 2
) (
  input  logic [ROWS*WIDTH-1:0]     in_rows,
  output logic [OUT_ROWS*WIDTH-1:0] out_rows
);

  function automatic int rows_after(int rows, int levels);
    int count;
    count = rows;
    for (int level = 0; level < levels; level++)
      count = count - count / 3;
    return count;
  endfunction

  function automatic int levels_to(int rows, int target);
    int levels;
    levels = 0;
    while (rows_after(rows, levels) > target)
      levels++;
    return levels;
  endfunction

  localparam int LEVELS = levels_to(ROWS, OUT_ROWS);

  // Each level adds rows in groups of three from the front and passes the one or two
  // left over at the end
  for (genvar level = 0; level <= LEVELS; level++) begin : csa
    localparam int COUNT = rows_after(ROWS, level);
    logic [COUNT*WIDTH-1:0] rows;

    if (level == 0) begin : first
      assign rows = in_rows;
    end
    else begin : compress
      localparam int PREVIOUS = rows_after(ROWS, level - 1);
      localparam int GROUPS = PREVIOUS / 3;
      logic [PREVIOUS*WIDTH-1:0] inputs;

      assign inputs = csa[level-1].rows;

      for (genvar g = 0; g < GROUPS; g++) begin : adder
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;

        assign a = inputs[(3*g)*WIDTH +: WIDTH];
        assign b = inputs[(3*g + 1)*WIDTH +: WIDTH];
        assign c = inputs[(3*g + 2)*WIDTH +: WIDTH];
        assign rows[(2*g)*WIDTH +: WIDTH] = a ^ b ^ c;
        assign rows[(2*g + 1)*WIDTH +: WIDTH] = ((a & b) | (a & c) | (b & c)) << 1;
      end

      if (PREVIOUS > 3 * GROUPS) begin : pass
        assign rows[COUNT*WIDTH-1:2*GROUPS*WIDTH] = inputs[PREVIOUS*WIDTH-1:3*GROUPS*WIDTH];
      end
    end
  end

  assign out_rows = (OUT_ROWS*WIDTH)'(csa[LEVELS].rows);

endmodule
