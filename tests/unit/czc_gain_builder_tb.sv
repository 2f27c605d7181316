// Unit testbench of czc_gain_builder with czc_chain in front of it
module czc_gain_builder_tb;

  logic clk;
  logic rst;
  int   seed;

  initial begin
    clk  = 1'b0;
    seed = 1;
    if ($value$plusargs("seed=%d", seed))
      $display("seed %0d", seed);
    forever #500 clk = ~clk;
  end

  // chain and configuration
  logic [11:0]  chain_in_angle;
  logic [1:0]   chain_in_slot;
  logic         chain_in_sync;
  logic [11:0]  chain_out_angle;
  logic [1:0]   chain_out_slot;
  logic         chain_out_sync;
  logic [11:0]  cfg_anchor [3];
  logic [11:0]  captured_angle;
  logic [1:0]   captured_select;
  logic [11:0]  captured_anchor0;
  logic [11:0]  captured_anchor1;
  logic [11:0]  captured_anchor2;

  // frames and rows
  logic         frame_start;
  logic [1:0]   frame_id;
  logic [3:0]   frame_active;
  logic         gain_request;
  logic [11:0]  gain_request_row;
  logic         gain_request_buffer;
  logic [1:0]   gain_request_frame_id;
  logic [1:0]   gain_ready;
  logic [407:0] row_gains_0;
  logic [407:0] row_gains_1;

  // host port
  logic         host_lm_req;
  logic         host_lm_write;
  logic [7:0]   host_lm_addr;
  logic [255:0] host_lm_wdata;
  logic         host_lm_done;
  logic         host_lm_refused;
  logic [255:0] host_lm_rdata;

  czc_chain u_chain (
    .clk             (clk),
    .rst             (rst),
    .chain_in_angle  (chain_in_angle),
    .chain_in_slot   (chain_in_slot),
    .chain_in_sync   (chain_in_sync),
    .chain_out_angle (chain_out_angle),
    .chain_out_slot  (chain_out_slot),
    .chain_out_sync  (chain_out_sync),
    .cfg_anchor0     (cfg_anchor[0]),
    .cfg_anchor1     (cfg_anchor[1]),
    .cfg_anchor2     (cfg_anchor[2]),
    .captured_angle  (captured_angle),
    .captured_select (captured_select),
    .captured_anchor0(captured_anchor0),
    .captured_anchor1(captured_anchor1),
    .captured_anchor2(captured_anchor2)
  );

  czc_gain_builder u_gain (
    .clk                  (clk),
    .rst                  (rst),
    .scan_en              (1'b0),
    .frame_start          (frame_start),
    .frame_id             (frame_id),
    .frame_active         (frame_active),
    .captured_angle       (captured_angle),
    .captured_select      (captured_select),
    .captured_anchor0     (captured_anchor0),
    .captured_anchor1     (captured_anchor1),
    .captured_anchor2     (captured_anchor2),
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

  // results
  int passed;
  int failed;

  task automatic check(input logic condition, input string what);
    if (condition) begin
      passed = passed + 1;
    end
    else begin
      failed = failed + 1;
      if (failed <= 40)
        $display("FAIL at %0t: %s", $time, what);
    end
  endtask

  // reference
  logic [255:0] map [256];

  function automatic int reference_weight(input int angle, input int select,
                                          input int anchor0, input int anchor1, input int anchor2);
    int anchors [3];
    int low;
    int high;
    int numerator;
    int denominator;
    anchors[0] = anchor0;
    anchors[1] = anchor1;
    anchors[2] = anchor2;
    case (select)
      0: begin
        low = anchors[0];
        high = anchors[1];
      end
      1: begin
        low = anchors[1];
        high = anchors[2];
      end
      2: begin
        low = anchors[2];
        high = anchors[0];
      end
      default: begin
        low = anchors[0];
        high = anchors[0];
      end
    endcase
    numerator   = angle - low;
    denominator = high - low;
    if (denominator == 0)
      return 0;
    if (denominator < 0) begin
      numerator   = -numerator;
      denominator = -denominator;
    end
    if (numerator <= 0)
      return 0;
    if (numerator >= denominator)
      return 256;
    return (256 * numerator) / denominator;
  endfunction

  function automatic int slot_of(input int select, input int which);
    case (select)
      0: return which;
      1: return which + 1;
      2: return which ? 0 : 2;
      default: return 0;
    endcase
  endfunction

  function automatic int grid_gain(input int slot, input int column, input int grid_row, input int color);
    logic [255:0] word;
    int first;
    word  = map[80 * slot + 2 * grid_row + ((column >= 10) ? 1 : 0)];
    first = (column >= 10) ? 10 : 0;
    return int'(word[(column - first) * 24 + (2 - color) * 8 +: 8]);
  endfunction

  function automatic int reference_gain(input int row, input int weight, input int slot0, input int slot1,
                                        input int column, input int color);
    int k;
    int f;
    int k1;
    int t0;
    int t1;
    k = row >> 6;
    f = row & 63;
    if (k >= 39) begin
      k = 39;
      f = 0;
    end
    k1 = (k + 1 > 39) ? 39 : k + 1;
    t0 = grid_gain(slot0, column, k, color) * (64 - f) + grid_gain(slot0, column, k1, color) * f;
    t1 = grid_gain(slot1, column, k, color) * (64 - f) + grid_gain(slot1, column, k1, color) * f;
    return (t0 * (256 - weight) + t1 * weight + 8192) >> 14;
  endfunction

  // frame records as the bench expects them
  int frame_weight [4];
  int frame_select [4];

  // host port
  task automatic host_access(input logic write, input logic [7:0] addr, input logic [255:0] wdata,
                             output logic refused, output logic [255:0] rdata);
    int cycles;
    host_lm_req   = 1'b1;
    host_lm_write = write;
    host_lm_addr  = addr;
    host_lm_wdata = wdata;
    cycles = 0;
    @(posedge clk);
    while (!host_lm_done && (cycles < 2000)) begin
      @(posedge clk);
      cycles = cycles + 1;
    end
    refused = host_lm_refused;
    rdata   = host_lm_rdata;
    check(cycles < 2000, "host access never done");
    #1;
    host_lm_req   = 1'b0;
    host_lm_write = 1'b0;
  endtask

  task automatic host_write(input logic [7:0] addr, input logic [255:0] wdata, input logic expect_refused);
    logic refused;
    logic [255:0] rdata;
    host_access(1'b1, addr, wdata, refused, rdata);
    check(refused === expect_refused,
          $sformatf("host write to %0d refused %0d, expected %0d (active %b)", addr, refused, expect_refused, frame_active));
    if (!refused)
      map[addr] = wdata;
  endtask

  task automatic host_read_check(input logic [7:0] addr);
    logic refused;
    logic [255:0] rdata;
    host_access(1'b0, addr, 256'd0, refused, rdata);
    check(!refused && (rdata === map[addr]), $sformatf("host read of %0d", addr));
  endtask

  function automatic logic [255:0] random_word();
    return {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
  endfunction

  // chain sync, sampled on the next edge
  task automatic chain_sync(input int angle, input int select);
    chain_in_angle = 12'(angle);
    chain_in_slot  = 2'(select);
    chain_in_sync  = 1'b1;
    @(posedge clk);
    #1;
    chain_in_sync  = 1'b0;
    chain_in_angle = 12'($urandom);
    chain_in_slot  = 2'($urandom);
  endtask

  // frame start pulse for one cycle from now
  task automatic start_frame(input int id);
    frame_start = 1'b1;
    frame_id    = 2'(id);
    @(posedge clk);
    #1;
    frame_start = 1'b0;
    frame_id    = 2'($urandom);
  endtask

  // row requests and checks
  int max_row_cycles;
  int max_first_row_cycles;
  int rows_checked;

  task automatic request_row(input int row, input int buffer, input int id);
    gain_request          = 1'b1;
    gain_request_row      = 12'(row);
    gain_request_buffer   = 1'(buffer);
    gain_request_frame_id = 2'(id);
    @(posedge clk);
    #1;
    gain_request          = 1'b0;
    gain_request_row      = 12'($urandom);
    gain_request_buffer   = 1'($urandom);
    gain_request_frame_id = 2'($urandom);
  endtask

  task automatic check_row(input int row, input int buffer, input int id, input string name);
    logic [407:0] gains;
    int errors;
    int expected;
    gains  = buffer ? row_gains_1 : row_gains_0;
    errors = 0;
    for (int column = 0; column < 17; column++) begin
      for (int color = 0; color < 3; color++) begin
        expected = reference_gain(row, frame_weight[id], slot_of(frame_select[id], 0), slot_of(frame_select[id], 1),
                                  column, color);
        if (int'(gains[(column * 3 + color) * 8 +: 8]) != expected) begin
          errors = errors + 1;
          if (errors == 1)
            $display("  row %0d column %0d color %0d: %0d, expected %0d (weight %0d select %0d)", row, column, color,
                     gains[(column * 3 + color) * 8 +: 8], expected, frame_weight[id], frame_select[id]);
        end
      end
    end
    check(errors == 0, $sformatf("%s: row %0d buffer %0d has %0d wrong gains", name, row, buffer, errors));
    rows_checked = rows_checked + 1;
  endtask

  // Requests a row and waits for it; returns the cycles from request to ready
  task automatic build_row(input int row, input int buffer, input int id, input string name, output int cycles);
    request_row(row, buffer, id);
    cycles = 1;
    check(gain_ready[buffer] === 1'b0, $sformatf("%s: ready not cleared by the request", name));
    while ((gain_ready[buffer] !== 1'b1) && (cycles < 1000)) begin
      @(posedge clk);
      #1;
      cycles = cycles + 1;
    end
    check(cycles < 1000, $sformatf("%s: row %0d never ready", name, row));
    if (cycles > max_row_cycles)
      max_row_cycles = cycles;
    check(cycles <= 100, $sformatf("%s: row %0d took %0d cycles", name, row, cycles));
    check_row(row, buffer, id, name);
  endtask

  // A frame whose chain values were sent before; checks its weight and first row
  task automatic frame_with_first_row(input int id, input int row, input int buffer, input int angle, input int select,
                                      input logic use_anchors, input string name);
    int cycles;
    frame_weight[id] = use_anchors ? reference_weight(angle, select, cfg_anchor[0], cfg_anchor[1], cfg_anchor[2]) : 0;
    frame_select[id] = select;
    // row request in the frame-start cycle
    frame_start           = 1'b1;
    frame_id              = 2'(id);
    gain_request          = 1'b1;
    gain_request_row      = 12'(row);
    gain_request_buffer   = 1'(buffer);
    gain_request_frame_id = 2'(id);
    @(posedge clk);
    #1;
    frame_start  = 1'b0;
    gain_request = 1'b0;
    cycles = 1;
    while ((gain_ready[buffer] !== 1'b1) && (cycles < 1000)) begin
      @(posedge clk);
      #1;
      cycles = cycles + 1;
    end
    if (cycles > max_first_row_cycles)
      max_first_row_cycles = cycles;
    check(cycles <= 120, $sformatf("%s: first row took %0d cycles", name, cycles));
    check(u_gain.weight[id] == 9'(frame_weight[id]),
          $sformatf("%s: weight %0d, expected %0d (angle %0d select %0d anchors %0d %0d %0d)", name, u_gain.weight[id],
                    frame_weight[id], angle, select, cfg_anchor[0], cfg_anchor[1], cfg_anchor[2]));
    check_row(row, buffer, id, name);
  endtask

  // tests

  task automatic test_load_map();
    frame_active = 4'd0;
    for (int a = 0; a < 256; a++)
      host_write(8'(a), random_word(), 1'b0);
    for (int i = 0; i < 40; i++)
      host_read_check(8'($urandom));
  endtask

  task automatic test_weights();
    int angle;
    int select;
    for (int round = 0; round < 400; round++) begin
      case (round % 8)
        0: begin
          cfg_anchor[0] = 12'($urandom);
          cfg_anchor[1] = cfg_anchor[0];
          cfg_anchor[2] = 12'($urandom);
        end
        1: begin
          cfg_anchor[0] = 12'($urandom_range(2000, 4095));
          cfg_anchor[1] = 12'($urandom_range(0, 1999));
          cfg_anchor[2] = 12'($urandom);
        end
        2: begin
          cfg_anchor[0] = 12'd0;
          cfg_anchor[1] = 12'd4095;
          cfg_anchor[2] = 12'd2048;
        end
        3: begin
          cfg_anchor[0] = 12'd4095;
          cfg_anchor[1] = 12'd0;
          cfg_anchor[2] = 12'd1;
        end
        default: begin
          cfg_anchor[0] = 12'($urandom);
          cfg_anchor[1] = 12'($urandom);
          cfg_anchor[2] = 12'($urandom);
        end
      endcase
      select = (round % 8 == 0) ? 0 : $urandom_range(0, 3);
      case ($urandom_range(0, 5))
        0: angle = cfg_anchor[slot_of(select, 0)];
        1: angle = cfg_anchor[slot_of(select, 1)];
        2: angle = (cfg_anchor[slot_of(select, 0)] + 1) % 4096;
        3: angle = (cfg_anchor[slot_of(select, 1)] + 4095) % 4096;
        default: angle = $urandom_range(0, 4095);
      endcase
      chain_sync(angle, select);
      repeat ($urandom_range(1, 3)) @(posedge clk);
      #1;
      frame_with_first_row(round % 4, $urandom_range(0, 4095), round % 2, angle, select, 1'b1,
                           $sformatf("weight round %0d", round));
    end
  endtask

  task automatic test_rows();
    int cycles;
    int rows [12];
    rows[0] = 0;
    rows[1] = 63;
    rows[2] = 64;
    rows[3] = 65;
    rows[4] = 2431;
    rows[5] = 2432;
    rows[6] = 2495;
    rows[7] = 2496;
    rows[8] = 2497;
    rows[9] = 2560;
    rows[10] = 4095;
    rows[11] = 127;
    for (int frame = 0; frame < 8; frame++) begin
      int id;
      int angle;
      int select;
      id     = frame % 4;
      angle  = $urandom_range(0, 4095);
      select = $urandom_range(0, 3);
      chain_sync(angle, select);
      @(posedge clk);
      #1;
      frame_with_first_row(id, 0, 0, angle, select, 1'b1, $sformatf("rows frame %0d", frame));
      for (int r = 0; r < 40; r++) begin
        int row;
        row = (r < 12) ? rows[r] : $urandom_range(0, 4095);
        build_row(row, (r + 1) % 2, id, $sformatf("rows frame %0d", frame), cycles);
        repeat ($urandom_range(0, 3)) @(posedge clk);
        #1;
      end
    end
  endtask

  // A new request aborts the build; the other buffer keeps its row
  task automatic test_abort();
    int cycles;
    logic [407:0] kept;
    for (int round = 0; round < 60; round++) begin
      int first_row;
      int first_buffer;
      int second_row;
      int second_buffer;
      int wait_cycles;
      first_row     = $urandom_range(0, 4095);
      first_buffer  = $urandom_range(0, 1);
      second_row    = $urandom_range(0, 4095);
      second_buffer = (round % 3 == 0) ? first_buffer : 1 - first_buffer;
      wait_cycles   = (round < 40) ? round * 2 : $urandom_range(0, 90);
      request_row(first_row, first_buffer, 0);
      repeat (wait_cycles) @(posedge clk);
      #1;
      build_row(second_row, second_buffer, 0, $sformatf("abort round %0d", round), cycles);
      if (second_buffer != first_buffer) begin
        if (wait_cycles < 60)
          check(gain_ready[first_buffer] === 1'b0, $sformatf("abort round %0d: aborted row marked ready", round));
        else if (gain_ready[first_buffer] === 1'b1)
          check_row(first_row, first_buffer, 0, $sformatf("abort round %0d, first row", round));
      end
      repeat (5) @(posedge clk);
      #1;
    end
    // a buffer that no request names keeps its row
    build_row(100, 0, 0, "keep", cycles);
    kept = row_gains_0;
    for (int r = 0; r < 10; r++)
      build_row($urandom_range(0, 4095), 1, 0, "keep", cycles);
    check(row_gains_0 === kept && gain_ready[0] === 1'b1, "keep: other buffer changed");
  endtask

  // Host reads while rows are built, and rows built back to back
  task automatic test_host_during_rows();
    int cycles;
    for (int round = 0; round < 30; round++) begin
      fork
        build_row($urandom_range(0, 4095), round % 2, 1, $sformatf("host during rows %0d", round), cycles);
        begin
          repeat ($urandom_range(0, 40)) @(posedge clk);
          #1;
          host_read_check(8'($urandom));
          host_read_check(8'($urandom));
        end
      join
    end
  endtask

  // Writes are refused to a slot that an active frame's pair contains, and
  // during the frame-start cycle to the pair being taken
  task automatic test_refusal();
    logic [1:0] select_of [4];
    for (int round = 0; round < 60; round++) begin
      // give each frame id a pair
      frame_active = 4'd0;
      for (int id = 0; id < 4; id++) begin
        select_of[id] = 2'($urandom_range(0, 3));
        chain_sync($urandom, select_of[id]);
        @(posedge clk);
        #1;
        start_frame(id);
        repeat (14) @(posedge clk);
        #1;
      end
      frame_active = 4'($urandom);
      for (int pick = 0; pick < 10; pick++) begin
        logic       in_use;
        logic [7:0] addr;
        int         slot;
        case (pick)
          0: addr = 8'd0;
          1: addr = 8'd79;
          2: addr = 8'd80;
          3: addr = 8'd159;
          4: addr = 8'd160;
          5: addr = 8'd239;
          6: addr = 8'd240;
          7: addr = 8'd255;
          default: addr = 8'($urandom);
        endcase
        slot   = (addr < 80) ? 0 : (addr < 160) ? 1 : (addr < 240) ? 2 : 3;
        in_use = 1'b0;
        for (int id = 0; id < 4; id++)
          if (frame_active[id] && ((slot_of(select_of[id], 0) == slot) || (slot_of(select_of[id], 1) == slot)))
            in_use = 1'b1;
        host_write(addr, random_word(), (slot == 3) ? 1'b0 : in_use);
        host_read_check(addr);
      end
    end
    // a write in the frame-start cycle to a slot the starting frame takes
    frame_active = 4'd0;
    for (int round = 0; round < 12; round++) begin
      logic refused;
      logic [255:0] rdata;
      logic [255:0] word;
      int select;
      int slot;
      select = round % 3;
      chain_sync($urandom, select);
      @(posedge clk);
      #1;
      slot = slot_of(select, round % 2);
      word = random_word();
      host_lm_req   = 1'b1;
      host_lm_write = 1'b1;
      host_lm_addr  = 8'(80 * slot + $urandom_range(0, 79));
      host_lm_wdata = word;
      frame_start   = 1'b1;
      frame_id      = 2'd2;
      frame_active  = 4'b0100;
      @(posedge clk);
      #1;
      frame_start = 1'b0;
      while (!host_lm_done) begin
        @(posedge clk);
        #1;
      end
      check(host_lm_refused === 1'b1, $sformatf("frame-start write round %0d not refused", round));
      host_lm_req = 1'b0;
      @(posedge clk);
      #1;
      frame_active = 4'd0;
      host_read_check(host_lm_addr);
    end
  endtask

  // Which frame takes a sync sent k cycles before its start of frame is
  // accepted: a sync sampled on edge n or earlier, never one on edge n+1.
  task automatic test_sync_timing();
    int old_angle;
    int new_angle;
    int expected;
    cfg_anchor[0] = 12'd0;
    cfg_anchor[1] = 12'd4000;
    cfg_anchor[2] = 12'd100;
    for (int distance = -1; distance <= 4; distance++) begin
      old_angle = $urandom_range(0, 1999);
      new_angle = $urandom_range(2000, 3999);
      chain_sync(old_angle, 0);
      repeat (4) @(posedge clk);
      #1;
      // The sync is sampled on edge n - distance, the start of frame on edge n,
      // and frame_start is high in the cycle after edge n.
      if (distance > 0) begin
        chain_in_angle = 12'(new_angle);
        chain_in_slot  = 2'd0;
        chain_in_sync  = 1'b1;
        @(posedge clk);
        #1;
        chain_in_sync = 1'b0;
        repeat (distance) @(posedge clk);
        #1;
      end
      else begin
        @(posedge clk);
        #1;
        if (distance == 0) begin
          chain_in_angle = 12'(new_angle);
          chain_in_slot  = 2'd0;
          chain_in_sync  = 1'b1;
        end
        @(posedge clk);
        #1;
        chain_in_sync = 1'b0;
      end
      expected = (distance >= 0) ? new_angle : old_angle;
      if (distance < 0) begin
        chain_in_angle = 12'(new_angle);
        chain_in_sync  = 1'b1;
      end
      frame_with_first_row(3, $urandom_range(0, 4095), 1, expected, 0, 1'b1, $sformatf("sync %0d cycles before", distance));
      chain_in_sync = 1'b0;
    end
  endtask

  // Frames cut in row 0, with starts 1 to 14 cycles apart: the last frame
  // gets its own weight in time
  task automatic test_quick_frames();
    int angle;
    int select;
    for (int gap = 1; gap <= 14; gap++) begin
      cfg_anchor[0] = 12'($urandom);
      cfg_anchor[1] = 12'($urandom);
      cfg_anchor[2] = 12'($urandom);
      chain_sync($urandom_range(0, 4095), $urandom_range(0, 3));
      @(posedge clk);
      #1;
      angle  = $urandom_range(0, 4095);
      select = $urandom_range(0, 2);
      chain_sync(angle, select);
      start_frame(gap % 4);
      repeat (gap - 1) @(posedge clk);
      #1;
      frame_with_first_row((gap + 1) % 4, $urandom_range(0, 4095), gap % 2, angle, select, 1'b1,
                           $sformatf("frames %0d cycles apart", gap));
    end
  endtask

  // A core reset in mid-build: no ready row, and the captured values are zero
  task automatic test_reset();
    for (int round = 0; round < 8; round++) begin
      cfg_anchor[0] = 12'($urandom);
      cfg_anchor[1] = 12'($urandom);
      cfg_anchor[2] = 12'($urandom);
      chain_sync($urandom_range(0, 4095), $urandom_range(0, 2));
      @(posedge clk);
      #1;
      request_row($urandom_range(0, 4095), round % 2, 0);
      repeat (round * 9) @(posedge clk);
      #1;
      rst = 1'b1;
      repeat (16) @(posedge clk);
      #1;
      rst = 1'b0;
      check(gain_ready === 2'b00, $sformatf("reset round %0d: rows ready after reset", round));
      check(captured_angle === 12'd0 && captured_select === 2'd0 && captured_anchor0 === 12'd0
            && captured_anchor1 === 12'd0 && captured_anchor2 === 12'd0, "captured values after reset");
      check(chain_out_angle === 12'd0 && chain_out_slot === 2'd0 && chain_out_sync === 1'b0, "chain after reset");
      // the first frame after the reset gets weight 0
      frame_with_first_row(round % 4, $urandom_range(0, 4095), 0, 0, 0, 1'b0, $sformatf("reset round %0d", round));
      host_read_check(8'($urandom));
    end
  endtask

  initial begin
    passed                = 0;
    failed                = 0;
    max_row_cycles        = 0;
    max_first_row_cycles  = 0;
    rows_checked          = 0;
    rst                   = 1'b1;
    chain_in_angle        = 12'd0;
    chain_in_slot         = 2'd0;
    chain_in_sync         = 1'b0;
    cfg_anchor[0]         = 12'd0;
    cfg_anchor[1]         = 12'd0;
    cfg_anchor[2]         = 12'd0;
    frame_start           = 1'b0;
    frame_id              = 2'd0;
    frame_active          = 4'd0;
    gain_request          = 1'b0;
    gain_request_row      = 12'd0;
    gain_request_buffer   = 1'b0;
    gain_request_frame_id = 2'd0;
    host_lm_req           = 1'b0;
    host_lm_write         = 1'b0;
    host_lm_addr          = 8'd0;
    host_lm_wdata         = 256'd0;
    void'($urandom(seed));
    repeat (16) @(posedge clk);
    #1;
    rst = 1'b0;

    test_load_map();
    test_weights();
    test_rows();
    test_abort();
    test_host_during_rows();
    test_refusal();
    test_sync_timing();
    test_quick_frames();
    test_reset();

    $display("rows checked %0d, longest row %0d cycles, longest first row %0d cycles",
             rows_checked, max_row_cycles, max_first_row_cycles);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #(64'd200_000_000);
    $display("FAIL: watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
