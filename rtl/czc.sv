// CZC fold-crease and zone compensator: ports, reset synchronizer and units.
// Every token moves through the pixel and coefficient paths without stalls, so the
// stage counts below fix the latency. The token's position flags travel beside it.
module czc #(
  parameter int TAPS = 9
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [11:0] chain_in_angle,
  input  logic [1:0]  chain_in_slot,
  input  logic        chain_in_sync,
  output logic [11:0] chain_out_angle,
  output logic [1:0]  chain_out_slot,
  output logic        chain_out_sync,

  input  logic        pix_in_valid,
  input  logic [29:0] pix_in_data,
  input  logic        pix_in_sor,
  input  logic        pix_in_sof,
  output logic        pix_in_ready,

  output logic        pix_out_valid,
  output logic [29:0] pix_out_data,
  output logic        pix_out_sor,
  output logic        pix_out_sof,
  input  logic        pix_out_ready,

  input  logic        hclk,
  input  logic        hresetn,
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic        ahb_hready,
  input  logic [31:0] ahb_hwdata,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  input  logic        scan_en,
  input  logic        scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  // Edges after a token enters, each the last of its step. The window and the
  // blended coefficients are ready together, the gain interpolator reads the row
  // gains so that its result meets the window sum, and the padding makes up the
  // 12-cycle latency with the output register last. The three stage counts
  // repeat those of czc_mult_array, czc_gain_interp and czc_gain_apply.
  localparam int LATENCY = 12;
  localparam int WINDOW_EDGE = 3;
  localparam int MULT_STAGES = 4;
  localparam int GAIN_INTERP_STAGES = 2;
  localparam int GAIN_APPLY_STAGES = 2;
  localparam int SUM_EDGE = WINDOW_EDGE + MULT_STAGES;
  localparam int GAIN_READ_EDGE = SUM_EDGE - GAIN_INTERP_STAGES + 1;
  localparam int APPLY_EDGE = SUM_EDGE + GAIN_APPLY_STAGES;
  localparam int PAD_STAGES = LATENCY - 1 - APPLY_EDGE;

  assign scan_out = '0;

  // Core reset
  logic rst;

  czc_reset_sync u_reset_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_mode(scan_mode),
    .rst      (rst)
  );

  // Fabric and commands
  logic         command_request;
  logic         command_acknowledge;
  logic [1:0]   hold_command;
  logic [1:0]   hold_table;
  logic [7:0]   hold_address;
  logic [255:0] hold_wdata;
  logic [10:0]  hold_width;
  logic [11:0]  hold_height;
  logic [1:0]   hold_bank;
  logic [11:0]  hold_anchor0;
  logic [11:0]  hold_anchor1;
  logic [11:0]  hold_anchor2;
  logic         answer_error;
  logic [255:0] answer_rdata;
  logic [5:0]   core_status;

  czc_fabric u_fabric (
    .hclk               (hclk),
    .hresetn            (hresetn),
    .scan_en            (scan_en),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hsize          (ahb_hsize),
    .ahb_hready         (ahb_hready),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hrdata         (ahb_hrdata),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hresp          (ahb_hresp),
    .command_request    (command_request),
    .command_acknowledge(command_acknowledge),
    .hold_command       (hold_command),
    .hold_table         (hold_table),
    .hold_address       (hold_address),
    .hold_wdata         (hold_wdata),
    .hold_width         (hold_width),
    .hold_height        (hold_height),
    .hold_bank          (hold_bank),
    .hold_anchor0       (hold_anchor0),
    .hold_anchor1       (hold_anchor1),
    .hold_anchor2       (hold_anchor2),
    .answer_error       (answer_error),
    .answer_rdata       (answer_rdata),
    .core_status        (core_status)
  );

  logic [10:0]  cfg_width;
  logic [11:0]  cfg_height;
  logic [1:0]   cfg_bank;
  logic [11:0]  cfg_anchor0;
  logic [11:0]  cfg_anchor1;
  logic [11:0]  cfg_anchor2;
  logic         host_zm_req;
  logic         host_zm_write;
  logic [7:0]   host_zm_addr;
  logic [255:0] host_zm_wdata;
  logic         host_zm_done;
  logic         host_zm_refused;
  logic [255:0] host_zm_rdata;
  logic         host_ks_req;
  logic         host_ks_write;
  logic [5:0]   host_ks_addr;
  logic [255:0] host_ks_wdata;
  logic         host_ks_done;
  logic         host_ks_refused;
  logic [255:0] host_ks_rdata;
  logic         host_lm_req;
  logic         host_lm_write;
  logic [7:0]   host_lm_addr;
  logic [255:0] host_lm_wdata;
  logic         host_lm_done;
  logic         host_lm_refused;
  logic [255:0] host_lm_rdata;
  logic         event_early_sof;
  logic         event_long_frame;
  logic         event_framing;
  logic         event_angle_range;
  logic [3:0]   frame_active;

  czc_command u_command (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .command_request    (command_request),
    .command_acknowledge(command_acknowledge),
    .hold_command       (hold_command),
    .hold_table         (hold_table),
    .hold_address       (hold_address),
    .hold_wdata         (hold_wdata),
    .hold_width         (hold_width),
    .hold_height        (hold_height),
    .hold_bank          (hold_bank),
    .hold_anchor0       (hold_anchor0),
    .hold_anchor1       (hold_anchor1),
    .hold_anchor2       (hold_anchor2),
    .answer_error       (answer_error),
    .answer_rdata       (answer_rdata),
    .cfg_width          (cfg_width),
    .cfg_height         (cfg_height),
    .cfg_bank           (cfg_bank),
    .cfg_anchor0        (cfg_anchor0),
    .cfg_anchor1        (cfg_anchor1),
    .cfg_anchor2        (cfg_anchor2),
    .host_zm_req        (host_zm_req),
    .host_zm_write      (host_zm_write),
    .host_zm_addr       (host_zm_addr),
    .host_zm_wdata      (host_zm_wdata),
    .host_zm_done       (host_zm_done),
    .host_zm_refused    (host_zm_refused),
    .host_zm_rdata      (host_zm_rdata),
    .host_ks_req        (host_ks_req),
    .host_ks_write      (host_ks_write),
    .host_ks_addr       (host_ks_addr),
    .host_ks_wdata      (host_ks_wdata),
    .host_ks_done       (host_ks_done),
    .host_ks_refused    (host_ks_refused),
    .host_ks_rdata      (host_ks_rdata),
    .host_lm_req        (host_lm_req),
    .host_lm_write      (host_lm_write),
    .host_lm_addr       (host_lm_addr),
    .host_lm_wdata      (host_lm_wdata),
    .host_lm_done       (host_lm_done),
    .host_lm_refused    (host_lm_refused),
    .host_lm_rdata      (host_lm_rdata),
    .event_early_sof    (event_early_sof),
    .event_long_frame   (event_long_frame),
    .event_framing      (event_framing),
    .event_angle_range  (event_angle_range),
    .frame_active       (frame_active),
    .core_status        (core_status)
  );

  // Frame chain
  logic [11:0] captured_angle;
  logic [1:0]  captured_select;
  logic [11:0] captured_anchor0;
  logic [11:0] captured_anchor1;
  logic [11:0] captured_anchor2;

  czc_chain u_chain (
    .clk             (clk),
    .rst             (rst),
    .chain_in_angle  (chain_in_angle),
    .chain_in_slot   (chain_in_slot),
    .chain_in_sync   (chain_in_sync),
    .chain_out_angle (chain_out_angle),
    .chain_out_slot  (chain_out_slot),
    .chain_out_sync  (chain_out_sync),
    .cfg_anchor0     (cfg_anchor0),
    .cfg_anchor1     (cfg_anchor1),
    .cfg_anchor2     (cfg_anchor2),
    .captured_angle  (captured_angle),
    .captured_select (captured_select),
    .captured_anchor0(captured_anchor0),
    .captured_anchor1(captured_anchor1),
    .captured_anchor2(captured_anchor2)
  );

  // Pixel input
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
  logic         gain_request;
  logic [11:0]  gain_request_row;
  logic         gain_request_buffer;
  logic [1:0]   gain_request_frame_id;
  logic [1:0]   gain_ready;
  logic [407:0] row_gains_0;
  logic [407:0] row_gains_1;
  logic         credit_return;
  logic         last_transfer;

  czc_pixel_input #(
    .GAIN_BUSY_CYCLES(GAIN_READ_EDGE)
  ) u_pixel_input (
    .clk                  (clk),
    .rst                  (rst),
    .pix_in_valid         (pix_in_valid),
    .pix_in_data          (pix_in_data),
    .pix_in_sor           (pix_in_sor),
    .pix_in_sof           (pix_in_sof),
    .pix_in_ready         (pix_in_ready),
    .cfg_width            (cfg_width),
    .cfg_height           (cfg_height),
    .cfg_bank             (cfg_bank),
    .in_pixel             (in_pixel),
    .push_valid           (push_valid),
    .push_drain           (push_drain),
    .push_above           (push_above),
    .push_slot            (push_slot),
    .push_word            (push_word),
    .push_last_word       (push_last_word),
    .push_tail            (push_tail),
    .store_valid          (store_valid),
    .store_slot           (store_slot),
    .store_word           (store_word),
    .store_commit         (store_commit),
    .store_tail           (store_tail),
    .store_depth          (store_depth),
    .store_restart        (store_restart),
    .tok_valid            (tok_valid),
    .tok_x                (tok_x),
    .tok_y                (tok_y),
    .tok_first            (tok_first),
    .tok_last_of_frame    (tok_last_of_frame),
    .tok_sof              (tok_sof),
    .tok_gain_buffer      (tok_gain_buffer),
    .frame_start          (frame_start),
    .frame_id             (frame_id),
    .frame_width          (frame_width),
    .frame_height         (frame_height),
    .frame_bank           (frame_bank),
    .frame_cut            (frame_cut),
    .frame_active         (frame_active),
    .event_early_sof      (event_early_sof),
    .event_long_frame     (event_long_frame),
    .event_framing        (event_framing),
    .gain_request         (gain_request),
    .gain_request_row     (gain_request_row),
    .gain_request_buffer  (gain_request_buffer),
    .gain_request_frame_id(gain_request_frame_id),
    .gain_ready           (gain_ready),
    .credit_return        (credit_return),
    .last_transfer        (last_transfer)
  );

  // Line buffers and window
  logic [(TAPS/3-1)*30-1:0] line_pixel;
  logic [3*TAPS*10-1:0]     window_pixel;
  logic [3*TAPS*12-1:0]     window_pixel3;

  czc_line_buffers #(.TAPS(TAPS)) u_line_buffers (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .in_pixel      (in_pixel),
    .push_valid    (push_valid),
    .push_drain    (push_drain),
    .push_slot     (push_slot),
    .push_word     (push_word),
    .push_last_word(push_last_word),
    .push_tail     (push_tail),
    .store_valid   (store_valid),
    .store_slot    (store_slot),
    .store_word    (store_word),
    .store_commit  (store_commit),
    .store_tail    (store_tail),
    .store_depth   (store_depth),
    .store_restart (store_restart),
    .line_pixel    (line_pixel)
  );

  czc_window #(.TAPS(TAPS)) u_window (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .push_valid   (push_valid),
    .push_drain   (push_drain),
    .push_above   (push_above),
    .in_pixel     (in_pixel),
    .line_pixel   (line_pixel),
    .window_pixel (window_pixel),
    .window_pixel3(window_pixel3)
  );

  // Coefficient path
  /* verilator lint_off UNUSEDSIGNAL */
  logic                 coef_valid;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3*TAPS*9-1:0]  coef;

  logic       role_row_start;
  logic       role_tile_start;
  logic       role_vertical;
  logic       role_side_refill;
  logic       role_side_free;
  logic       zone_valid;
  logic       zone_vertical;
  logic [5:0] zone_weight;
  logic       row_fetch_valid;
  logic [3:0] row_fetch_zone;
  logic [1:0] row_fetch_bank;
  logic       row_fetch_take;
  logic       vertical_fetch_valid;
  logic [3:0] vertical_fetch_zone;
  logic [1:0] vertical_fetch_bank;
  logic       vertical_fetch_take;
  logic       prefetch_flush;

  czc_zone_unit u_zone_unit (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .tok_valid           (tok_valid),
    .tok_x               (tok_x),
    .tok_y               (tok_y),
    .tok_first           (tok_first),
    .tok_last_of_frame   (tok_last_of_frame),
    .frame_start         (frame_start),
    .frame_id            (frame_id),
    .frame_width         (frame_width),
    .frame_height        (frame_height),
    .frame_bank          (frame_bank),
    .frame_cut           (frame_cut),
    .frame_active        (frame_active),
    .role_row_start      (role_row_start),
    .role_tile_start     (role_tile_start),
    .role_vertical       (role_vertical),
    .role_side_refill    (role_side_refill),
    .role_side_free      (role_side_free),
    .zone_valid          (zone_valid),
    .zone_vertical       (zone_vertical),
    .zone_weight         (zone_weight),
    .row_fetch_valid     (row_fetch_valid),
    .row_fetch_zone      (row_fetch_zone),
    .row_fetch_bank      (row_fetch_bank),
    .row_fetch_take      (row_fetch_take),
    .vertical_fetch_valid(vertical_fetch_valid),
    .vertical_fetch_zone (vertical_fetch_zone),
    .vertical_fetch_bank (vertical_fetch_bank),
    .vertical_fetch_take (vertical_fetch_take),
    .prefetch_flush      (prefetch_flush),
    .host_zm_req         (host_zm_req),
    .host_zm_write       (host_zm_write),
    .host_zm_addr        (host_zm_addr),
    .host_zm_wdata       (host_zm_wdata),
    .host_zm_done        (host_zm_done),
    .host_zm_refused     (host_zm_refused),
    .host_zm_rdata       (host_zm_rdata)
  );

  // The command unit addresses one kernel macro; a second one, at TAPS = 12, is
  // not reached by the host.
  localparam int KERNEL_HOST_BITS = (27 * TAPS > 256) ? 7 : 6;

  logic [KERNEL_HOST_BITS-1:0] kernel_host_addr;

  assign kernel_host_addr = KERNEL_HOST_BITS'(host_ks_addr);

  czc_kernel_unit #(.TAPS(TAPS)) u_kernel_unit (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .role_row_start      (role_row_start),
    .role_tile_start     (role_tile_start),
    .role_vertical       (role_vertical),
    .role_side_refill    (role_side_refill),
    .role_side_free      (role_side_free),
    .zone_valid          (zone_valid),
    .zone_vertical       (zone_vertical),
    .zone_weight         (zone_weight),
    .row_fetch_valid     (row_fetch_valid),
    .row_fetch_zone      (row_fetch_zone),
    .row_fetch_bank      (row_fetch_bank),
    .row_fetch_take      (row_fetch_take),
    .vertical_fetch_valid(vertical_fetch_valid),
    .vertical_fetch_zone (vertical_fetch_zone),
    .vertical_fetch_bank (vertical_fetch_bank),
    .vertical_fetch_take (vertical_fetch_take),
    .prefetch_flush      (prefetch_flush),
    .frame_start         (frame_start),
    .frame_id            (frame_id),
    .frame_bank          (frame_bank),
    .frame_active        (frame_active),
    .host_ks_req         (host_ks_req),
    .host_ks_write       (host_ks_write),
    .host_ks_addr        (kernel_host_addr),
    .host_ks_wdata       (host_ks_wdata),
    .host_ks_done        (host_ks_done),
    .host_ks_refused     (host_ks_refused),
    .host_ks_rdata       (host_ks_rdata),
    .coef_valid          (coef_valid),
    .coef                (coef)
  );

  // Gain buffers
  czc_gain_builder u_gain_builder (
    .clk                  (clk),
    .rst                  (rst),
    .scan_en              (scan_en),
    .frame_start          (frame_start),
    .frame_id             (frame_id),
    .frame_active         (frame_active),
    .captured_angle       (captured_angle),
    .captured_select      (captured_select),
    .captured_anchor0     (captured_anchor0),
    .captured_anchor1     (captured_anchor1),
    .captured_anchor2     (captured_anchor2),
    .angle_out_of_range   (event_angle_range),
    .gain_request         (gain_request),
    .gain_request_row     (gain_request_row),
    .gain_request_buffer  (gain_request_buffer),
    .gain_request_frame_id(gain_request_frame_id),
    .gain_ready           (gain_ready),
    .row_gains_0          (row_gains_0),
    .row_gains_1          (row_gains_1),
    .host_lm_req          (host_lm_req),
    .host_lm_write        (host_lm_write),
    .host_lm_addr         (host_lm_addr),
    .host_lm_wdata        (host_lm_wdata),
    .host_lm_done         (host_lm_done),
    .host_lm_refused      (host_lm_refused),
    .host_lm_rdata        (host_lm_rdata)
  );

  // Token flags beside the datapath, by the edge that loads them. The column and
  // gain buffer are kept until the gain interpolator has read them.
  logic [LATENCY-1:1]             stage_first;
  logic [LATENCY-1:1]             stage_sof;
  logic [LATENCY-1:1]             stage_last;
  logic [GAIN_READ_EDGE-1:1]      stage_valid;
  logic [GAIN_READ_EDGE-1:1][9:0] stage_x;
  logic [GAIN_READ_EDGE-1:1]      stage_buffer;

  always_ff @(posedge clk) begin
    stage_first  <= {stage_first[LATENCY-2:1], tok_first};
    stage_sof    <= {stage_sof[LATENCY-2:1], tok_sof};
    stage_last   <= {stage_last[LATENCY-2:1], tok_last_of_frame};
    stage_x      <= {stage_x[GAIN_READ_EDGE-2:1], tok_x};
    stage_buffer <= {stage_buffer[GAIN_READ_EDGE-2:1], tok_gain_buffer};
  end

  always_ff @(posedge clk) begin
    if (rst)
      stage_valid <= '0;
    else
      stage_valid <= {stage_valid[GAIN_READ_EDGE-2:1], tok_valid};
  end

  // Multiply array
  logic         sum_valid;
  logic [68:0]  sum;

  czc_mult_array #(.TAPS(TAPS)) u_mult_array (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .in_valid (stage_valid[WINDOW_EDGE]),
    .in_pixel (window_pixel),
    .in_pixel3(window_pixel3),
    .in_coef  (coef),
    .out_valid(sum_valid),
    .out_sum  (sum)
  );

  // Gains
  logic [407:0] row_gains;
  /* verilator lint_off UNUSEDSIGNAL */
  logic         gain_valid;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [23:0]  gain;

  assign row_gains = stage_buffer[GAIN_READ_EDGE-1] ? row_gains_1 : row_gains_0;

  czc_gain_interp u_gain_interp (
    .clk      (clk),
    .rst      (rst),
    .in_valid (stage_valid[GAIN_READ_EDGE-1]),
    .x        (stage_x[GAIN_READ_EDGE-1]),
    .row_gains(row_gains),
    .out_valid(gain_valid),
    .out_gain (gain)
  );

  logic        apply_valid;
  logic [29:0] apply_pixel;

  czc_gain_apply u_gain_apply (
    .clk      (clk),
    .rst      (rst),
    .in_valid (sum_valid),
    .in_sum   (sum),
    .in_gain  (gain),
    .out_valid(apply_valid),
    .out_pixel(apply_pixel)
  );

  // Padding to the output FIFO
  logic [PAD_STAGES:1]       pad_valid;
  logic [PAD_STAGES:1][29:0] pad_pixel;

  always_ff @(posedge clk) begin
    if (rst)
      pad_valid <= '0;
    else
      pad_valid <= {pad_valid[PAD_STAGES-1:1], apply_valid};
  end

  always_ff @(posedge clk) begin
    pad_pixel <= {pad_pixel[PAD_STAGES-1:1], apply_pixel};
  end

  // Output
  czc_output_fifo u_output_fifo (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .in_valid     (pad_valid[PAD_STAGES]),
    .in_pixel     (pad_pixel[PAD_STAGES]),
    .in_sor       (stage_first[LATENCY-1]),
    .in_sof       (stage_sof[LATENCY-1]),
    .in_last      (stage_last[LATENCY-1]),
    .pix_out_valid(pix_out_valid),
    .pix_out_data (pix_out_data),
    .pix_out_sor  (pix_out_sor),
    .pix_out_sof  (pix_out_sof),
    .pix_out_ready(pix_out_ready),
    .credit_return(credit_return),
    .last_transfer(last_transfer)
  );

endmodule
