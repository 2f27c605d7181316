// Smoke test of the whole czc: tables over AHB, small frames, latency and drain timing
`timescale 1ns/1ps

module czc_smoke_tb #(parameter int TAPS = 9);

  localparam int ROWS = TAPS / 3;
  localparam int MAX_ITEMS = 32768;
  localparam int MAX_OUT = 8192;
  localparam int MAX_FRAMES = 64;
  localparam int LATENCY = 12;

  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_n;
  logic        hresetn;
  logic [11:0] chain_in_angle;
  logic [1:0]  chain_in_slot;
  logic        chain_in_sync;
  logic [11:0] chain_out_angle;
  logic [1:0]  chain_out_slot;
  logic        chain_out_sync;
  logic        pix_in_valid;
  logic [29:0] pix_in_data;
  logic        pix_in_sor;
  logic        pix_in_sof;
  logic        pix_in_ready;
  logic        pix_out_valid;
  logic [29:0] pix_out_data;
  logic        pix_out_sor;
  logic        pix_out_sof;
  logic        pix_out_ready;
  logic        ahb_hsel;
  logic [15:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic        ahb_hready;
  logic [31:0] ahb_hwdata;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        scan_en;
  logic        scan_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  always #0.5 clk = ~clk;
  always #1.25 hclk = ~hclk;

  czc #(.TAPS(TAPS)) dut (.*);

  assign ahb_hready = ahb_hreadyout;

  int failures = 0;

  task automatic fail(input string reason);
    failures++;
    if (failures <= 20)
      $display("SMOKE FAIL: %s", reason);
  endtask

  // Edge counter: a process woken by an edge reads the number of that edge
  longint cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // Input items and their transfer edges
  logic [29:0] item_data [MAX_ITEMS];
  logic        item_sor [MAX_ITEMS];
  logic        item_sof [MAX_ITEMS];
  longint      item_edge [MAX_ITEMS];
  int          item_gap [MAX_ITEMS];
  int          item_count = 0;
  int          item_next = 0;
  int          gap_count = 0;

  // An item with a gap is presented that many cycles after the previous transfer
  assign pix_in_valid = (item_next < item_count) & (gap_count == 0);
  assign pix_in_data = item_data[item_next];
  assign pix_in_sor = item_sor[item_next];
  assign pix_in_sof = item_sof[item_next];

  always @(posedge clk) begin
    if (pix_in_valid & pix_in_ready) begin
      item_edge[item_next] <= cycle;
      item_next <= item_next + 1;
      gap_count <= item_gap[item_next + 1];
    end
    else if (gap_count != 0) begin
      gap_count <= gap_count - 1;
    end
  end

  // Output transfers
  logic [31:0] out_word [MAX_OUT];
  longint      out_edge [MAX_OUT];
  int          out_count = 0;
  logic        random_ready = 1'b0;
  logic        hold_ready = 1'b0;

  always @(posedge clk) begin
    if (pix_out_valid & pix_out_ready) begin
      out_word[out_count] <= {pix_out_sof, pix_out_sor, pix_out_data};
      out_edge[out_count] <= cycle;
      out_count <= out_count + 1;
    end
    pix_out_ready <= hold_ready ? 1'b0 : random_ready ? 1'($urandom_range(0, 1)) : 1'b1;
  end

  // Expected outputs, in order
  logic [31:0] expect_word [MAX_OUT];
  longint      expect_edge [MAX_OUT];
  int          expect_count = 0;

  // Kernel of zone 0, bank 0. The stand-in kernel unit repeats the 256-bit word
  // where a wider kernel needs more.
  logic [255:0] kernel_word;
  logic [511:0] kernel_pair;

  assign kernel_pair = {kernel_word, kernel_word};

  function automatic int coefficient(input int color, input int tap);
    return int'($signed(kernel_pair[(color*TAPS + tap)*9 +: 9]));
  endfunction

  // The command unit reaches only the first kernel macro, so with two the second
  // is loaded directly. The kernel unit takes its first 68 bits after the first
  // macro's 256.
  logic load_upper = 1'b0;

  if (TAPS > 9) begin : upper_kernel
    always @(posedge load_upper)
      dut.u_kernel_unit.two_macros.u_kernel_ram_hi.u_macro.memory[0] = kernel_word;
  end

  task automatic load_upper_kernel();
    load_upper = 1'b1;
    #0.1;
  endtask

  // AHB master, one transfer at a time. Inputs change just after an edge and
  // responses are read just before one.
  task automatic ahb_transfer(input logic [15:0] address, input logic write, input logic [31:0] data,
                              output logic [31:0] read_data, output logic error);
    logic ready;
    @(posedge hclk);
    #0.1;
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
    do begin
      @(negedge hclk);
      ready = ahb_hreadyout;
      @(posedge hclk);
    end while (!ready);
    #0.1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = data;
    do begin
      @(negedge hclk);
      ready = ahb_hreadyout;
      read_data = ahb_hrdata;
      error = ahb_hresp;
      @(posedge hclk);
    end while (!ready);
  endtask

  task automatic ahb_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic error;
    ahb_transfer(address, 1'b1, data, unused, error);
    if (error)
      fail($sformatf("AHB write of 0x%0h at 0x%0h answered ERROR", data, address));
  endtask

  task automatic ahb_read(input logic [15:0] address, output logic [31:0] data);
    logic error;
    ahb_transfer(address, 1'b0, 32'd0, data, error);
    if (error)
      fail($sformatf("AHB read at 0x%0h answered ERROR", address));
  endtask

  task automatic table_write(input int table_index, input int address, input logic [255:0] word);
    for (int i = 0; i < 8; i++)
      ahb_write(16'h40 + 16'(4 * i), word[32*i +: 32]);
    ahb_write(16'h20, 32'((table_index << 8) | address));
    ahb_write(16'h24, 32'd1);
  endtask

  task automatic commit(input int width, input int height);
    ahb_write(16'h08, 32'(width));
    ahb_write(16'h0C, 32'(height));
    ahb_write(16'h24, 32'd0);
  endtask

  // Stimulus
  int frame_start_item [MAX_FRAMES];
  int frame_width [MAX_FRAMES];
  int frame_height [MAX_FRAMES];
  int frame_sent [MAX_FRAMES];
  int frame_count = 0;

  task automatic add_frame(input int width, input int height, input int rows_sent, input int extra);
    int first;
    #0.1;
    first = item_count;
    frame_start_item[frame_count] = first;
    frame_width[frame_count] = width;
    frame_height[frame_count] = height;
    frame_sent[frame_count] = rows_sent * width + extra;
    for (int i = 0; i < rows_sent * width + extra; i++) begin
      item_data[first + i] = 30'($urandom);
      item_sor[first + i] = (i % width) == 0;
      item_sof[first + i] = i == 0;
      item_gap[first + i] = 0;
    end
    frame_count++;
    item_count = first + rows_sent * width + extra;
  endtask

  function automatic int pixel_component(input int frame, input int x, input int y, input int color);
    logic [29:0] data;
    data = item_data[frame_start_item[frame] + y * frame_width[frame] + x];
    return int'(data[(2-color)*10 +: 10]);
  endfunction

  function automatic logic [29:0] filtered(input int frame, input int k, input int r);
    int height;
    int rows [ROWS];
    logic [29:0] result;
    height = frame_height[frame];
    for (int i = 0; i < ROWS; i++) begin
      rows[i] = r - (ROWS - 2) + i;
      if (rows[i] < 0)
        rows[i] = 0;
      if (rows[i] > height - 1)
        rows[i] = height - 1;
    end
    for (int c = 0; c < 3; c++) begin
      longint sum;
      longint value;
      sum = 0;
      for (int i = 0; i < ROWS; i++)
        for (int j = 0; j < 3; j++)
          sum += longint'(pixel_component(frame, k + j, rows[i], c)) * coefficient(c, 3*i + j);
      value = (sum * 128 + 8192) >>> 14;
      if (value < 0)
        value = 0;
      if (value > 1023)
        value = 1023;
      result[(2-c)*10 +: 10] = 10'(value);
    end
    return result;
  endfunction

  // Outputs of a frame: rows whose windows were completed, and the drained row of a
  // frame that was sent whole. Timing is expected only with pix_out_ready high.
  task automatic expect_frame(input int frame, input bit timed);
    int width;
    int height;
    int first;
    int sent;
    width = frame_width[frame];
    height = frame_height[frame];
    first = frame_start_item[frame];
    sent = frame_sent[frame];
    for (int r = 0; r < height; r++) begin
      for (int k = 0; k < width - 2; k++) begin
        int item;
        bit made;
        longint edge_expected;
        if (r < height - 1) begin
          item = first + (r + 1) * width + k + 2;
          made = item < first + sent;
          edge_expected = made ? item_edge[item] + LATENCY + 1 : 0;
        end
        else begin
          made = sent >= width * height;
          edge_expected = item_edge[first + width * height - 1] + LATENCY + 5 + k;
        end
        if (made) begin
          expect_word[expect_count] = {(k == 0) && (r == 0), k == 0, filtered(frame, k, r)};
          expect_edge[expect_count] = timed ? edge_expected : -1;
          expect_count++;
        end
      end
    end
  endtask

  task automatic wait_idle();
    longint quiet;
    quiet = 0;
    while (quiet < 200) begin
      @(posedge clk);
      if (item_next < item_count || pix_out_valid)
        quiet = 0;
      else
        quiet++;
    end
    #0.1;
  endtask

  task automatic check_outputs(input string name);
    int mismatches;
    mismatches = 0;
    if (out_count != expect_count)
      fail($sformatf("%s: %0d outputs, expected %0d", name, out_count, expect_count));
    for (int i = 0; i < out_count && i < expect_count; i++) begin
      if (out_word[i] !== expect_word[i]) begin
        mismatches++;
        if (mismatches <= 5)
          fail($sformatf("%s: output %0d is %h, expected %h", name, i, out_word[i], expect_word[i]));
      end
      else if (expect_edge[i] >= 0 && out_edge[i] != expect_edge[i]) begin
        mismatches++;
        if (mismatches <= 5)
          fail($sformatf("%s: output %0d transferred on edge %0d, expected %0d",
                         name, i, out_edge[i], expect_edge[i]));
      end
    end
    $display("%s: %0d outputs checked, %0d mismatches", name, expect_count, mismatches);
  endtask

  // Pixels of a frame after its start of frame arrive one per edge
  task automatic check_rate(input int frame, input int from, input int to);
    int first;
    first = frame_start_item[frame];
    for (int i = first + from + 1; i <= first + to; i++)
      if (item_edge[i] != item_edge[i-1] + 1) begin
        fail($sformatf("frame %0d: item %0d taken on edge %0d, previous on %0d",
                       frame, i - first, item_edge[i], item_edge[i-1]));
        return;
      end
  endtask

  task automatic check_sof_after(input int frame, input int delay);
    int sof;
    sof = frame_start_item[frame];
    if (item_edge[sof] != item_edge[sof - 1] + delay)
      fail($sformatf("frame %0d: start of frame taken %0d edges after the previous pixel, expected %0d",
                     frame, item_edge[sof] - item_edge[sof - 1], delay));
  endtask

  task automatic check_status(input logic [4:0] expected, input string name);
    logic [31:0] status;
    repeat (20) @(posedge hclk);
    ahb_read(16'h04, status);
    if (status[4:0] !== expected)
      fail($sformatf("%s: STATUS %b, expected %b", name, status[4:0], expected));
  endtask

  task automatic reset_counts();
    out_count = 0;
    expect_count = 0;
  endtask

  initial begin
    logic [255:0] word;
    int first_frame;

    rst_n = 1'b0;
    hresetn = 1'b0;
    chain_in_angle = '0;
    chain_in_slot = '0;
    chain_in_sync = 1'b0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = '0;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    repeat (20) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    @(posedge hclk);
    #0.1;
    hresetn = 1'b1;
    repeat (10) @(posedge hclk);

    // Tables: gain 1.0 in slots 0 and 1 for grid rows 0 and 1, zone 0 everywhere,
    // and the kernel of zone 0 in bank 0
    word = {32{8'h80}};
    for (int slot = 0; slot < 2; slot++)
      for (int address = 0; address < 4; address++)
        table_write(2, 80 * slot + address, word);
    for (int address = 0; address < 2; address++)
      table_write(0, address, 256'd0);
    kernel_word = '0;
    for (int i = 0; i < 28; i++)
      kernel_word[9*i +: 9] = 9'($urandom_range(0, 24) - 6);
    table_write(1, 0, kernel_word);
    load_upper_kernel();
    check_status(5'b00001, "after table load");

    // Two frames back to back
    commit(128, 4);
    reset_counts();
    first_frame = frame_count;
    add_frame(128, 4, 4, 0);
    add_frame(128, 4, 4, 0);
    wait_idle();
    expect_frame(first_frame, 1);
    expect_frame(first_frame + 1, 1);
    check_outputs("128 x 4, two frames");
    check_rate(first_frame, 0, 128 * 4 - 1);
    check_rate(first_frame + 1, 0, 128 * 4 - 1);
    check_sof_after(first_frame + 1, 4);
    check_status(5'b00001, "after two frames");

    // Width 4m+1 and 4m+2
    commit(129, 5);
    reset_counts();
    first_frame = frame_count;
    add_frame(129, 5, 5, 0);
    add_frame(129, 5, 5, 0);
    wait_idle();
    commit(130, 3);
    add_frame(130, 3, 3, 0);
    wait_idle();
    expect_frame(first_frame, 1);
    expect_frame(first_frame + 1, 1);
    expect_frame(first_frame + 2, 1);
    check_outputs("129 x 5 twice, 130 x 3");
    check_rate(first_frame + 1, 0, 129 * 5 - 1);
    check_sof_after(first_frame + 1, 4);

    // A narrower frame right behind a wider one: its first row waits for the drain
    commit(160, 3);
    reset_counts();
    first_frame = frame_count;
    add_frame(160, 3, 3, 0);
    while (item_next <= frame_start_item[first_frame])
      @(posedge clk);
    commit(128, 4);
    add_frame(128, 4, 4, 0);
    wait_idle();
    expect_frame(first_frame, 1);
    expect_frame(first_frame + 1, 1);
    check_outputs("160 x 3, then 128 x 4");
    check_sof_after(first_frame + 1, 4);

    // Back-pressure at the output, through the drains
    commit(131, 3);
    reset_counts();
    random_ready = 1'b1;
    first_frame = frame_count;
    add_frame(131, 3, 3, 0);
    add_frame(131, 3, 3, 0);
    wait_idle();
    random_ready = 1'b0;
    expect_frame(first_frame, 0);
    expect_frame(first_frame + 1, 0);
    check_outputs("131 x 3 twice, output back-pressure");

    // A frame cut in its third row, then one with two rows too many
    commit(128, 4);
    reset_counts();
    first_frame = frame_count;
    add_frame(128, 4, 2, 50);
    add_frame(128, 4, 4, 0);
    add_frame(128, 4, 6, 0);
    for (int i = frame_start_item[first_frame + 2] + 128 * 4; i < item_count; i++)
      item_sor[i] = 1'b0;
    wait_idle();
    expect_frame(first_frame, 1);
    expect_frame(first_frame + 1, 1);
    expect_frame(first_frame + 2, 1);
    check_outputs("cut frame, long frame");
    check_status(5'b01101, "after cut and long frames");
    ahb_write(16'h24, 32'd3);
    check_status(5'b00001, "after clear");

    // Frames of two rows back to back
    commit(128, 2);
    reset_counts();
    first_frame = frame_count;
    add_frame(128, 2, 2, 0);
    add_frame(128, 2, 2, 0);
    add_frame(128, 2, 2, 0);
    wait_idle();
    for (int f = 0; f < 3; f++)
      expect_frame(first_frame + f, 1);
    check_outputs("128 x 2, three frames");
    check_rate(first_frame + 2, 0, 128 * 2 - 1);
    check_sof_after(first_frame + 2, 4);

    // A frame cut in its first row while the previous frame drains
    commit(140, 3);
    reset_counts();
    first_frame = frame_count;
    add_frame(140, 3, 3, 0);
    add_frame(140, 3, 0, 20);
    add_frame(140, 3, 3, 0);
    wait_idle();
    for (int f = 0; f < 3; f++)
      expect_frame(first_frame + f, 1);
    check_outputs("cut in the first row during a drain");
    ahb_write(16'h24, 32'd3);

    // Output held low for 300 cycles during a drain
    commit(128, 3);
    reset_counts();
    first_frame = frame_count;
    add_frame(128, 3, 3, 0);
    add_frame(128, 3, 3, 0);
    while (item_next < frame_start_item[first_frame] + 128 * 3)
      @(posedge clk);
    repeat (10) @(posedge clk);
    #0.1;
    hold_ready = 1'b1;
    repeat (300) @(posedge clk);
    #0.1;
    hold_ready = 1'b0;
    wait_idle();
    expect_frame(first_frame, 0);
    expect_frame(first_frame + 1, 0);
    check_outputs("output held low through a drain");

    // Starts of frame in quick succession, past the limit of three active frames
    reset_counts();
    first_frame = frame_count;
    for (int f = 0; f < 6; f++)
      add_frame(128, 3, 0, 1);
    add_frame(128, 3, 3, 0);
    wait_idle();
    expect_frame(first_frame + 6, 1);
    check_outputs("six cut frames, then a whole one");
    for (int f = 1; f < 7; f++)
      $display("start of frame %0d taken %0d edges after the previous", f,
               item_edge[frame_start_item[first_frame + f]] - item_edge[frame_start_item[first_frame + f - 1]]);
    check_status(5'b00101, "after six cut frames");
    ahb_write(16'h24, 32'd3);

    // Idle cycles before each start of frame, so the first row meets the drain
    // in every phase
    commit(128, 3);
    reset_counts();
    first_frame = frame_count;
    for (int f = 0; f < 8; f++) begin
      add_frame(128, 3, 3, 0);
      item_gap[frame_start_item[first_frame + f]] = f;
    end
    wait_idle();
    for (int f = 0; f < 8; f++)
      expect_frame(first_frame + f, 1);
    check_outputs("starts of frame after 0 to 7 idle cycles");

    // Core reset in the middle of a frame, then a new frame
    reset_counts();
    add_frame(128, 3, 2, 10);
    while (item_next < item_count - 40)
      @(posedge clk);
    #0.1;
    rst_n = 1'b0;
    repeat (16) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    item_next = item_count;
    repeat (5) @(posedge clk);
    commit(128, 3);
    check_status(5'b00001, "after core reset");
    #0.1;
    out_count = 0;
    expect_count = 0;
    first_frame = frame_count;
    add_frame(128, 3, 3, 0);
    wait_idle();
    expect_frame(first_frame, 1);
    check_outputs("after core reset");

    if (failures == 0)
      $display("SMOKE PASS");
    else
      $display("SMOKE FAIL: %0d failures", failures);
    $finish;
  end

  initial begin
    #2000000;
    $display("SMOKE FAIL: watchdog");
    $finish;
  end

endmodule
