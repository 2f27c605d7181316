// Unit testbench of the coefficient path (zone unit and kernel unit)
//
// A schedule of frames and tokens is built first, the way the pixel path issues
// them: rows back to back three cycles apart, drained last rows, next frames
// started before the drain, early starts of frame that cut a frame mid-row or in
// its row 0, and input stalls. Every token's coefficients are compared with a
// behavioural model of the zone, seam and blend rules on the tables as the host
// left them. A host process runs table commands all the time and checks the
// answers, the refusals and that each command finishes.
`timescale 1ns / 1ps

module czc_coef_path_tb;

  parameter int TAPS = 9;
  parameter bit LONG = 0;

  localparam int COEFFICIENTS = 3 * TAPS;
  localparam int KERNEL_BITS = 9 * COEFFICIENTS;
  localparam bit UPPER_MACRO = KERNEL_BITS > 256;
  localparam int HOST_BITS = UPPER_MACRO ? 7 : 6;
  localparam int MAX_CYCLES = 800000;
  localparam int MAX_FRAMES = 64;
  localparam int HOST_LIMIT = 64;

  logic clk = 1'b0;
  logic rst = 1'b1;

  // token and frame inputs
  logic        tok_valid;
  logic [9:0]  tok_x;
  logic [11:0] tok_y;
  logic        tok_first;
  logic        tok_last_of_frame;
  logic        frame_start;
  logic [1:0]  frame_id;
  logic [10:0] frame_width;
  logic [11:0] frame_height;
  logic [1:0]  frame_bank;
  logic        frame_cut;
  logic [3:0]  frame_active;

  // host ports
  logic         host_zm_req;
  logic         host_zm_write;
  logic [7:0]   host_zm_addr;
  logic [255:0] host_zm_wdata;
  logic         host_zm_done;
  logic         host_zm_refused;
  logic [255:0] host_zm_rdata;
  logic                 host_ks_req;
  logic                 host_ks_write;
  logic [HOST_BITS-1:0] host_ks_addr;
  logic [255:0]         host_ks_wdata;
  logic                 host_ks_done;
  logic                 host_ks_refused;
  logic [255:0]         host_ks_rdata;

  // between the units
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

  logic                   coef_valid;
  logic [KERNEL_BITS-1:0] coef;

  czc_zone_unit u_zone (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (1'b0),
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

  czc_kernel_unit #(.TAPS(TAPS)) u_kernel (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (1'b0),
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
    .host_ks_addr        (host_ks_addr),
    .host_ks_wdata       (host_ks_wdata),
    .host_ks_done        (host_ks_done),
    .host_ks_refused     (host_ks_refused),
    .host_ks_rdata       (host_ks_rdata),
    .coef_valid          (coef_valid),
    .coef                (coef)
  );

  always #0.5 clk = ~clk;

  // Results
  logic running = 1'b0;
  int passed = 0;
  int failed = 0;
  int cycle = 0;
  int refusals_seen = 0;
  int writes_done = 0;
  int writes_on_start = 0;

  task automatic fail(input string what);
    failed++;
    if (failed <= 20)
      $display("FAIL cycle %0d: %s", cycle, what);
  endtask

  // Random numbers: our own xorshift, so both simulators see the same test
  logic [31:0] random_state = 32'h2545f491;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(next_random() % limit);
  endfunction

  function automatic logic [255:0] random_word();
    logic [255:0] word;
    for (int i = 0; i < 8; i++)
      word[32*i +: 32] = next_random();
    return word;
  endfunction

  // Table model
  logic [255:0] zone_map [256];
  logic [255:0] kernel_lower [64];
  logic [255:0] kernel_upper [64];

  function automatic int zone_of(input int tx, input int ty);
    return int'(zone_map[ty][4*tx +: 4]);
  endfunction

  function automatic logic [KERNEL_BITS-1:0] kernel_of(input int bank, input int zone);
    logic [511:0] both;
    both = {kernel_upper[16*bank + zone], kernel_lower[16*bank + zone]};
    return both[KERNEL_BITS-1:0];
  endfunction

  // A kernel word with the extreme coefficients more often than chance
  function automatic logic [255:0] random_kernel();
    logic [255:0] word;
    word = random_word();
    for (int i = 0; i < 28; i++) begin
      case (random_below(10))
        0: word[9*i +: 9] = 9'h100;
        1: word[9*i +: 9] = 9'h0ff;
        2: word[9*i +: 9] = 9'h101;
        default: ;
      endcase
    end
    return word;
  endfunction

  // Zones in patches, with seams and corners of three and four zones
  task automatic random_zone_map();
    for (int ty = 0; ty < 256; ty++) begin
      for (int tx = 0; tx < 64; tx++) begin
        int pick;
        int zone;
        pick = random_below(100);
        if (pick < 35 && tx > 0)
          zone = zone_of(tx - 1, ty);
        else if (pick >= 35 && pick < 60 && ty > 0)
          zone = zone_of(tx, ty - 1);
        else
          zone = random_below(16);
        zone_map[ty][4*tx +: 4] = 4'(zone);
      end
    end
  endtask

  // Expected coefficients of the token at (x, y) of a frame with this bank
  function automatic logic [KERNEL_BITS-1:0] expected_coef(input int bank, input int x, input int y);
    int tx;
    int ty;
    int u;
    int v;
    int own;
    int other;
    int candidate;
    int distance;
    int w;
    logic [KERNEL_BITS-1:0] own_word;
    logic [KERNEL_BITS-1:0] other_word;
    logic [KERNEL_BITS-1:0] result;
    tx = x >> 4;
    u = x & 15;
    ty = y >> 4;
    v = y & 15;
    own = zone_of(tx, ty);
    other = own;
    w = 0;
    candidate = -1;
    distance = 0;
    if (u < 4 && tx > 0) begin
      candidate = zone_of(tx - 1, ty);
      distance = u;
    end
    else if (u >= 12 && tx < 63) begin
      candidate = zone_of(tx + 1, ty);
      distance = 15 - u;
    end
    if (candidate >= 0 && candidate != own) begin
      other = candidate;
      w = 28 - 8 * distance;
    end
    else begin
      candidate = -1;
      if (v < 4 && ty > 0) begin
        candidate = zone_of(tx, ty - 1);
        distance = v;
      end
      else if (v >= 12 && ty < 255) begin
        candidate = zone_of(tx, ty + 1);
        distance = 15 - v;
      end
      if (candidate >= 0 && candidate != own) begin
        other = candidate;
        w = 28 - 8 * distance;
      end
    end
    own_word = kernel_of(bank, own);
    other_word = kernel_of(bank, other);
    for (int i = 0; i < COEFFICIENTS; i++) begin
      int c_own;
      int c_other;
      int c;
      c_own = int'($signed(own_word[9*i +: 9]));
      c_other = int'($signed(other_word[9*i +: 9]));
      c = (c_own * (64 - w) + c_other * w + 32) >>> 6;
      result[9*i +: 9] = 9'(c);
    end
    return result;
  endfunction

  // Schedule: token, start of frame and frame records per cycle
  logic [32:0] token_plan [MAX_CYCLES];
  logic [9:0]  start_plan [MAX_CYCLES];
  int frame_width_of [MAX_FRAMES];
  int frame_height_of [MAX_FRAMES];
  int frame_bank_of [MAX_FRAMES];
  int frame_begin [MAX_FRAMES];
  int frame_until [MAX_FRAMES];
  int frame_tokens [MAX_FRAMES];
  int frames = 0;
  int schedule_end = 0;
  int last_token_cycle = 0;
  int input_end_cycle = 0;

  function automatic int stall(input int percent);
    if (random_below(100) < percent)
      return 1 + random_below(6);
    return 0;
  endfunction

  task automatic place_token(input int at, input int frame, input int x, input int y, input bit last);
    if (token_plan[at][32])
      $fatal(1, "schedule: two tokens at cycle %0d", at);
    token_plan[at] = {1'b1, x == 1, last, 10'(x), 12'(y), 8'(frame)};
    frame_tokens[frame]++;
    last_token_cycle = at;
    if (at > schedule_end)
      schedule_end = at;
  endtask

  task automatic place_start(input int at, input int frame, input bit cut);
    start_plan[at] = {1'b1, cut, 8'(frame)};
    frame_begin[frame] = at;
  endtask

  // One frame from its start of frame. cut_row < 0 keeps the frame whole;
  // cut_row = 0 cuts it during its input row 0 (no tokens), cut_x cycles after
  // its start or, for cut_x <= 0, that many cycles from the last token of the
  // frame before; otherwise output row cut_row - 1 stops after token cut_x. The
  // next frame's start is placed start_gap cycles after this frame's input
  // ends (or after the cut) and returned.
  task automatic place_frame(input int start, input int width, input int height, input int bank,
                             input int stall_percent, input int cut_row, input int cut_x,
                             input int start_gap, output int next_start);
    int at;
    int frame;
    bit cut_done;
    frame = frames;
    frames++;
    frame_width_of[frame] = width;
    frame_height_of[frame] = height;
    frame_bank_of[frame] = bank;
    frame_tokens[frame] = 0;
    cut_done = 1'b0;

    if (cut_row == 0) begin
      next_start = (cut_x > 0) ? start + cut_x : last_token_cycle + cut_x;
      frame_until[frame] = next_start + 32;
      return;
    end

    // rows made while the input streams, then the drained last row
    at = start + width + 2;
    if (frame > 0 && last_token_cycle + 3 > at)
      at = last_token_cycle + 3;
    for (int r = 0; r < height - 1 && !cut_done; r++) begin
      for (int x = 1; x <= width - 2; x++) begin
        place_token(at, frame, x, r, 1'b0);
        if (r == cut_row - 1 && x == cut_x) begin
          cut_done = 1'b1;
          break;
        end
        at = at + 1 + stall(stall_percent);
      end
      if (!cut_done)
        at = last_token_cycle + 3 + stall(stall_percent);
    end

    if (cut_done) begin
      next_start = last_token_cycle + 1 + start_gap;
      frame_until[frame] = next_start + 32;
      return;
    end

    input_end_cycle = last_token_cycle;
    next_start = input_end_cycle + 1 + start_gap;
    at = input_end_cycle + 4 + stall(stall_percent);
    for (int x = 1; x <= width - 2; x++) begin
      place_token(at, frame, x, height - 1, x == width - 2);
      at = at + 1 + stall(stall_percent);
    end
    frame_until[frame] = last_token_cycle + 12;
  endtask

  task automatic build_schedule();
    int start;
    for (int c = 0; c < MAX_CYCLES; c++) begin
      token_plan[c] = '0;
      start_plan[c] = '0;
    end

    start = 40;
    // short last tile, then a frame whose start comes before the drain
    place_start(start, 0, 1'b0);
    place_frame(start, 130, 35, 0, 3, -1, 0, 1, start);
    place_start(start, 1, 1'b0);
    place_frame(start, 142, 20, 1, 0, -1, 0, 0, start);
    // widest rows, cut in the middle of output row 9
    place_start(start, 2, 1'b0);
    place_frame(start, 1024, 24, 2, 0, 10, 500, 0, start);
    place_start(start, 3, 1'b1);
    place_frame(start, 300, 6, 3, 5, -1, 0, 2, start);
    // a frame cut in its row 0 while the one before still drains
    place_start(start, 4, 1'b0);
    place_frame(start, 200, 5, 0, 0, -1, 0, 3, start);
    place_start(start, 5, 1'b0);
    place_frame(start, 256, 10, 1, 0, 0, 90, 0, start);
    place_start(start, 6, 1'b1);
    place_frame(start, 128, 3, 2, 0, -1, 0, 2500, start);
    // after a blank long enough for zone map writes
    place_start(start, 7, 1'b0);
    place_frame(start, 146, 50, 3, 20, -1, 0, 5, start);
    place_start(start, 8, 1'b0);
    place_frame(start, 1010, 18, 0, 0, -1, 0, 0, start);
    place_start(start, 9, 1'b0);
    place_frame(start, 1023, 5, 0, 2, -1, 0, 1, start);
    place_start(start, 10, 1'b0);
    place_frame(start, 157, 2, 1, 0, -1, 0, 1500, start);
    // cut right after the last token of an output row, and at the first token
    place_start(start, 11, 1'b0);
    place_frame(start, 190, 30, 2, 0, 17, 188, 0, start);
    place_start(start, 12, 1'b1);
    place_frame(start, 222, 40, 3, 10, 2, 1, 1, start);
    place_start(start, 13, 1'b1);
    place_frame(start, 174, 33, 1, 0, -1, 0, 0, start);
    // right kernels of a last tile while the next frame, on another bank, waits
    place_start(start, 14, 1'b0);
    place_frame(start, 300, 3, 3, 0, -1, 0, 0, start);
    place_start(start, 15, 1'b0);
    place_frame(start, 142, 4, 0, 0, -1, 0, 0, start);
    place_start(start, 16, 1'b0);
    place_frame(start, 128, 2, 2, 0, -1, 0, 0, start);
    // cut two cycles after a tile start, with a kernel read in flight
    place_start(start, 17, 1'b0);
    place_frame(start, 256, 8, 3, 0, 3, 16, 2, start);
    // next frame cut in its row 0 during the last tile of the drain
    place_start(start, 18, 1'b1);
    place_frame(start, 200, 5, 1, 0, -1, 0, 1, start);
    place_start(start, 19, 1'b0);
    place_frame(start, 256, 10, 0, 0, 0, -6, 0, start);
    place_start(start, 20, 1'b1);
    place_frame(start, 150, 3, 2, 0, -1, 0, 400, start);
    // after a blank, a frame cut one cycle after its start
    place_start(start, 21, 1'b0);
    place_frame(start, 400, 6, 1, 0, 0, 1, 0, start);
    place_start(start, 22, 1'b1);
    place_frame(start, 144, 20, 3, 0, -1, 0, 0, start);
    // next frame cut in its row 0 on the cycle of the last drained token
    place_start(start, 23, 1'b0);
    place_frame(start, 256, 10, 0, 0, 0, 0, 0, start);
    place_start(start, 24, 1'b1);
    place_frame(start, 136, 2, 1, 0, -1, 0, 0, start);
    if (LONG) begin
      place_start(start, 25, 1'b0);
      place_frame(start, 128, 4095, 2, 0, -1, 0, 0, start);
    end
    schedule_end = schedule_end + 40;
  endtask

  // Start-of-frame and token drive, one plan entry per cycle
  logic [1:0] bank_of_id [4];

  task automatic drive_cycle();
    logic [32:0] plan;
    logic [9:0]  begin_plan;
    int frame;
    plan = token_plan[cycle];
    tok_valid <= plan[32];
    tok_first <= plan[31];
    tok_last_of_frame <= plan[30];
    tok_x <= plan[29:20];
    tok_y <= plan[19:8];

    begin_plan = start_plan[cycle];
    frame = int'(begin_plan[7:0]);
    frame_start <= begin_plan[9];
    frame_cut <= begin_plan[8];
    frame_id <= 2'(frame);
    frame_width <= 11'(frame_width_of[frame]);
    frame_height <= 12'(frame_height_of[frame]);
    frame_bank <= 2'(frame_bank_of[frame]);
    if (begin_plan[9])
      bank_of_id[frame % 4] <= 2'(frame_bank_of[frame]);

    for (int id = 0; id < 4; id++) begin
      logic active;
      active = 1'b0;
      for (int f = id; f < frames; f += 4)
        if (cycle >= frame_begin[f] && cycle <= frame_until[f])
          active = 1'b1;
      frame_active[id] <= active;
    end
  endtask

  // Coefficient check, four edges after the token is driven
  logic                   expect_valid [4];
  logic [KERNEL_BITS-1:0] expect_coef [4];
  int                     expect_x [4];
  int                     expect_y [4];
  int                     expect_frame [4];

  always @(posedge clk) begin
    logic [32:0] plan;
    int frame;
    if (running) begin
      if (coef_valid !== expect_valid[3])
        fail($sformatf("coef_valid %b, expected %b", coef_valid, expect_valid[3]));
      else if (expect_valid[3]) begin
        if (coef === expect_coef[3])
          passed++;
        else
          fail($sformatf("frame %0d token (%0d, %0d): coefficients differ", expect_frame[3], expect_x[3],
                         expect_y[3]));
      end
      for (int s = 3; s > 0; s--) begin
        expect_valid[s] = expect_valid[s-1];
        expect_coef[s] = expect_coef[s-1];
        expect_x[s] = expect_x[s-1];
        expect_y[s] = expect_y[s-1];
        expect_frame[s] = expect_frame[s-1];
      end
      plan = (cycle < MAX_CYCLES) ? token_plan[cycle] : '0;
      if (cycle < MAX_CYCLES)
        drive_cycle();
      frame = int'(plan[7:0]);
      expect_valid[0] = plan[32];
      expect_x[0] = int'(plan[29:20]);
      expect_y[0] = int'(plan[19:8]);
      expect_frame[0] = frame;
      if (plan[32])
        expect_coef[0] = expected_coef(frame_bank_of[frame], int'(plan[29:20]), int'(plan[19:8]));
      cycle++;
    end
  end

  // Control signals known in every cycle after reset (Icarus starts from X)
  logic control_unknown_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst && !control_unknown_seen
        && ((^{coef_valid, zone_valid, host_zm_done, host_zm_refused, host_ks_done, host_ks_refused,
               row_fetch_valid, row_fetch_take, vertical_fetch_valid, vertical_fetch_take, prefetch_flush,
               role_row_start, role_tile_start}) === 1'bx)) begin
      control_unknown_seen = 1'b1;
      fail("a control signal is unknown after reset");
    end
  end

  // Table writes as they reach the macros, with the refusal they should get
  logic zm_write_seen;
  logic zm_write_refusal;
  logic ks_write_seen;
  logic ks_write_refusal;

  always @(posedge clk) begin
    if (!rst) begin
      if (u_zone.zm_req && u_zone.zm_write) begin
        zm_write_seen <= 1'b1;
        zm_write_refusal <= |frame_active;
        if (!(|frame_active))
          zone_map[u_zone.zm_addr] = host_zm_wdata;
      end
      if (u_kernel.ks_req && u_kernel.ks_write) begin
        logic in_use;
        int bank;
        bank = int'(u_kernel.ks_addr[5:4]);
        in_use = frame_start && frame_bank == 2'(bank);
        for (int id = 0; id < 4; id++)
          if (frame_active[id] && bank_of_id[id] == 2'(bank) && !(frame_start && frame_id == 2'(id)))
            in_use = 1'b1;
        if (frame_start && bank == int'(frame_bank)) begin
          logic other_user;
          other_user = 1'b0;
          for (int id = 0; id < 4; id++)
            if (frame_active[id] && bank_of_id[id] == 2'(bank) && frame_id != 2'(id))
              other_user = 1'b1;
          if (!other_user)
            writes_on_start++;
        end
        ks_write_seen <= 1'b1;
        ks_write_refusal <= in_use;
        if (!in_use) begin
          if (UPPER_MACRO && u_kernel.ks_addr[HOST_BITS-1])
            kernel_upper[u_kernel.ks_addr[5:0]] = host_ks_wdata;
          else
            kernel_lower[u_kernel.ks_addr[5:0]] = host_ks_wdata;
        end
      end
    end
  end

  // Host commands, driven and sampled on the falling edge so that both
  // simulators see the same thing. A command started in the second half of a
  // cycle reaches the zone map in the next cycle and the kernel store in the
  // same cycle, when the port is free.
  task automatic wait_for_cycle(input int target);
    while (cycle < target)
      @(negedge clk);
  endtask

  task automatic zone_map_command(input bit write, input int addr, input logic [255:0] data);
    int waited;
    logic [255:0] model;
    host_zm_req <= 1'b1;
    host_zm_write <= write;
    host_zm_addr <= 8'(addr);
    host_zm_wdata <= data;
    zm_write_seen <= 1'b0;
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
    end while (!host_zm_done && waited < 1000);
    host_zm_req <= 1'b0;
    if (waited > HOST_LIMIT)
      fail($sformatf("zone map command took %0d cycles", waited));
    else if (write) begin
      if (!zm_write_seen)
        fail("zone map write answered without reaching the port");
      else if (host_zm_refused !== zm_write_refusal)
        fail($sformatf("zone map write to %0d: refused %b, expected %b", addr, host_zm_refused, zm_write_refusal));
      else
        passed++;
    end
    else begin
      model = zone_map[addr];
      if (host_zm_refused !== 1'b0 || host_zm_rdata !== model)
        fail($sformatf("zone map read of %0d", addr));
      else
        passed++;
    end
  endtask

  task automatic kernel_store_command(input bit write, input int addr, input logic [255:0] data);
    int waited;
    logic [255:0] model;
    host_ks_req <= 1'b1;
    host_ks_write <= write;
    host_ks_addr <= HOST_BITS'(addr);
    host_ks_wdata <= data;
    ks_write_seen <= 1'b0;
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
    end while (!host_ks_done && waited < 1000);
    host_ks_req <= 1'b0;
    if (waited > HOST_LIMIT)
      fail($sformatf("kernel store command took %0d cycles", waited));
    else if (write) begin
      if (!ks_write_seen)
        fail("kernel store write answered without reaching the port");
      else if (host_ks_refused !== ks_write_refusal)
        fail($sformatf("kernel store write to %0d: refused %b, expected %b", addr, host_ks_refused,
                       ks_write_refusal));
      else
        passed++;
    end
    else begin
      model = (addr >= 64) ? kernel_upper[addr - 64] : kernel_lower[addr];
      if (host_ks_refused !== 1'b0 || host_ks_rdata !== model)
        fail($sformatf("kernel store read of %0d", addr));
      else
        passed++;
    end
  endtask

  function automatic int random_kernel_address();
    int addr;
    addr = random_below(64);
    if (UPPER_MACRO && random_below(2) == 1)
      addr += 64;
    return addr;
  endfunction


  // How often the tight cases came up, and kernel registers loaded from an
  // empty next register
  int tokens_checked = 0;
  int tokens_blended = 0;
  int tokens_vertical = 0;
  int urgent_row_fetches = 0;
  int urgent_vertical_fetches = 0;
  int tight_row_starts = 0;
  int flushes = 0;
  int kernel_misses = 0;
  int last_tile_start = -10;

  always @(posedge clk) begin
    if (running) begin
      if (row_fetch_take && u_zone.head_urgent)
        urgent_row_fetches++;
      if (vertical_fetch_take && u_zone.vertical_head_now)
        urgent_vertical_fetches++;
      if (role_tile_start)
        last_tile_start = cycle;
      if (role_row_start && cycle - last_tile_start <= 3)
        tight_row_starts++;
      if (role_row_start && u_kernel.row_next_state != 2'd2)
        kernel_misses++;
      if (u_kernel.vertical_load && u_kernel.vertical_next_state != 2'd2)
        kernel_misses++;
      if (prefetch_flush)
        flushes++;
      if (zone_valid) begin
        tokens_checked++;
        if (zone_weight != 0)
          tokens_blended++;
        if (zone_weight != 0 && zone_vertical)
          tokens_vertical++;
      end
    end
  end

  // Tables loaded through the host ports before the first frame
  task automatic load_tables();
    logic [255:0] scratch [256];
    random_zone_map();
    for (int a = 0; a < 256; a++)
      scratch[a] = zone_map[a];
    // four different zones around the corner of tiles (2, 1) and (3, 2)
    scratch[1][4*2 +: 8] = 8'h21;
    scratch[2][4*2 +: 8] = 8'h43;
    for (int a = 0; a < 256; a++)
      zone_map_command(1'b1, a, scratch[a]);
    for (int a = 0; a < 64; a++)
      kernel_store_command(1'b1, a, random_kernel());
    if (UPPER_MACRO)
      for (int a = 64; a < 128; a++)
        kernel_store_command(1'b1, a, random_kernel());
  endtask

  initial begin
    tok_valid = 1'b0;
    tok_x = '0;
    tok_y = '0;
    tok_first = 1'b0;
    tok_last_of_frame = 1'b0;
    frame_start = 1'b0;
    frame_id = '0;
    frame_width = '0;
    frame_height = '0;
    frame_bank = '0;
    frame_cut = 1'b0;
    frame_active = '0;
    host_zm_req = 1'b0;
    host_zm_write = 1'b0;
    host_zm_addr = '0;
    host_zm_wdata = '0;
    host_ks_req = 1'b0;
    host_ks_write = 1'b0;
    host_ks_addr = '0;
    host_ks_wdata = '0;
    for (int s = 0; s < 4; s++)
      expect_valid[s] = 1'b0;
    for (int a = 0; a < 64; a++) begin
      kernel_lower[a] = '0;
      kernel_upper[a] = '0;
    end
    for (int a = 0; a < 256; a++)
      zone_map[a] = '0;

    build_schedule();
    repeat (4) @(posedge clk);
    rst <= 1'b0;
  end

  // Host traffic: the tables first, then the schedule runs and random commands
  // go on until it ends
  initial begin
    @(negedge rst);
    @(negedge clk);
    load_tables();
    running <= 1'b1;
    while (cycle < schedule_end) begin
      int pick;
      int gap;
      gap = random_below(12);
      repeat (gap) @(negedge clk);

      // In the blank before frame 7: new zone words for its tile rows, then a
      // zone map write that reaches the port with its start of frame.
      if (cycle > frame_until[6] + 20 && cycle < frame_begin[7] - 200) begin
        for (int a = 0; a < 4; a++) begin
          logic [255:0] word;
          word = random_word();
          word[4*a +: 8] = 8'h5a;
          zone_map_command(1'b1, a, word);
        end
        wait_for_cycle(frame_begin[7]);
        zone_map_command(1'b1, 200, random_word());
        continue;
      end

      // In the blank before frame 11: a kernel write to its bank with its start.
      // The kernel store takes a command in the cycle it is granted.
      if (cycle > frame_until[10] + 20 && cycle < frame_begin[11] - 200) begin
        wait_for_cycle(frame_begin[11] + 1);
        kernel_store_command(1'b1, 16 * frame_bank_of[11] + 5, random_kernel());
        continue;
      end

      pick = random_below(100);
      if (pick < 35)
        kernel_store_command(1'b0, random_kernel_address(), '0);
      else if (pick < 65) begin
        int addr;
        logic [255:0] word;
        addr = random_kernel_address();
        word = random_kernel();
        kernel_store_command(1'b1, addr, word);
        if (host_ks_refused)
          refusals_seen++;
        else
          writes_done++;
      end
      else if (pick < 85)
        zone_map_command(1'b0, random_below(256), '0);
      else begin
        int addr;
        logic [255:0] word;
        addr = random_below(256);
        word = zone_map[addr];
        word[4*random_below(64) +: 4] = 4'(random_below(16));
        zone_map_command(1'b1, addr, word);
        if (host_zm_refused)
          refusals_seen++;
        else
          writes_done++;
      end
    end
  end

  initial begin
    @(negedge rst);
    wait (cycle > schedule_end + 10);
    $display("frames %0d, host writes performed %0d, refused %0d, on a start of frame %0d", frames, writes_done,
             refusals_seen, writes_on_start);
    if (writes_on_start < 1)
      fail("the kernel write timed onto a start of frame missed it");
    $display("tokens %0d, blended %0d, vertical seam %0d", tokens_checked, tokens_blended, tokens_vertical);
    $display("rows started three cycles after a one-pixel tile %0d, urgent fetches %0d own and %0d vertical, flushes %0d",
             tight_row_starts, urgent_row_fetches, urgent_vertical_fetches, flushes);
    if (kernel_misses != 0)
      fail($sformatf("%0d kernel register loads found no kernel", kernel_misses));
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "coefficient path test failed");
    $finish;
  end

  initial begin
    #(2.0 * MAX_CYCLES + 400000);
    $fatal(1, "watchdog");
  end

endmodule
