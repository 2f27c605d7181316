// Gain builder: luminance map, per-frame slot pair and angle weight, row gains
//
// At each frame start we keep the frame's slot pair and start the divider on
// the captured angle and the two anchors of the pair, and the weight is kept
// per frame id when the divider is done. The row interpolator builds the
// requested row from the map once its frame's weight is there. Host accesses
// take the map's idle cycles: a write in any cycle without an interpolator read,
// a read only while no sweep uses the map's read register.
module czc_gain_builder (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         frame_start,
  input  logic [1:0]   frame_id,
  input  logic [3:0]   frame_active,

  input  logic [11:0]  captured_angle,
  input  logic [1:0]   captured_select,
  input  logic [11:0]  captured_anchor0,
  input  logic [11:0]  captured_anchor1,
  input  logic [11:0]  captured_anchor2,
  output logic         angle_out_of_range,

  input  logic         gain_request,
  input  logic [11:0]  gain_request_row,
  input  logic         gain_request_buffer,
  input  logic [1:0]   gain_request_frame_id,
  output logic [1:0]   gain_ready,
  output logic [407:0] row_gains_0,
  output logic [407:0] row_gains_1,

  input  logic         host_lm_req,
  input  logic         host_lm_write,
  input  logic [7:0]   host_lm_addr,
  input  logic [255:0] host_lm_wdata,
  output logic         host_lm_done,
  output logic         host_lm_refused,
  output logic [255:0] host_lm_rdata
);

  logic [1:0]   start_slot0;
  logic [1:0]   start_slot1;
  logic [11:0]  start_anchor_low;
  logic [11:0]  start_anchor_high;

  logic [1:0]   slot0 [4];
  logic [1:0]   slot1 [4];
  logic [8:0]   weight [4];
  logic [3:0]   weight_valid;
  logic [1:0]   divider_frame_id;
  logic         divider_done;
  logic [8:0]   divider_weight;

  logic [1:0]   build_frame_id;
  logic         lum_read;
  logic [7:0]   lum_addr;
  logic         lum_busy;
  logic [255:0] lum_rdata;

  logic [1:0]   host_slot;
  logic         host_slot_used;
  logic [2:0]   slot_in_use;
  logic         host_busy;
  logic         host_issue;
  logic         host_refuse;
  logic         write_done;
  logic         read_pending;
  logic         read_done;
  logic         refused;

  // slot pair of the select
  always_comb begin
    case (captured_select)
      2'd0: begin
        start_slot0 = 2'd0;
        start_slot1 = 2'd1;
      end
      2'd1: begin
        start_slot0 = 2'd1;
        start_slot1 = 2'd2;
      end
      2'd2: begin
        start_slot0 = 2'd2;
        start_slot1 = 2'd0;
      end
      default: begin
        start_slot0 = 2'd0;
        start_slot1 = 2'd0;
      end
    endcase

    case (start_slot0)
      2'd1:    start_anchor_low = captured_anchor1;
      2'd2:    start_anchor_low = captured_anchor2;
      default: start_anchor_low = captured_anchor0;
    endcase

    case (start_slot1)
      2'd1:    start_anchor_high = captured_anchor1;
      2'd2:    start_anchor_high = captured_anchor2;
      default: start_anchor_high = captured_anchor0;
    endcase
  end

  // frame records
  always_ff @(posedge clk) begin
    if (rst) begin
      weight_valid     <= 4'b0000;
      divider_frame_id <= '0;
      for (int id = 0; id < 4; id++) begin
        slot0[id]  <= '0;
        slot1[id]  <= '0;
        weight[id] <= '0;
      end
    end
    else begin
      if (divider_done) begin
        weight[divider_frame_id]       <= divider_weight;
        weight_valid[divider_frame_id] <= 1'b1;
      end
      if (frame_start) begin
        slot0[frame_id]        <= start_slot0;
        slot1[frame_id]        <= start_slot1;
        weight_valid[frame_id] <= 1'b0;
        divider_frame_id       <= frame_id;
      end
    end
  end

  czc_angle_divider u_angle_divider (
    .clk        (clk),
    .rst        (rst),
    .start      (frame_start),
    .angle      (captured_angle),
    .anchor_low (start_anchor_low),
    .anchor_high(start_anchor_high),
    .done        (divider_done),
    .out_of_range(angle_out_of_range),
    .weight      (divider_weight)
  );

  czc_row_interp u_row_interp (
    .clk                  (clk),
    .rst                  (rst),
    .scan_en              (scan_en),
    .gain_request         (gain_request),
    .gain_request_row     (gain_request_row),
    .gain_request_buffer  (gain_request_buffer),
    .gain_request_frame_id(gain_request_frame_id),
    .build_frame_id       (build_frame_id),
    .frame_weight_valid   (weight_valid[build_frame_id]),
    .frame_weight         (weight[build_frame_id]),
    .frame_slot0          (slot0[build_frame_id]),
    .frame_slot1          (slot1[build_frame_id]),
    .lum_read             (lum_read),
    .lum_addr             (lum_addr),
    .lum_rdata            (lum_rdata),
    .lum_busy             (lum_busy),
    .gain_ready           (gain_ready),
    .row_gains_0          (row_gains_0),
    .row_gains_1          (row_gains_1)
  );

  // slots in use
  // A frame starting in this cycle counts with the pair it is taking.
  always_comb begin
    for (int slot = 0; slot < 3; slot++) begin
      slot_in_use[slot] = frame_start & ((start_slot0 == slot[1:0]) | (start_slot1 == slot[1:0]));
      for (int id = 0; id < 4; id++)
        slot_in_use[slot] = slot_in_use[slot]
                          | (frame_active[id] & ((slot0[id] == slot[1:0]) | (slot1[id] == slot[1:0])));
    end
  end

  // Addresses 240 to 255 belong to no slot.
  always_comb begin
    host_slot_used = 1'b1;
    if (host_lm_addr < 8'd80)
      host_slot = 2'd0;
    else if (host_lm_addr < 8'd160)
      host_slot = 2'd1;
    else if (host_lm_addr < 8'd240)
      host_slot = 2'd2;
    else begin
      host_slot      = 2'd0;
      host_slot_used = 1'b0;
    end
  end

  // host port
  assign host_issue  = host_lm_req & ~host_busy & ~lum_read & (host_lm_write | ~lum_busy);
  assign host_refuse = host_lm_write & host_slot_used & slot_in_use[host_slot];

  always_ff @(posedge clk) begin
    if (rst) begin
      host_busy    <= 1'b0;
      write_done   <= 1'b0;
      read_pending <= 1'b0;
      read_done    <= 1'b0;
      refused      <= 1'b0;
    end
    else begin
      host_busy    <= host_issue | (host_busy & ~host_lm_done);
      write_done   <= host_issue & host_lm_write;
      read_pending <= host_issue & ~host_lm_write;
      read_done    <= read_pending;
      if (host_issue)
        refused <= host_refuse;
    end
  end

  assign host_lm_done    = write_done | read_done;
  assign host_lm_refused = refused & write_done;
  assign host_lm_rdata   = lum_rdata;

  czc_ram_256x256 u_lum_ram (
    .clk    (clk),
    .rst    (rst),
    .scan_en(scan_en),
    .req    (lum_read | (host_issue & ~host_refuse)),
    .write  (host_issue & host_lm_write),
    .addr   (host_issue ? host_lm_addr : lum_addr),
    .wdata  (host_lm_wdata),
    .rdata  (lum_rdata)
  );

endmodule
