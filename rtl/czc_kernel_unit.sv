// Kernel unit: kernel store, kernel registers ahead of the tokens, coefficient blend
//
// Three kernel registers follow the token in stage 1: own holds the tile's own
// kernel, side the left neighbour's and, once the tile's fourth pixel has passed,
// the right neighbour's, and vertical the neighbour above or below. Two next
// registers are filled from the store as the zone unit asks, one for the row
// stream (own at a row start, side in mid-tile) and one for the vertical stream.
// At a tile start own and side swap. The blend takes two stages: difference on
// edge 2, sum and rounding on edge 3.
module czc_kernel_unit #(
  parameter int TAPS = 9,
  // With two macros the host reaches the upper one at addresses 64 to 127.
  localparam int HOST_BITS = (27 * TAPS > 256) ? 7 : 6
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  input  logic                  role_row_start,
  input  logic                  role_tile_start,
  input  logic                  role_vertical,
  input  logic                  role_side_refill,
  input  logic                  role_side_free,
  input  logic                  zone_valid,
  input  logic                  zone_vertical,
  input  logic [5:0]            zone_weight,

  input  logic                  row_fetch_valid,
  input  logic [3:0]            row_fetch_zone,
  input  logic [1:0]            row_fetch_bank,
  output logic                  row_fetch_take,
  input  logic                  vertical_fetch_valid,
  input  logic [3:0]            vertical_fetch_zone,
  input  logic [1:0]            vertical_fetch_bank,
  output logic                  vertical_fetch_take,
  input  logic                  prefetch_flush,

  input  logic                  frame_start,
  input  logic [1:0]            frame_id,
  input  logic [1:0]            frame_bank,
  input  logic [3:0]            frame_active,

  input  logic                  host_ks_req,
  input  logic                  host_ks_write,
  input  logic [HOST_BITS-1:0]  host_ks_addr,
  input  logic [255:0]          host_ks_wdata,
  output logic                  host_ks_done,
  output logic                  host_ks_refused,
  output logic [255:0]          host_ks_rdata,

  output logic                  coef_valid,
  output logic [3*TAPS*9-1:0]   coef
);

  localparam int COEFFICIENTS = 3 * TAPS;
  localparam int KERNEL_BITS = 9 * COEFFICIENTS;
  localparam bit UPPER_MACRO = KERNEL_BITS > 256;

  localparam logic [1:0] NEXT_EMPTY   = 2'd0;
  localparam logic [1:0] NEXT_PENDING = 2'd1;
  localparam logic [1:0] NEXT_VALID   = 2'd2;

  localparam logic [1:0] DEST_NONE     = 2'd0;
  localparam logic [1:0] DEST_ROW      = 2'd1;
  localparam logic [1:0] DEST_VERTICAL = 2'd2;
  localparam logic [1:0] DEST_HOST     = 2'd3;

  logic [KERNEL_BITS-1:0] kernel_word;
  logic [255:0]           lower_rdata;
  logic [255:0]           upper_rdata;

  logic [KERNEL_BITS-1:0] own_kernel;
  logic [KERNEL_BITS-1:0] side_kernel;
  logic [KERNEL_BITS-1:0] vertical_kernel;
  logic [KERNEL_BITS-1:0] row_next;
  logic [KERNEL_BITS-1:0] vertical_next;
  logic [1:0]             row_next_state;
  logic [1:0]             vertical_next_state;
  logic                   side_pending;
  logic                   side_free;

  logic                   row_arrive;
  logic                   vertical_arrive;
  logic                   own_load;
  logic                   side_load;
  logic                   side_refill;
  logic                   vertical_load;
  logic                   row_free_next;
  logic                   vertical_free_next;

  logic                   own_clk;
  logic                   side_clk;
  logic                   vertical_clk;
  logic                   row_next_clk;
  logic                   vertical_next_clk;
  logic                   blend_clk;

  logic                   host_grant;
  logic                   host_busy;
  logic                   host_upper;
  logic                   ks_req;
  logic                   ks_write;
  logic [HOST_BITS-1:0]   ks_addr;
  logic [1:0]             ks_dest;
  logic [1:0]             dest_sampled;
  logic [1:0]             dest_data;
  logic                   write_done;
  logic                   write_refused;
  logic                   refuse_now;
  logic                   lower_req;

  logic [1:0]             bank_of [4];
  logic [3:0]             bank_in_use;

  logic [KERNEL_BITS-1:0]     other_kernel;
  logic [10*COEFFICIENTS-1:0] difference;
  logic [KERNEL_BITS-1:0]     own_stage;
  logic [10*COEFFICIENTS-1:0] difference_stage;
  logic [4:0]                 weight_code;
  logic [4:0]                 code_stage;
  logic                       stage_valid;
  logic [KERNEL_BITS-1:0]     blended;

  // Store access. Requests go to the macro in the cycle they are taken, so a
  // kernel asked for on a token's edge 0 is in its next register two edges
  // later, in time for a row that starts three cycles after the last tile.
  assign vertical_fetch_take = vertical_fetch_valid & vertical_free_next;
  assign row_fetch_take = row_fetch_valid & row_free_next & ~vertical_fetch_take;
  assign host_grant = host_ks_req & ~host_busy & ~row_fetch_take & ~vertical_fetch_take;

  assign ks_req = row_fetch_take | vertical_fetch_take | host_grant;
  assign ks_write = host_grant & host_ks_write;

  always_comb begin
    if (vertical_fetch_take) begin
      ks_addr = HOST_BITS'({vertical_fetch_bank, vertical_fetch_zone});
      ks_dest = DEST_VERTICAL;
    end
    else if (row_fetch_take) begin
      ks_addr = HOST_BITS'({row_fetch_bank, row_fetch_zone});
      ks_dest = DEST_ROW;
    end
    else begin
      ks_addr = host_ks_addr;
      ks_dest = (host_grant & ~host_ks_write) ? DEST_HOST : DEST_NONE;
    end
  end

  // Bank in use, from the banks taken at each start of frame. In the start
  // cycle itself the frame's bank is not yet in bank_of.
  always_ff @(posedge clk) begin
    if (frame_start)
      bank_of[frame_id] <= frame_bank;
  end

  always_comb begin
    bank_in_use = '0;
    for (int id = 0; id < 4; id++) begin
      if (frame_start && frame_id == 2'(id))
        bank_in_use[frame_bank] = 1'b1;
      else if (frame_active[id])
        bank_in_use[bank_of[id]] = 1'b1;
    end
  end

  assign refuse_now = ks_write & bank_in_use[ks_addr[5:4]];

  if (UPPER_MACRO) begin : two_macros
    logic upper_req;

    assign lower_req = ks_req & ~refuse_now & ~(ks_write & ks_addr[HOST_BITS-1]);
    assign upper_req = ks_req & ~refuse_now & ~(ks_write & ~ks_addr[HOST_BITS-1]);

    czc_ram_64x256 u_kernel_ram_hi (
      .clk    (clk),
      .rst    (rst),
      .scan_en(scan_en),
      .req    (upper_req),
      .write  (ks_write),
      .addr   (ks_addr[5:0]),
      .wdata  (host_ks_wdata),
      .rdata  (upper_rdata)
    );

    assign kernel_word = {upper_rdata[KERNEL_BITS-257:0], lower_rdata};

    always_ff @(posedge clk) begin
      if (host_grant)
        host_upper <= host_ks_addr[HOST_BITS-1];
    end
  end
  else begin : one_macro
    assign lower_req = ks_req & ~refuse_now;
    assign upper_rdata = '0;
    assign kernel_word = lower_rdata[KERNEL_BITS-1:0];
    assign host_upper = 1'b0;
  end

  czc_ram_64x256 u_kernel_ram (
    .clk    (clk),
    .rst    (rst),
    .scan_en(scan_en),
    .req    (lower_req),
    .write  (ks_write),
    .addr   (ks_addr[5:0]),
    .wdata  (host_ks_wdata),
    .rdata  (lower_rdata)
  );

  // Owner of the read data. A prefetch still in flight at a flush lands in an
  // empty next register and is ignored, because the zone unit asks for nothing
  // new until two cycles after the flush.
  always_ff @(posedge clk) begin
    if (rst) begin
      dest_sampled <= DEST_NONE;
      dest_data    <= DEST_NONE;
    end
    else begin
      dest_sampled <= ks_dest;
      dest_data    <= dest_sampled;
    end
  end

  assign row_arrive = dest_data == DEST_ROW;
  assign vertical_arrive = dest_data == DEST_VERTICAL;

  // Host answer
  always_ff @(posedge clk) begin
    if (rst) begin
      host_busy     <= 1'b0;
      write_done    <= 1'b0;
      write_refused <= 1'b0;
    end
    else begin
      if (host_grant)
        host_busy <= 1'b1;
      else if (host_ks_done)
        host_busy <= 1'b0;
      write_done    <= ks_write;
      write_refused <= refuse_now;
    end
  end

  assign host_ks_done = write_done | (dest_data == DEST_HOST);
  assign host_ks_refused = write_done & write_refused;
  assign host_ks_rdata = host_upper ? upper_rdata : lower_rdata;

  // Kernel register moves
  assign side_refill = side_pending & (row_next_state == NEXT_VALID) & (side_free | role_side_free)
                     & ~role_row_start & ~role_tile_start;
  assign own_load = role_row_start | role_tile_start;
  assign side_load = role_tile_start | side_refill;
  assign vertical_load = (role_row_start | role_tile_start) & role_vertical;

  assign row_free_next = (row_next_state == NEXT_EMPTY)
                       | ((row_next_state == NEXT_VALID) & (role_row_start | side_refill));
  assign vertical_free_next = (vertical_next_state == NEXT_EMPTY)
                            | ((vertical_next_state == NEXT_VALID) & vertical_load);

  always_ff @(posedge clk) begin
    if (rst || prefetch_flush) begin
      row_next_state      <= NEXT_EMPTY;
      vertical_next_state <= NEXT_EMPTY;
      side_pending        <= 1'b0;
      side_free           <= 1'b0;
    end
    else begin
      if (row_fetch_take)
        row_next_state <= NEXT_PENDING;
      else if (row_free_next)
        row_next_state <= NEXT_EMPTY;
      else if (row_arrive)
        row_next_state <= NEXT_VALID;

      if (vertical_fetch_take)
        vertical_next_state <= NEXT_PENDING;
      else if (vertical_free_next)
        vertical_next_state <= NEXT_EMPTY;
      else if (vertical_arrive)
        vertical_next_state <= NEXT_VALID;

      if (own_load)
        side_pending <= role_side_refill;
      else if (side_refill)
        side_pending <= 1'b0;

      side_free <= (side_free & ~role_tile_start) | role_side_free;
    end
  end

  // Kernel registers, each behind its own gate
  czc_clock_gate u_own_gate (
    .clk        (clk),
    .enable     (own_load),
    .test_enable(scan_en),
    .gated_clk  (own_clk)
  );

  czc_clock_gate u_side_gate (
    .clk        (clk),
    .enable     (side_load),
    .test_enable(scan_en),
    .gated_clk  (side_clk)
  );

  czc_clock_gate u_vertical_gate (
    .clk        (clk),
    .enable     (vertical_load),
    .test_enable(scan_en),
    .gated_clk  (vertical_clk)
  );

  czc_clock_gate u_row_next_gate (
    .clk        (clk),
    .enable     (row_arrive),
    .test_enable(scan_en),
    .gated_clk  (row_next_clk)
  );

  czc_clock_gate u_vertical_next_gate (
    .clk        (clk),
    .enable     (vertical_arrive),
    .test_enable(scan_en),
    .gated_clk  (vertical_next_clk)
  );

  always_ff @(posedge own_clk) begin
    own_kernel <= role_tile_start ? side_kernel : row_next;
  end

  always_ff @(posedge side_clk) begin
    side_kernel <= role_tile_start ? own_kernel : row_next;
  end

  always_ff @(posedge vertical_clk) begin
    vertical_kernel <= vertical_next;
  end

  always_ff @(posedge row_next_clk) begin
    row_next <= kernel_word;
  end

  always_ff @(posedge vertical_next_clk) begin
    vertical_next <= kernel_word;
  end

  // Weight code for w = 4, 12, 20 and 28: 1, 3, 5 and 7 times the difference
  assign weight_code[0] = (zone_weight == 6'd4) | (zone_weight == 6'd12) | (zone_weight == 6'd20);
  assign weight_code[1] = zone_weight == 6'd28;
  assign weight_code[2] = zone_weight == 6'd12;
  assign weight_code[3] = zone_weight == 6'd20;
  assign weight_code[4] = zone_weight == 6'd28;

  // Blend stages, one gate for both
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
      coef_valid  <= 1'b0;
    end
    else begin
      stage_valid <= zone_valid;
      coef_valid  <= stage_valid;
    end
  end

  czc_clock_gate u_blend_gate (
    .clk        (clk),
    .enable     (zone_valid | stage_valid),
    .test_enable(scan_en),
    .gated_clk  (blend_clk)
  );

  assign other_kernel = zone_vertical ? vertical_kernel : side_kernel;

  for (genvar i = 0; i < COEFFICIENTS; i++) begin : coefficient
    czc_ripple_adder #(.WIDTH(10)) u_difference (
      .a       ({other_kernel[9*i+8], other_kernel[9*i +: 9]}),
      .b       (~{own_kernel[9*i+8], own_kernel[9*i +: 9]}),
      .carry_in(1'b1),
      .sum     (difference[10*i +: 10])
    );

    czc_blend u_blend (
      .own          (own_stage[9*i +: 9]),
      .difference   (difference_stage[10*i +: 10]),
      .add_once     (code_stage[0]),
      .subtract_once(code_stage[1]),
      .add_twice    (code_stage[2]),
      .add_four     (code_stage[3]),
      .add_eight    (code_stage[4]),
      .blended      (blended[9*i +: 9])
    );
  end

  always_ff @(posedge blend_clk) begin
    own_stage        <= own_kernel;
    difference_stage <= difference;
    code_stage       <= weight_code;
    coef             <= blended;
  end

endmodule
