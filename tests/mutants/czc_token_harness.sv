// Pixel input feeding the zone unit and the line buffers as in czc.sv, every other input free
module czc_token_harness (
  input  logic         clk,
  input  logic         rst,
  input  logic         pix_in_valid,
  input  logic [29:0]  pix_in_data,
  input  logic         pix_in_sor,
  input  logic         pix_in_sof,
  output logic         pix_in_ready,
  input  logic [10:0]  cfg_width_any,
  input  logic [11:0]  cfg_height_any,
  input  logic [1:0]   cfg_bank,
  input  logic [1:0]   gain_ready,
  input  logic         credit_return,
  input  logic         last_transfer,
  input  logic         row_fetch_take,
  input  logic         vertical_fetch_take,
  input  logic         host_zm_req,
  input  logic         host_zm_write,
  input  logic [7:0]   host_zm_addr,
  input  logic [255:0] host_zm_wdata,
  output logic         role_row_start,
  output logic         role_tile_start,
  output logic         role_vertical,
  output logic         role_side_refill,
  output logic         role_side_free,
  output logic         zone_valid,
  output logic         zone_vertical,
  output logic [5:0]   zone_weight,
  output logic         row_fetch_valid,
  output logic [3:0]   row_fetch_zone,
  output logic [1:0]   row_fetch_bank,
  output logic         vertical_fetch_valid,
  output logic [3:0]   vertical_fetch_zone,
  output logic [1:0]   vertical_fetch_bank,
  output logic         prefetch_flush,
  output logic         host_zm_done,
  output logic         host_zm_refused,
  output logic [255:0] host_zm_rdata,
  output logic [59:0]  line_pixel
);

  logic         scan_en;
  logic [10:0]  cfg_width;
  logic [11:0]  cfg_height;
  logic [29:0]  in_pixel;
  logic         push_valid;
  logic         push_drain;
  logic [1:0]   push_above;
  logic [1:0]   push_slot;
  logic [7:0]   push_word;
  logic         push_last_word;
  logic         push_tail;
  logic         store_valid;
  logic [1:0]   store_slot;
  logic [7:0]   store_word;
  logic         store_commit;
  logic         store_tail;
  logic [1:0]   store_depth;
  logic         store_restart;
  logic         tok_valid;
  logic [9:0]   tok_x;
  logic [11:0]  tok_y;
  logic         tok_first;
  logic         tok_last_of_frame;
  logic         tok_sof;
  logic         tok_gain_buffer;
  logic         frame_start;
  logic [1:0]   frame_id;
  logic [10:0]  frame_width;
  logic [11:0]  frame_height;
  logic [1:0]   frame_bank;
  logic         frame_cut;
  logic [3:0]   frame_active;
  logic         event_early_sof;
  logic         event_long_frame;
  logic         event_framing;
  logic         gain_request;
  logic [11:0]  gain_request_row;
  logic         gain_request_buffer;
  logic [1:0]   gain_request_frame_id;

  assign scan_en = 1'b0;

  // the command unit only ever holds a size that a commit may take
  assign cfg_width = (cfg_width_any < 11'd128) ? 11'd128 : (cfg_width_any > 11'd1024) ? 11'd1024 : cfg_width_any;
  assign cfg_height = (cfg_height_any < 12'd2) ? 12'd2 : cfg_height_any;

  czc_pixel_input #(.GAIN_BUSY_CYCLES(6)) u_pixel_input (.*);

  czc_zone_unit u_zone_unit (.*);

  czc_line_buffers #(.TAPS(9)) u_line_buffers (.*);

endmodule
