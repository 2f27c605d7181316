// Clocks, resets, stimulus and checks for the CZC, run from a generated case
`timescale 1ns/1ps

module czc_tb_driver (
  output logic        clk,
  output logic        rst_n,
  output logic [11:0] chain_in_angle,
  output logic [1:0]  chain_in_slot,
  output logic        chain_in_sync,
  input  logic [11:0] chain_out_angle,
  input  logic [1:0]  chain_out_slot,
  input  logic        chain_out_sync,
  output logic        pix_in_valid,
  output logic [29:0] pix_in_data,
  output logic        pix_in_sor,
  output logic        pix_in_sof,
  input  logic        pix_in_ready,
  input  logic        pix_out_valid,
  input  logic [29:0] pix_out_data,
  input  logic        pix_out_sor,
  input  logic        pix_out_sof,
  output logic        pix_out_ready,
  output logic        hclk,
  output logic        hresetn,
  output logic        ahb_hsel,
  output logic [15:0] ahb_haddr,
  output logic [1:0]  ahb_htrans,
  output logic        ahb_hwrite,
  output logic [2:0]  ahb_hsize,
  output logic        ahb_hready,
  output logic [31:0] ahb_hwdata,
  input  logic [31:0] ahb_hrdata,
  input  logic        ahb_hreadyout,
  input  logic        ahb_hresp,
  output logic        scan_en,
  output logic        scan_mode,
  output logic [7:0]  scan_in,
  output logic [1:0]  ahb_address_copy,
  output logic [1:0]  ahb_data_copy,
  output logic        core_judged,
  output logic        host_judged,
  output logic        bench_done,
  output int          bench_failures,
  input  logic        external_mismatch
);

  // Case file sizes
  localparam int CORE_WORDS = 1 << 19;
  localparam int HOST_WORDS = 1 << 15;
  localparam int OUT_WORDS = 1 << 19;
  localparam int PIXEL_SLOTS = 1 << 19;
  localparam longint NEVER = 64'sd1 << 60;

  // Core program operations
  localparam logic [7:0] C_PIXEL = 8'h01;
  localparam logic [7:0] C_IDLE = 8'h02;
  localparam logic [7:0] C_MARK = 8'h03;
  localparam logic [7:0] C_WAIT_HOST = 8'h04;
  localparam logic [7:0] C_WAIT_OUT = 8'h05;
  localparam logic [7:0] C_SYNC = 8'h06;
  localparam logic [7:0] C_RESET = 8'h07;
  localparam logic [7:0] C_RESET_AT_COMMAND = 8'h08;
  localparam logic [7:0] C_SINK = 8'h09;
  localparam logic [7:0] C_GAPS = 8'h0A;
  localparam logic [7:0] C_THROUGHPUT = 8'h0B;
  localparam logic [7:0] C_BOTH_RESETS = 8'h0C;
  localparam logic [7:0] C_DRAIN_RULE = 8'h0D;
  localparam logic [7:0] C_ROW_TALLY = 8'h0E;
  localparam logic [7:0] C_RESET_FROM_SOF = 8'h20;
  localparam logic [7:0] C_RESET_ARMED = 8'h21;
  localparam logic [7:0] C_END = 8'hFF;

  // Host program operations
  localparam logic [7:0] H_TRANSFER = 8'h01;
  localparam logic [7:0] H_MARK = 8'h02;
  localparam logic [7:0] H_WAIT_CORE = 8'h03;
  localparam logic [7:0] H_IDLE = 8'h04;
  localparam logic [7:0] H_POLL = 8'h05;
  localparam logic [7:0] H_FABRIC_RESET = 8'h06;
  localparam logic [7:0] H_WAIT_CORE_RESET = 8'h07;
  localparam logic [7:0] H_END = 8'hFF;

  // Fabric reset modes
  localparam logic [7:0] RESET_NOW = 8'hFF;
  localparam logic [7:0] RESET_WITH_CORE = 8'hFE;

  localparam int RESP_OKAY = 0;
  localparam int RESP_ERROR = 1;
  localparam int RESP_LOST = 2;

  // Case files
  logic [63:0]  core_program [0:CORE_WORDS-1];
  logic [191:0] host_program [0:HOST_WORDS-1];
  logic [95:0]  expected_out [0:OUT_WORDS-1];
  longint       accept_edge [0:PIXEL_SLOTS-1];

  // Settings
  string  test_name = "workload";
  real    clk_period = 1.0;
  real    hclk_period = 2.5;
  real    hclk_first_edge = 1.37;
  real    clk_drive_delay = 0.1;
  real    hclk_drive_delay = 0.25;
  int     seed = 1;
  int     corrupt_index = -1;
  int     keep_going = 0;
  int     skip_fabric_reset = 0;
  int     verbose = 0;
  longint watchdog_cycles = 40000;
  real    timeout_ns = 2.0e6;
  logic [31:0] random_state = 32'h1234_5678;

  // Edges and what each edge sampled
  longint clk_edge = 0;
  longint hclk_edge = 0;
  logic        s_pix_in_valid = 0;
  logic        s_pix_in_ready = 0;
  logic        s_pix_out_valid = 0;
  logic [29:0] s_pix_out_data = 0;
  logic        s_pix_out_sor = 0;
  logic        s_pix_out_sof = 0;
  logic        s_pix_out_ready = 0;
  logic [14:0] s_chain_in = 0;
  logic [14:0] s_chain_in_previous = 0;
  logic [14:0] s_chain_out = 0;
  logic        s_external_mismatch = 0;
  logic        s_hresetn = 0;
  logic        s_hready = 0;
  logic        s_hreadyout = 0;
  logic        s_hresp = 0;
  logic [31:0] s_hrdata = 0;

  // Verdict
  int     failures = 0;
  int     case_id = 0;
  int     case_failures [0:255];
  int     case_outputs [0:255];
  bit     finishing = 0;
  longint finish_edge = -1;
  longint progress_stamp = 0;
  longint progress_seen = 0;
  longint watchdog_mark = 0;

  // Pixel source and sink
  int     core_pc = 0;
  bit     core_done = 0;
  int     pixel_ordinal = 0;
  bit     presenting = 0;
  bit     presenting_junk = 0;
  int     present_count = 0;
  logic [63:0] present_op = 0;
  longint idle_left = 0;
  bit     gap_taken = 0;
  int     gaps_percent = 0;
  int     sink_mode = 0;
  int     sink_percent = 100;
  longint sink_low_left = 0;
  longint sink_last_low_edge = -1;
  int     core_mark = 0;
  longint lost_pixels = 0;

  // Output checker
  longint out_total = 0;
  longint out_pointer = 0;
  longint out_first_edge = -1;
  longint out_previous_transfer = -1;
  bit     out_held = 0;
  logic [31:0] out_held_word = 0;

  // Row 0 behind the previous frame's drain, and window tokens in flight
  longint last_pixel_edge = -1;
  int     drain_last_slot = 0;
  int     drain_rule_left = 0;
  int     drain_rule_x = 0;
  longint credit_scan = 0;
  longint window_tokens = 0;
  longint window_transferred = 0;

  // Outputs compared from a given output row on, in one frame
  longint tally_first_pixel = -1;
  int     tally_width = 0;
  int     tally_from_row = 0;
  longint tally_highest_row = -1;
  longint tally_window = 0;
  longint tally_drained = 0;

  // Throughput window
  bit     throughput_armed = 0;
  bit     throughput_running = 0;
  longint throughput_first = 0;
  longint throughput_last = 0;
  longint throughput_count = 0;

  // Core reset, in clk edge numbers
  bit     core_reset_busy = 0;
  longint rst_fall_edge = 1;
  longint rst_rise_edge = NEVER;
  longint reset_boundary = 0;
  int     core_release_count = 0;
  int     both_reset_count = 0;
  bit     reset_waits_command = 0;
  longint reset_command_delay = -1;
  event   core_released;

  // AHB master
  int     host_pc = 0;
  bit     host_done = 0;
  int     host_mark = 0;
  bit     aph_valid = 0;
  logic [191:0] aph_op = 0;
  int     aph_index = 0;
  bit     dph_valid = 0;
  logic [191:0] dph_op = 0;
  int     dph_index = 0;
  bit     dph_ours = 0;
  int     dph_waits = 0;
  bit     dph_error_first = 0;
  logic [31:0] dph_wdata = 0;
  int     other_wait_left = 0;
  logic   other_ready = 1;
  int     remembered_response = RESP_OKAY;
  int     command_event_count = 0;
  longint host_idle_left = 0;
  bit     poll_busy = 0;
  int     poll_count = 0;
  bit     wait_core_release = 0;
  int     wait_core_release_target = 0;
  int     both_reset_handled = 0;
  int     fabric_reset_state = 0;
  longint fabric_reset_target = 0;
  int     fabric_reset_length = 2;
  int     fabric_reset_seen = 0;
  longint host_first_reset_edge = -1;
  longint transfers_done = 0;
  longint command_waits_max = 0;

  // Times of the hclk edges that end the current address phase and the last
  // command's address phase
  real    dph_address_time = 0.0;
  real    command_address_time = -1.0;

  // Core reset timed from a start of frame, in clk edge numbers
  longint sweep_sof_edge = -1;
  longint sweep_fall_edge = -1;
  longint sweep_rise_edge = NEVER;
  int     sweep_count = 0;
  int     sweep_reads = 0;
  int     sweep_reads_set = 0;
  int     sweep_reads_clear = 0;
  int     sweep_seen_set = 0;
  int     sweep_reads_not_ready = 0;

  // clk edge on which the core took the last status clear, where a
  // register-level monitor reports it (-1: not observed)
  longint clear_take_edge = -1;
  bit     clear_rule_noted = 0;

  // Random numbers of the bench's own, so a simulator's seed does not move them
  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    logic [31:0] value;
    value = next_random();
    return int'(value % limit);
  endfunction

  function automatic real random_fraction(real low, real high);
    logic [31:0] value;
    value = next_random();
    return low + (high - low) * real'(value[15:0]) / 65536.0;
  endfunction

  // Failures
  task automatic fail(input string reason);
    failures = failures + 1;
    if (case_id >= 0 && case_id < 256)
      case_failures[case_id] = case_failures[case_id] + 1;
    if (keep_going == 0) begin
      if (!finishing) begin
        finishing = 1;
        $display("BENCH FAIL %0s (at %0.1f ns)", reason, $realtime);
        $finish;
      end
    end
    else if (failures <= 20) begin
      $display("mismatch in case %0d: %0s (at %0.1f ns)", case_id, reason, $realtime);
    end
  endtask

  // Fields
  function automatic logic [7:0] core_code(input logic [63:0] op);
    return op[63:56];
  endfunction

  function automatic logic [7:0] host_code(input logic [191:0] op);
    return op[191:184];
  endfunction

  function automatic logic [23:0] host_flags(input logic [191:0] op);
    return op[183:160];
  endfunction

  function automatic logic [31:0] host_addr(input logic [191:0] op);
    return op[159:128];
  endfunction

  function automatic logic [31:0] host_data(input logic [191:0] op);
    return op[127:96];
  endfunction

  function automatic logic [31:0] host_mask(input logic [191:0] op);
    return op[95:64];
  endfunction

  function automatic logic [31:0] host_alternative(input logic [191:0] op);
    return op[63:32];
  endfunction

  function automatic logic [31:0] host_extra(input logic [191:0] op);
    return op[31:0];
  endfunction

  // Settings and case files
  initial begin
    string path;
    int value;
    for (int i = 0; i < 256; i++) begin
      case_failures[i] = 0;
      case_outputs[i] = 0;
    end
    for (int i = 0; i < CORE_WORDS; i++)
      core_program[i] = {C_END, 56'd0};
    for (int i = 0; i < HOST_WORDS; i++)
      host_program[i] = {H_END, 184'd0};
    for (int i = 0; i < PIXEL_SLOTS; i++)
      accept_edge[i] = -1;
    if ($value$plusargs("test=%s", test_name)) begin
    end
    if ($value$plusargs("period_ns=%f", clk_period)) begin
    end
    if ($value$plusargs("seed=%d", seed)) begin
    end
    if ($value$plusargs("corrupt_expected=%d", corrupt_index)) begin
    end
    if ($value$plusargs("keep_going=%d", keep_going)) begin
    end
    if ($value$plusargs("skip_fabric_reset=%d", skip_fabric_reset)) begin
    end
    if ($value$plusargs("verbose=%d", verbose)) begin
    end
    if ($value$plusargs("watchdog_cycles=%d", value))
      watchdog_cycles = value;
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101);
    if (random_state == 0)
      random_state = 32'h1;
    clk_drive_delay = clk_period / 10.0;
    path = {"tests/cases/", test_name, "/core.hex"};
    $readmemh(path, core_program);
    path = {"tests/cases/", test_name, "/host.hex"};
    $readmemh(path, host_program);
    path = {"tests/cases/", test_name, "/out.hex"};
    $readmemh(path, expected_out);
    out_total = -1;
    for (int i = 0; i < CORE_WORDS; i++) begin
      if (core_program[i][63:56] == C_END) begin
        out_total = core_program[i][31:0];
        break;
      end
    end
    if (out_total < 0 || core_code(core_program[0]) == C_END)
      fail($sformatf("no program in tests/cases/%0s", test_name));
    if (corrupt_index >= 0)
      expected_out[corrupt_index][0] = ~expected_out[corrupt_index][0];
    $display("case %0s: clk %0.3f ns, hclk %0.3f ns, seed %0d, %0d outputs expected",
             test_name, clk_period, hclk_period, seed, out_total);
  end

  // Clocks; each edge first records what it samples
  initial begin
    clk = 1'b0;
    #0.0001;
    #(clk_period / 2.0);
    forever begin
      snapshot_core();
      clk = 1'b1;
      clk_edge = clk_edge + 1;
      #(clk_period / 2.0);
      clk = 1'b0;
      #(clk_period / 2.0);
    end
  end

  initial begin
    hclk = 1'b0;
    #(hclk_first_edge);
    forever begin
      snapshot_host();
      hclk = 1'b1;
      hclk_edge = hclk_edge + 1;
      #(hclk_period / 2.0);
      hclk = 1'b0;
      #(hclk_period / 2.0);
    end
  end

  task automatic snapshot_core();
    s_pix_in_valid = pix_in_valid;
    s_pix_in_ready = pix_in_ready;
    s_pix_out_valid = pix_out_valid;
    s_pix_out_data = pix_out_data;
    s_pix_out_sor = pix_out_sor;
    s_pix_out_sof = pix_out_sof;
    s_pix_out_ready = pix_out_ready;
    s_chain_in_previous = s_chain_in;
    s_chain_in = {chain_in_sync, chain_in_slot, chain_in_angle};
    s_chain_out = {chain_out_sync, chain_out_slot, chain_out_angle};
    s_external_mismatch = external_mismatch;
  endtask

  task automatic snapshot_host();
    s_hresetn = hresetn;
    s_hready = ahb_hready;
    s_hreadyout = ahb_hreadyout;
    s_hresp = ahb_hresp;
    s_hrdata = ahb_hrdata;
  endtask

  assign scan_en = 1'b0;
  assign scan_mode = 1'b0;
  assign scan_in = 8'd0;
  assign ahb_hready = (dph_valid && dph_ours) ? ahb_hreadyout : other_ready;
  assign bench_failures = failures;

  // ---------------------------------------------------------------------
  // Core side
  // ---------------------------------------------------------------------

  initial begin
    rst_n = 1'b0;
    pix_in_valid = 1'b0;
    pix_in_data = '0;
    pix_in_sor = 1'b0;
    pix_in_sof = 1'b0;
    pix_out_ready = 1'b1;
    chain_in_angle = '0;
    chain_in_slot = '0;
    chain_in_sync = 1'b0;
    core_judged = 1'b0;
    bench_done = 1'b0;
    #0.001;
    if (core_code(core_program[0]) == C_RESET || core_code(core_program[0]) == C_BOTH_RESETS) begin
      // rst_n is low from the start; it rises a random part of a cycle after the given length
      core_reset_busy = 1;
      reset_boundary = 0;
      fork
        begin
          #(real'(core_program[0][15:0]) * clk_period + random_fraction(0.3, 0.7) * clk_period);
          release_core_reset();
        end
      join_none
    end
    else
      fail("core program does not begin with a reset");
    forever begin
      @(posedge clk);
      #(clk_drive_delay);
      core_cycle();
    end
  end

  // Edges at which pix_in_ready and pix_out_valid must be low
  function automatic bit core_low_window(input longint e);
    return e >= rst_fall_edge + 3 && e <= rst_rise_edge + 1;
  endfunction

  // Edges at which the core is surely out of reset
  function automatic bit core_running(input longint e);
    if (rst_rise_edge == NEVER)
      return 0;
    if (rst_fall_edge > rst_rise_edge)
      return e >= rst_rise_edge + 3 && e <= rst_fall_edge;
    return e >= rst_rise_edge + 3;
  endfunction

  task automatic core_cycle();
    longint e;
    e = clk_edge;
    if (!core_judged && e >= rst_fall_edge + 3)
      core_judged = 1'b1;
    check_reset_window(e);
    check_chain(e);
    check_output(e);
    if (s_external_mismatch === 1'b1 && core_judged)
      fail($sformatf("copies of the block disagree at edge %0d", e));
    handle_input(e);
    chain_in_sync = 1'b0;
    core_execute();
    drive_sink();
    drive_chain();
    check_watchdog(e);
    check_finish(e);
  endtask

  task automatic check_reset_window(input longint e);
    if (!core_low_window(e))
      return;
    if (s_pix_in_ready !== 1'b0)
      fail($sformatf("pix_in_ready is %b at edge %0d while the core is in reset", s_pix_in_ready, e));
    if (s_pix_out_valid !== 1'b0)
      fail($sformatf("pix_out_valid is %b at edge %0d while the core is in reset", s_pix_out_valid, e));
    if (e >= rst_fall_edge + 4 && e <= rst_rise_edge + 2 && s_chain_out !== 15'd0)
      fail($sformatf("chain_out is %h, not its reset value, at edge %0d", s_chain_out, e));
  endtask

  task automatic check_chain(input longint e);
    if (!core_running(e - 1) || !core_running(e))
      return;
    if (s_chain_out !== s_chain_in_previous)
      fail($sformatf("chain_out %h at edge %0d is not chain_in %h of the edge before",
                     s_chain_out, e, s_chain_in_previous));
  endtask

  // Output stream against the expected list, with its latency
  task automatic check_output(input longint e);
    logic [95:0] expected;
    longint reference;
    longint due;
    int slot;
    bit window;
    logic [31:0] got;

    if (s_pix_out_ready !== 1'b1)
      sink_last_low_edge = e;
    if (!core_judged || core_low_window(e))
      return;
    if (s_pix_out_valid !== 1'b0 && s_pix_out_valid !== 1'b1) begin
      fail($sformatf("pix_out_valid unknown at edge %0d", e));
      return;
    end
    got = {s_pix_out_sof, s_pix_out_sor, s_pix_out_data};
    if (out_held && !s_pix_out_valid)
      fail($sformatf("pix_out_valid fell at edge %0d before output %0d was transferred", e, out_pointer));
    if (out_held && s_pix_out_valid && got !== out_held_word)
      fail($sformatf("output %0d changed at edge %0d while it waited for pix_out_ready", out_pointer, e));
    out_held = 0;
    if (!s_pix_out_valid)
      return;

    if (out_pointer >= out_total) begin
      fail($sformatf("unexpected output %h at edge %0d after all %0d expected outputs", got, e, out_total));
      return;
    end
    if (core_reset_busy && out_pointer >= reset_boundary) begin
      fail($sformatf("output %h at edge %0d during a core reset", got, e));
      return;
    end

    expected = expected_out[out_pointer];
    case_id = int'(expected[47:32]);
    reference = accept_edge[expected[95:64]];
    window = expected[63:48] == 16'hFFFF;
    slot = int'(expected[63:48]);
    if (reference < 0) begin
      fail($sformatf("output %0d presented at edge %0d before its input pixel %0d was accepted",
                     out_pointer, e, expected[95:64]));
      return;
    end
    // The output register loads on edge n + 12 (the drained row's on n_last + 16 + k), so the
    // first edge that samples the output is one later.
    due = window ? reference + 13 : reference + 17 + slot;

    if (out_first_edge < 0) begin
      out_first_edge = e;
      if (e < due)
        fail($sformatf("output %0d presented at edge %0d, before edge %0d (input pixel %0d at edge %0d%0s)",
                       out_pointer, e, due, expected[95:64], reference,
                       window ? "" : $sformatf(", drain slot %0d", slot)));
      else if (window && out_previous_transfer < due && e != due)
        fail($sformatf("output %0d presented at edge %0d, expected at edge %0d (input pixel %0d at edge %0d)",
                       out_pointer, e, due, expected[95:64], reference));
      else if (!window && out_previous_transfer < due && sink_last_low_edge < reference && e != due)
        fail($sformatf("drained output %0d (slot %0d) presented at edge %0d, expected at edge %0d",
                       out_pointer, slot, e, due));
    end

    if (got !== expected[31:0])
      fail($sformatf("output %0d at edge %0d: got data %h sor %b sof %b, expected data %h sor %b sof %b",
                     out_pointer, e, got[29:0], got[30], got[31],
                     expected[29:0], expected[30], expected[31]));

    if (s_pix_out_ready) begin
      if (window)
        window_transferred = window_transferred + 1;
      tally_row(expected[95:64], window);
      if (verbose > 1)
        $display("%0.1f ns edge %0d: output %0d transferred, data %h sor %b sof %b", $realtime, e,
                 out_pointer, got[29:0], got[30], got[31]);
      if (case_id < 256)
        case_outputs[case_id] = case_outputs[case_id] + 1;
      out_pointer = out_pointer + 1;
      out_previous_transfer = e;
      out_first_edge = -1;
      progress_stamp = progress_stamp + 1;
    end
    else begin
      out_held = 1;
      out_held_word = got;
    end
  endtask

  // A window output lies one row above the pixel that completes it. A drained output is
  // timed from the frame's last pixel, which lies in the drained row itself.
  task automatic tally_row(input logic [31:0] ordinal, input bit window);
    longint row;
    if (tally_first_pixel < 0 || longint'(ordinal) < tally_first_pixel)
      return;
    row = (longint'(ordinal) - tally_first_pixel) / tally_width;
    if (window)
      row = row - 1;
    if (row > tally_highest_row)
      tally_highest_row = row;
    if (row < tally_from_row)
      return;
    if (window)
      tally_window = tally_window + 1;
    else
      tally_drained = tally_drained + 1;
  endtask

  // Input handshake and the start-of-frame rule
  task automatic handle_input(input longint e);
    if (!presenting)
      return;
    present_count = present_count + 1;
    if (s_pix_in_valid && s_pix_in_ready === 1'b1) begin
      if (presenting_junk) begin
        lost_pixels = lost_pixels + 1;
        present_junk();
        return;
      end
      if (present_op[48] && present_count < 4 && core_judged)
        fail($sformatf("start-of-frame pixel %0d accepted on presented edge %0d, before the fourth",
                       pixel_ordinal, present_count));
      if (present_op[49] && present_op[48] && present_count != 4)
        fail($sformatf("start-of-frame pixel %0d accepted on presented edge %0d, not the fourth",
                       pixel_ordinal, present_count));
      if (drain_rule_left > 0) begin
        if (e < last_pixel_edge + 4 + (drain_rule_x < drain_last_slot ? drain_rule_x : drain_last_slot))
          fail($sformatf("row-0 pixel %0d (column %0d) accepted at edge %0d, before drain slot %0d could enter (last pixel at edge %0d)",
                         pixel_ordinal, drain_rule_x, e,
                         drain_rule_x < drain_last_slot ? drain_rule_x : drain_last_slot, last_pixel_edge));
        drain_rule_x = drain_rule_x + 1;
        drain_rule_left = drain_rule_left - 1;
      end
      if (present_op[50])
        last_pixel_edge = e;
      accept_edge[pixel_ordinal] = e;
      pixel_ordinal = pixel_ordinal + 1;
      count_tokens();
      if (throughput_armed) begin
        throughput_armed = 0;
        throughput_running = 1;
        throughput_first = e;
        throughput_count = 0;
      end
      if (throughput_running) begin
        throughput_last = e;
        throughput_count = throughput_count + 1;
      end
      presenting = 0;
      pix_in_valid = 1'b0;
      pix_in_data = 30'(next_random());
      pix_in_sor = 1'b0;
      pix_in_sof = 1'b0;
      core_pc = core_pc + 1;
      progress_stamp = progress_stamp + 1;
    end
    else if (!presenting_junk && core_judged) begin
      if (present_op[49] && !present_op[48])
        fail($sformatf("pixel %0d not accepted on its first presented edge %0d", pixel_ordinal, e));
      if (present_op[49] && present_op[48] && present_count >= 4)
        fail($sformatf("start-of-frame pixel %0d not accepted on its fourth presented edge %0d",
                       pixel_ordinal, e));
    end
  endtask

  task automatic count_tokens();
    logic [95:0] expected;
    while (credit_scan < out_total) begin
      expected = expected_out[credit_scan];
      if (accept_edge[expected[95:64]] < 0)
        break;
      if (expected[63:48] == 16'hFFFF)
        window_tokens = window_tokens + 1;
      credit_scan = credit_scan + 1;
    end
    if (window_tokens - window_transferred > 16)
      fail($sformatf("%0d window pixels accepted beyond the outputs transferred; the output FIFO has 16 credits",
                     window_tokens - window_transferred));
  endtask

  task automatic present_junk();
    logic [31:0] value;
    value = next_random();
    presenting = 1;
    presenting_junk = 1;
    present_count = 0;
    pix_in_valid = 1'b1;
    pix_in_data = value[29:0];
    pix_in_sor = value[30];
    pix_in_sof = 1'b0;
  endtask

  task automatic present_pixel(input logic [63:0] op);
    presenting = 1;
    presenting_junk = 0;
    present_count = 0;
    present_op = op;
    gap_taken = 0;
    pix_in_valid = 1'b1;
    pix_in_data = op[29:0];
    pix_in_sor = op[30];
    pix_in_sof = op[31];
  endtask

  // Program steps; operations that take no time run in a row
  task automatic core_execute();
    logic [63:0] op;
    int guard;
    guard = 0;
    while (!presenting && !core_done && !core_reset_busy && guard < 256) begin
      guard = guard + 1;
      if (idle_left > 0) begin
        idle_left = idle_left - 1;
        break;
      end
      op = core_program[core_pc];
      case (core_code(op))
        C_PIXEL: begin
          if (op[47:32] != 0 && !gap_taken) begin
            gap_taken = 1;
            idle_left = op[47:32];
            continue;
          end
          if (gaps_percent > 0 && !op[49] && random_below(100) < gaps_percent)
            break;
          present_pixel(op);
        end
        C_IDLE: begin
          idle_left = op[31:0];
          core_pc = core_pc + 1;
        end
        C_MARK: begin
          core_mark = int'(op[31:0]);
          core_pc = core_pc + 1;
          progress_stamp = progress_stamp + 1;
        end
        C_WAIT_HOST: begin
          if (host_mark < int'(op[31:0]))
            break;
          core_pc = core_pc + 1;
          progress_stamp = progress_stamp + 1;
        end
        C_WAIT_OUT: begin
          if (out_pointer < longint'(op[31:0]))
            break;
          core_pc = core_pc + 1;
          progress_stamp = progress_stamp + 1;
        end
        C_SYNC: begin
          // presented at the next edge only
          chain_in_sync = 1'b1;
          chain_in_angle = op[11:0];
          chain_in_slot = op[13:12];
          core_pc = core_pc + 1;
        end
        C_RESET: begin
          start_core_reset(int'(op[15:0]), longint'(op[47:24]));
          break;
        end
        C_BOTH_RESETS: begin
          both_reset_count = both_reset_count + 1;
          start_core_reset(int'(op[15:0]), longint'(op[47:24]));
          break;
        end
        C_RESET_AT_COMMAND: begin
          // the given number of cycles after the address phase of the numbered command
          if (command_event_count < int'(op[55:42]))
            break;
          if (!reset_waits_command) begin
            reset_waits_command = 1;
            reset_command_delay = longint'(op[23:16]);
          end
          if (reset_command_delay > 0) begin
            reset_command_delay = reset_command_delay - 1;
            break;
          end
          reset_waits_command = 0;
          start_core_reset(int'(op[15:0]), longint'(op[41:24]));
          break;
        end
        C_SINK: begin
          sink_mode = int'(op[1:0]);
          sink_percent = int'(op[15:8]);
          sink_low_left = longint'(op[47:16]);
          core_pc = core_pc + 1;
        end
        C_ROW_TALLY: begin
          tally_first_pixel = pixel_ordinal;
          tally_width = int'(op[15:0]);
          tally_from_row = int'(op[31:16]);
          core_pc = core_pc + 1;
        end
        C_DRAIN_RULE: begin
          drain_last_slot = int'(op[15:0]);
          drain_rule_left = int'(op[31:16]);
          drain_rule_x = 0;
          core_pc = core_pc + 1;
        end
        C_GAPS: begin
          gaps_percent = int'(op[7:0]);
          core_pc = core_pc + 1;
        end
        C_THROUGHPUT: begin
          if (op[0]) begin
            throughput_armed = 1;
            throughput_running = 0;
          end
          else
            report_throughput(op[1]);
          core_pc = core_pc + 1;
        end
        C_RESET_FROM_SOF: begin
          arm_reset_from_sof(op);
          core_pc = core_pc + 1;
        end
        C_RESET_ARMED: begin
          break;
        end
        C_END: begin
          core_done = 1;
          progress_stamp = progress_stamp + 1;
        end
        default: begin
          fail($sformatf("unknown core operation %h at %0d", op, core_pc));
          core_done = 1;
        end
      endcase
    end
  endtask

  task automatic report_throughput(input bit required);
    real figure;
    longint span;
    throughput_running = 0;
    span = throughput_last - throughput_first + 1;
    if (span <= 0 || throughput_count == 0) begin
      fail("no pixels accepted in the throughput window");
      return;
    end
    figure = real'(throughput_count) / real'(span);
    $display("throughput: %0d pixels accepted over %0d cycles", throughput_count, span);
    $display("FIGURE pixels_per_cycle %0.4f", figure);
    if (required && figure < 0.99)
      fail($sformatf("sustained throughput %0.4f pixels per cycle is below 0.99", figure));
  endtask

  task automatic drive_sink();
    case (sink_mode)
      0: pix_out_ready = 1'b1;
      1: pix_out_ready = random_below(100) < sink_percent;
      default: begin
        if (sink_low_left > 0) begin
          pix_out_ready = 1'b0;
          sink_low_left = sink_low_left - 1;
        end
        else begin
          pix_out_ready = 1'b1;
          sink_mode = 0;
        end
      end
    endcase
  endtask

  // Between syncs the chain inputs carry values the block must ignore
  task automatic drive_chain();
    logic [31:0] value;
    if (chain_in_sync)
      return;
    value = next_random();
    chain_in_angle = value[11:0];
    chain_in_slot = value[13:12];
  endtask

  // A core reset, asserted a random part of a cycle after this edge. Its
  // release is kept clear of hclk edges, because the host may issue its
  // first access at that moment.
  task automatic start_core_reset(input int length, input longint boundary);
    real fraction;
    real release_time;
    real distance;
    int tries;
    tries = 0;
    do begin
      fraction = random_fraction(0.2, 0.8);
      release_time = $realtime + (fraction - 0.1) * clk_period + real'(length) * clk_period;
      distance = release_time - hclk_first_edge
                 - $floor((release_time - hclk_first_edge) / hclk_period) * hclk_period;
      tries = tries + 1;
    end while ((distance < 0.35 || distance > hclk_period - 0.2) && tries < 40);
    core_reset_busy = 1;
    reset_boundary = boundary;
    present_junk();
    fork
      begin
        #((fraction - 0.1) * clk_period);
        rst_n = 1'b0;
        rst_fall_edge = clk_edge + 1;
        #(real'(length) * clk_period);
        release_core_reset();
      end
    join_none
  endtask

  task automatic release_core_reset();
    longint due;
    logic [95:0] expected;
    rst_n = 1'b1;
    rst_rise_edge = clk_edge + 1;

    // outputs still owed from before the reset are gone, but not ones that were due
    while (out_pointer < reset_boundary) begin
      expected = expected_out[out_pointer];
      if (accept_edge[expected[95:64]] >= 0 && sink_mode == 0 && sink_last_low_edge < rst_fall_edge - 20) begin
        due = (expected[63:48] == 16'hFFFF) ? accept_edge[expected[95:64]] + 13
                                             : accept_edge[expected[95:64]] + 17 + expected[63:48];
        if (due <= rst_fall_edge + 1)
          fail($sformatf("output %0d, due at edge %0d, was lost in the reset that began at edge %0d",
                         out_pointer, due, rst_fall_edge));
      end
      out_pointer = out_pointer + 1;
    end
    out_first_edge = -1;
    out_held = 0;
    out_previous_transfer = -1;
    if (credit_scan < reset_boundary)
      credit_scan = reset_boundary;
    window_tokens = 0;
    window_transferred = 0;
    drain_rule_left = 0;

    // the next pixel is presented at once
    presenting = 0;
    presenting_junk = 0;
    pix_in_valid = 1'b0;
    core_pc = core_pc + 1;
    core_reset_busy = 0;
    core_release_count = core_release_count + 1;
    progress_stamp = progress_stamp + 1;
    if (core_code(core_program[core_pc]) == C_PIXEL && core_program[core_pc][47:32] == 0)
      present_pixel(core_program[core_pc]);
    -> core_released;
  endtask

  task automatic check_watchdog(input longint e);
    if (progress_stamp != progress_seen) begin
      progress_seen = progress_stamp;
      watchdog_mark = e;
    end
    else if (e - watchdog_mark > watchdog_cycles) begin
      fail($sformatf("watchdog: no progress for %0d cycles (core op %0d %h, host op %0d %h, output %0d of %0d)",
                     watchdog_cycles, core_pc, core_program[core_pc], host_pc, host_program[host_pc],
                     out_pointer, out_total));
      finish_run();
    end
    if ($realtime > timeout_ns) begin
      fail("watchdog: run time limit reached");
      finish_run();
    end
  endtask

  task automatic check_finish(input longint e);
    if (!(core_done && host_done && out_pointer >= out_total && !core_reset_busy))
      return;
    if (finish_edge < 0)
      finish_edge = e + 64;
    else if (e >= finish_edge)
      finish_run();
  endtask

  task automatic finish_run();
    int passed;
    int failed_cases;
    if (bench_done)
      return;
    bench_done = 1'b1;
    $display("run %0s: %0d pixels accepted, %0d outputs checked, %0d host transfers, %0d pixels lost in resets, longest command %0d wait states, %0d cycles",
             test_name, pixel_ordinal, out_pointer, transfers_done, lost_pixels, command_waits_max, clk_edge);
    if (tally_first_pixel >= 0) begin
      $display("rows: highest output row %0d; at rows %0d and up, %0d window and %0d drained outputs compared",
               tally_highest_row, tally_from_row, tally_window, tally_drained);
      if (tally_window == 0 || tally_drained == 0)
        fail($sformatf("no window or no drained output at row %0d or later was compared", tally_from_row));
    end
    report_reset_sweeps();
    if (keep_going != 0) begin
      passed = 0;
      failed_cases = 0;
      for (int i = 0; i < 256; i++) begin
        if (case_outputs[i] > 0 || case_failures[i] > 0) begin
          if (case_failures[i] == 0)
            passed = passed + 1;
          else
            failed_cases = failed_cases + 1;
          $display("case %0d: %0s (%0d outputs, %0d mismatches)", i,
                   case_failures[i] == 0 ? "passed" : "failed", case_outputs[i], case_failures[i]);
        end
      end
      if (!core_done || !host_done || out_pointer < out_total) begin
        failed_cases = failed_cases + 1;
        $display("program not finished");
      end
      if (keep_going == 1) begin
        $display("%0d passed, %0d failed", passed, failed_cases);
        $finish;
      end
      else
        $display("frames: %0d passed, %0d failed", passed, failed_cases);
    end
    else begin
      if (failures == 0)
        $display("BENCH PASS");
      $finish;
    end
  endtask

  // ---------------------------------------------------------------------
  // Host side
  // ---------------------------------------------------------------------

  initial begin
    hresetn = 1'b0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
    ahb_address_copy = '0;
    ahb_data_copy = '0;
    host_judged = 1'b0;
    #0.002;
    if (host_code(host_program[0]) != H_FABRIC_RESET)
      fail("host program does not begin with a fabric reset");
    host_pc = 1;
    if (skip_fabric_reset != 0) begin
      hresetn = 1'b1;
    end
    else begin
      fabric_reset_state = 2;
      fabric_reset_length = int'(host_program[0][7:0]);
      fabric_reset_seen = 0;
    end
    forever begin
      @(posedge hclk);
      #(hclk_drive_delay);
      host_cycle();
    end
  end

  // The first access after a core reset goes out at the moment it ends
  always @(core_released) begin
    if (wait_core_release && core_release_count >= wait_core_release_target) begin
      wait_core_release = 0;
      host_pc = host_pc + 1;
      progress_stamp = progress_stamp + 1;
      host_fetch();
      host_drive();
    end
  end

  task automatic host_cycle();
    longint t;
    t = hclk_edge;

    if (fabric_reset_state == 1 && t == fabric_reset_target - 1)
      assert_fabric_reset_soon();
    if (s_hresetn !== 1'b1) begin
      if (host_first_reset_edge < 0)
        host_first_reset_edge = t;
      // the first edge that sees the reset still samples outputs from before it
      if (host_judged && fabric_reset_seen > 0 && (s_hreadyout !== 1'b1 || s_hresp !== 1'b0))
        fail($sformatf("ahb_hreadyout %b ahb_hresp %b at hclk edge %0d in fabric reset", s_hreadyout, s_hresp, t));
      if (!host_judged && t > host_first_reset_edge)
        host_judged = 1'b1;
      host_flush();
      fabric_reset_seen = fabric_reset_seen + 1;
      if (fabric_reset_state == 2 && fabric_reset_seen >= fabric_reset_length) begin
        // released on this edge; the next access goes out in the first cycle after
        hresetn = 1'b1;
        fabric_reset_state = 0;
        progress_stamp = progress_stamp + 1;
        host_fetch();
      end
      host_drive();
      return;
    end
    if (!host_judged && host_first_reset_edge >= 0)
      host_judged = 1'b1;

    host_bus_step(t);
    host_fetch();
    host_drive();
  endtask

  task automatic assert_fabric_reset_soon();
    real fraction;
    fraction = random_fraction(0.15, 0.85);
    fabric_reset_state = 2;
    fabric_reset_seen = 0;
    fork
      begin
        #(fraction * (hclk_period - hclk_drive_delay));
        hresetn = 1'b0;
      end
    join_none
  endtask

  task automatic host_flush();
    if ((dph_valid && dph_op[178]) || (aph_valid && aph_op[178]))
      remembered_response = RESP_LOST;
    if (aph_valid && host_code(aph_op) == H_POLL)
      poll_busy = 0;
    if (dph_valid && host_code(dph_op) == H_POLL)
      poll_busy = 0;
    aph_valid = 0;
    dph_valid = 0;
    dph_ours = 0;
    dph_error_first = 0;
    other_ready = 1'b1;
  endtask

  task automatic host_bus_step(input longint t);
    logic [23:0] flags;
    if (!(dph_valid && dph_ours) && host_judged && (s_hreadyout !== 1'b1 || s_hresp !== 1'b0))
      fail($sformatf("idle slave drives ahb_hreadyout %b ahb_hresp %b at hclk edge %0d", s_hreadyout, s_hresp, t));
    if (s_hready !== 1'b1 && s_hready !== 1'b0) begin
      fail($sformatf("ahb_hready unknown at hclk edge %0d", t));
      return;
    end

    // data phase
    if (dph_valid) begin
      if (dph_ours && dph_error_first && (s_hready !== 1'b1 || s_hresp !== 1'b1))
        fail($sformatf("ERROR response to %h not completed in its second cycle (hclk edge %0d)",
                       host_addr(dph_op), t));
      if (dph_ours && !s_hready && s_hresp === 1'b1)
        dph_error_first = 1;
      if (s_hready) begin
        complete_transfer(t);
        dph_valid = 0;
      end
      else begin
        dph_waits = dph_waits + 1;
        if (!dph_ours) begin
          if (other_wait_left > 0)
            other_wait_left = other_wait_left - 1;
          other_ready = (other_wait_left == 0);
        end
      end
    end

    // address phase
    if (aph_valid && s_hready) begin
      flags = host_flags(aph_op);
      if (flags[14]) begin
        command_event_count = command_event_count + 1;
        command_address_time = $realtime - hclk_drive_delay;
      end
      dph_address_time = $realtime - hclk_drive_delay;
      dph_valid = 1;
      dph_op = aph_op;
      dph_index = aph_index;
      dph_ours = flags[6];
      dph_waits = 0;
      dph_error_first = 0;
      dph_wdata = host_data(aph_op);
      other_wait_left = flags[6] ? 0 : int'(aph_op[7:0]);
      other_ready = (other_wait_left == 0);
      aph_valid = 0;
    end
    else if (!dph_valid) begin
      other_ready = 1'b1;
    end
  endtask

  task automatic complete_transfer(input longint t);
    logic [23:0] flags;
    int response;
    int expected;
    bit alternative_ok;
    bit data_ok;
    logic [31:0] expected_data;
    logic [31:0] expected_mask;
    int range_bit;
    logic [1:0] sweep_bits;
    logic [1:0] sweep_known;
    flags = host_flags(dph_op);
    transfers_done = transfers_done + 1;
    progress_stamp = progress_stamp + 1;
    if (!dph_ours)
      return;
    response = s_hresp ? RESP_ERROR : RESP_OKAY;
    expected = int'(flags[9:8]);
    if (verbose != 0)
      $display("%0.1f ns host op %0d: %0s %h size %0d trans %0d data %h -> %0s rdata %h after %0d waits",
               $realtime, dph_index, flags[5] ? "write" : "read", host_addr(dph_op), flags[2:0], flags[4:3],
               flags[5] ? dph_wdata : host_data(dph_op), response == RESP_ERROR ? "ERROR" : "OKAY",
               s_hrdata, dph_waits);
    expected_data = host_data(dph_op);
    expected_mask = host_mask(dph_op);
    if (flags[19] || flags[20] || flags[21]) begin
      angle_range_expected(dph_op, range_bit);
      if (range_bit < 0)
        expected_mask[5] = 1'b0;
      else
        expected_data[5] = range_bit[0];
    end
    if (flags[23]) begin
      sweep_status_expected(dph_op, sweep_bits, sweep_known);
      expected_data[0] = sweep_bits[0];
      expected_mask[0] = sweep_known[0];
      expected_data[5] = sweep_bits[1];
      expected_mask[5] = sweep_known[1];
    end
    if (flags[20])
      clear_rule_at_take_edge(dph_op);
    // a table word read back after a remembered command: the old word (alternative) if that
    // command was refused
    if (flags[22] && remembered_response != RESP_OKAY)
      expected_data = host_alternative(dph_op);
    data_ok = ((s_hrdata ^ expected_data) & expected_mask) === 32'd0;

    if (host_code(dph_op) == H_POLL) begin
      poll_busy = 0;
      if (response == RESP_OKAY && data_ok) begin
        host_pc = host_pc + 1;
        poll_count = 0;
      end
      else begin
        poll_count = poll_count + 1;
        if (poll_count > int'(host_extra(dph_op)))
          fail($sformatf("register %h never read %h under mask %h (last %h, host op %0d)",
                         host_addr(dph_op), host_data(dph_op), host_mask(dph_op), s_hrdata, dph_index));
      end
      return;
    end

    if (response == RESP_ERROR && !dph_error_first)
      fail($sformatf("ERROR response to %h in one cycle at hclk edge %0d", host_addr(dph_op), t));
    if (expected != 2 && response != expected)
      fail($sformatf("%0s %0s %h (size %0d, trans %0d, host op %0d): got %0s, expected %0s",
                     flags[14] ? "command" : "transfer", flags[5] ? "write" : "read",
                     host_addr(dph_op), flags[2:0], flags[4:3], dph_index,
                     response == RESP_ERROR ? "ERROR" : "OKAY", expected == RESP_ERROR ? "ERROR" : "OKAY"));
    if (flags[10]) begin
      if (response == RESP_OKAY && dph_waits != 0)
        fail($sformatf("access to %h (host op %0d) took %0d wait states, expected none",
                       host_addr(dph_op), dph_index, dph_waits));
      if (response == RESP_ERROR && dph_waits != 1)
        fail($sformatf("ERROR to %h (host op %0d) took %0d cycles, expected two",
                       host_addr(dph_op), dph_index, dph_waits + 1));
    end
    if (flags[14]) begin
      if (dph_waits > command_waits_max)
        command_waits_max = dph_waits;
    end
    if (flags[18])
      remembered_response = response;
    if (flags[11] && !flags[5] && response == RESP_OKAY) begin
      alternative_ok = flags[12] || (flags[13] && remembered_response != RESP_OKAY);
      if (!data_ok && !(alternative_ok && ((s_hrdata ^ host_alternative(dph_op)) & host_mask(dph_op)) === 32'd0))
        fail($sformatf("read of %h (host op %0d): got %h, expected %h under mask %h%0s",
                       host_addr(dph_op), dph_index, s_hrdata, expected_data, expected_mask,
                       alternative_ok ? $sformatf(" or %h", host_alternative(dph_op)) : ""));
    end
  endtask

  // ANGLE_RANGE of a STATUS read of a frame that sets it. The core sets the bit
  // on the fourth clk edge after the frame's start of frame is accepted. With
  // flag 19 the read must show it from the fourth hclk edge after that edge on,
  // and the value before (alternative) up to the second. With flag 20 it
  // follows the order of that edge and the last command, a status clear, which
  // the core takes on the third or fourth clk edge after the hclk edge that
  // ends the command's data phase. With flag 21 the frame is cut by the
  // next pixel, a start of frame, and sets it only if that pixel is accepted
  // three or more clk edges after its own. -1: either.
  task automatic angle_range_expected(input logic [191:0] op, output int value);
    logic [23:0] flags;
    longint start_edge;
    real set_time;
    longint edges;
    longint address_edge;
    logic [31:0] new_word;
    logic [31:0] old_word;
    flags = host_flags(op);
    new_word = host_data(op);
    old_word = host_alternative(op);
    start_edge = accept_edge[host_extra(op) >> 8];
    set_time = 0.0001 + clk_period / 2.0 + real'(start_edge + 3) * clk_period;
    if (flags[21]) begin
      edges = accept_edge[(host_extra(op) >> 8) + 1] - start_edge;
      value = start_edge < 0 || edges < 0 ? -1 : edges >= 3 ? 1 : 0;
      $display("ANGLE_RANGE of a frame cut %0d clk edges after its start: read %0d, expected %0d",
               edges, s_hrdata[5], value);
    end
    else if (flags[19]) begin
      edges = 0;
      if (start_edge >= 0 && dph_address_time > set_time)
        edges = longint'($floor((dph_address_time - set_time) / hclk_period)) + 1;
      value = edges >= 4 ? int'(new_word[5]) : edges == 3 ? -1 : int'(old_word[5]);
      if (verbose != 0)
        $display("ANGLE_RANGE set at %0.1f ns, read's address phase at %0.1f ns, hclk edge %0d after: expected %0d",
                 set_time, dph_address_time, edges, value);
    end
    else begin
      if (start_edge < 0)
        fail($sformatf("STATUS read (host op %0d) before its frame started", dph_index));
      address_edge = longint'($floor((command_address_time + hclk_period - clk_period / 2.0) / clk_period)) + 1;
      edges = start_edge + 4 - address_edge;
      value = edges < 3 ? 0 : edges > 3 ? 1 : -1;
      $display("ANGLE_RANGE set at %0.1f ns, clk edge %0d after the clear's data phase (%0.1f ns): read %0d, expected %0s",
               set_time, edges, command_address_time, s_hrdata[5], value < 0 ? "either" : value == 0 ? "0" : "1");
    end
  endtask

  task automatic host_fetch();
    logic [191:0] op;
    int guard;
    bit scheduled;
    guard = 0;
    while (!aph_valid && !host_done && fabric_reset_state == 0 && !wait_core_release && guard < 64) begin
      guard = guard + 1;
      if (host_idle_left > 0) begin
        host_idle_left = host_idle_left - 1;
        break;
      end
      op = host_program[host_pc];
      case (host_code(op))
        H_TRANSFER: begin
          aph_valid = 1;
          aph_op = op;
          aph_index = host_pc;
          host_pc = host_pc + 1;
        end
        H_POLL: begin
          if (dph_valid || poll_busy)
            break;
          aph_valid = 1;
          aph_op = op;
          aph_index = host_pc;
          poll_busy = 1;
        end
        H_IDLE: begin
          host_idle_left = host_extra(op);
          host_pc = host_pc + 1;
        end
        H_MARK: begin
          if (dph_valid || poll_busy)
            break;
          host_mark = int'(host_extra(op));
          host_pc = host_pc + 1;
          progress_stamp = progress_stamp + 1;
        end
        H_WAIT_CORE: begin
          if (dph_valid || poll_busy || core_mark < int'(host_extra(op)))
            break;
          host_pc = host_pc + 1;
          progress_stamp = progress_stamp + 1;
        end
        H_WAIT_CORE_RESET: begin
          // wait for the given core reset to end (1 is the first)
          if (dph_valid || poll_busy)
            break;
          if (core_release_count >= int'(host_extra(op))) begin
            host_pc = host_pc + 1;
          end
          else begin
            wait_core_release = 1;
            wait_core_release_target = int'(host_extra(op));
            break;
          end
        end
        H_FABRIC_RESET: begin
          schedule_fabric_reset(op, scheduled);
          if (scheduled)
            host_pc = host_pc + 1;
          break;
        end
        H_END: begin
          if (dph_valid || poll_busy)
            break;
          host_done = 1;
          progress_stamp = progress_stamp + 1;
        end
        default: begin
          fail($sformatf("unknown host operation %h at %0d", op, host_pc));
          host_done = 1;
        end
      endcase
    end

    // a reset timed from the command just issued
    op = host_program[host_pc];
    if (aph_valid && aph_op[174] && host_code(op) == H_FABRIC_RESET &&
        op[15:8] != RESET_NOW && op[15:8] != RESET_WITH_CORE &&
        fabric_reset_state == 0) begin
      schedule_fabric_reset(op, scheduled);
      if (scheduled)
        host_pc = host_pc + 1;
    end
  endtask

  // Offsets count hclk edges from the next edge (the address phase of a
  // command issued now); the first edge that sees hresetn low is the target.
  task automatic schedule_fabric_reset(input logic [191:0] op, output bit scheduled);
    logic [7:0] mode;
    scheduled = 0;
    mode = op[15:8];
    if (mode == RESET_WITH_CORE) begin
      if (dph_valid || poll_busy || both_reset_count <= both_reset_handled)
        return;
      both_reset_handled = both_reset_handled + 1;
      fabric_reset_target = hclk_edge + 1 + longint'(op[23:16]);
    end
    else if (mode == RESET_NOW)
      fabric_reset_target = hclk_edge + 1;
    else
      fabric_reset_target = hclk_edge + 1 + longint'(mode);
    fabric_reset_length = int'(op[7:0]);
    fabric_reset_seen = 0;
    fabric_reset_state = 1;
    if (fabric_reset_target == hclk_edge + 1)
      assert_fabric_reset_soon();
    scheduled = 1;
  endtask

  task automatic host_drive();
    logic [23:0] flags;
    if (aph_valid) begin
      flags = host_flags(aph_op);
      ahb_hsel = flags[6];
      ahb_haddr = aph_op[143:128];
      ahb_htrans = flags[4:3];
      ahb_hwrite = flags[5];
      ahb_hsize = flags[2:0];
      ahb_address_copy = flags[17:16];
    end
    else begin
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      ahb_haddr = 16'(next_random());
      ahb_hwrite = 1'b0;
      ahb_hsize = 3'd2;
    end
    if (dph_valid) begin
      ahb_hwdata = dph_wdata;
      ahb_data_copy = dph_op[177:176];
    end
    else
      ahb_hwdata = next_random();
  endtask

  // ---------------------------------------------------------------------
  // Angle range flag: core reset timed from a start of frame, clear rule
  // ---------------------------------------------------------------------

  // Placed just before a strict start-of-frame pixel, which is presented on
  // this edge and so accepted on the fourth edge after it (E0). rst_n falls
  // inside the cycle before edge E0 + offset, which is the first edge to see
  // it. Nothing is presented after the start of frame until the reset ends.
  task automatic arm_reset_from_sof(input logic [63:0] op);
    logic [63:0] next_op;
    int next_index;
    longint offset;
    longint boundary;
    int length;
    real fraction;
    real fall_delay;
    real release_time;
    real distance;
    int tries;
    next_index = core_pc + 1;
    while (core_code(core_program[next_index]) == C_DRAIN_RULE)
      next_index = next_index + 1;
    next_op = core_program[next_index];
    if (core_code(next_op) != C_PIXEL || !next_op[31] || !next_op[48] || !next_op[49] ||
        next_op[47:32] != 0 || gaps_percent != 0)
      fail($sformatf("core op %0d: a timed reset must precede a strict start of frame without gaps", core_pc));
    offset = longint'($signed(op[55:48]));
    boundary = longint'(op[47:24]);
    length = int'(op[15:0]);
    if (offset < -1)
      fail($sformatf("core op %0d: reset offset %0d is before the start of frame can be taken", core_pc, offset));
    report_reset_sweeps();
    sweep_count = sweep_count + 1;
    sweep_sof_edge = clk_edge + 4;
    sweep_fall_edge = sweep_sof_edge + offset;
    sweep_rise_edge = NEVER;
    $display("core reset %0d: rst_n falls before clk edge E0%0s%0d, E0 = %0d",
             sweep_count, offset < 0 ? "-" : "+", offset < 0 ? -offset : offset, sweep_sof_edge);

    // the release is kept clear of hclk edges, as in start_core_reset
    tries = 0;
    do begin
      fraction = random_fraction(0.2, 0.8);
      fall_delay = real'(3 + offset) * clk_period + (fraction - 0.1) * clk_period;
      release_time = $realtime + fall_delay + real'(length) * clk_period;
      distance = release_time - hclk_first_edge
                 - $floor((release_time - hclk_first_edge) / hclk_period) * hclk_period;
      tries = tries + 1;
    end while ((distance < 0.35 || distance > hclk_period - 0.2) && tries < 40);

    fork
      begin
        #(fall_delay);
        rst_n = 1'b0;
        rst_fall_edge = clk_edge + 1;
        if (rst_fall_edge != sweep_fall_edge)
          fail($sformatf("timed core reset fell before edge %0d, planned %0d", rst_fall_edge, sweep_fall_edge));
        core_reset_busy = 1;
        reset_boundary = boundary;
        // no pixel follows the start of frame, so the other sticky bits stay clear
        #(real'(length) * clk_period);
        release_core_reset();
        sweep_rise_edge = rst_rise_edge;
      end
    join_none
  endtask

  // hclk edges after clk edge `number` up to and including the one at `moment`
  function automatic longint hclk_edges_after(input longint number, input real moment);
    real edge_time;
    if (number >= NEVER / 2)
      return 0;
    edge_time = 0.0001 + clk_period / 2.0 + real'(number - 1) * clk_period;
    if (moment <= edge_time)
      return 0;
    return longint'($floor((moment - edge_time) / hclk_period)) + 1;
  endfunction

  // CORE_READY (bit 0) and ANGLE_RANGE (bit 1 here) of a STATUS read during
  // the timed reset. The synchronizer's output rises on fall + 1 (fall + 2 if
  // rst_n fell close to the edge), the core's bits clear on the edge after,
  // and CORE_READY comes back two or three edges after rst_n rises. A frame
  // sets ANGLE_RANGE on E4 if that edge comes no later than the rise. Every
  // change shows in a read whose address phase ends on the fourth hclk edge
  // after it or later, and never in one that ends on the second or earlier.
  task automatic sweep_status_expected(input logic [191:0] op, output logic [1:0] bits,
                                       output logic [1:0] known);
    longint set_edge;
    longint after_set;
    bit may_set;
    bit sure_set;
    set_edge = sweep_sof_edge + 4;
    bits = 2'b00;
    known = 2'b00;

    if (hclk_edges_after(sweep_fall_edge + 2, dph_address_time) <= 2) begin
      bits[0] = 1'b1;
      known[0] = 1'b1;
    end
    else if (hclk_edges_after(sweep_fall_edge + 3, dph_address_time) >= 4 &&
             hclk_edges_after(sweep_rise_edge + 2, dph_address_time) <= 2) begin
      known[0] = 1'b1;
    end
    else if (hclk_edges_after(sweep_rise_edge + 3, dph_address_time) >= 4) begin
      bits[0] = 1'b1;
      known[0] = 1'b1;
    end

    may_set = set_edge <= sweep_fall_edge + 2;
    sure_set = set_edge <= sweep_fall_edge + 1;
    after_set = hclk_edges_after(set_edge, dph_address_time);
    if (!may_set || after_set <= 2 || hclk_edges_after(sweep_fall_edge + 3, dph_address_time) >= 4) begin
      known[1] = 1'b1;
    end
    else if (sure_set && after_set >= 4 && hclk_edges_after(sweep_fall_edge + 2, dph_address_time) <= 2) begin
      bits[1] = 1'b1;
      known[1] = 1'b1;
    end

    sweep_reads = sweep_reads + 1;
    if (known[1] && bits[1])
      sweep_reads_set = sweep_reads_set + 1;
    if (known[1] && !bits[1])
      sweep_reads_clear = sweep_reads_clear + 1;
    if (s_hrdata[5] === 1'b1)
      sweep_seen_set = sweep_seen_set + 1;
    if (known[0] && !bits[0])
      sweep_reads_not_ready = sweep_reads_not_ready + 1;
    if ((known[1] && bits[1]) || s_hrdata[5] === 1'b1)
      $display("core reset %0d: STATUS %h read %0d hclk edges after E4, expected ANGLE_RANGE %0s, CORE_READY %0s",
               sweep_count, s_hrdata, after_set, known[1] ? (bits[1] ? "1" : "0") : "either",
               known[0] ? (bits[0] ? "1" : "0") : "either");
  endtask

  task automatic report_reset_sweeps();
    if (sweep_count == 0)
      return;
    $display("core reset %0d: %0d STATUS reads, ANGLE_RANGE required set in %0d and clear in %0d, read set in %0d, CORE_READY required low in %0d",
             sweep_count, sweep_reads, sweep_reads_set, sweep_reads_clear, sweep_seen_set, sweep_reads_not_ready);
    sweep_reads_not_ready = 0;
    sweep_reads = 0;
    sweep_reads_set = 0;
    sweep_reads_clear = 0;
    sweep_seen_set = 0;
  endtask

  // A read of ANGLE_RANGE after a status clear and an outside frame (flag 20).
  // Where a register-level monitor reports the clk edge that took the clear,
  // the interface's rule decides the bit exactly: set when the frame's E4 is
  // on or after that edge. Otherwise the read is judged at the ports alone.
  task automatic clear_rule_at_take_edge(input logic [191:0] op);
    longint set_edge;
    longint address_edge;
    longint after;
    bit value;
    if (clear_take_edge < 0) begin
      if (!clear_rule_noted)
        $display("ANGLE_RANGE after a status clear is judged at the ports only: no take edge is observed in this run");
      clear_rule_noted = 1;
      return;
    end
    set_edge = accept_edge[host_extra(op) >> 8] + 4;
    address_edge = longint'($floor((command_address_time + hclk_period - clk_period / 2.0) / clk_period)) + 1;
    after = clear_take_edge - address_edge;
    value = set_edge >= clear_take_edge;
    $display("ANGLE_RANGE set on clk edge %0d, clear taken on edge %0d (%0d after the request): read %0d, expected %0d",
             set_edge, clear_take_edge, after, s_hrdata[5], value);
    if (after < 3 || after > 4)
      fail($sformatf("status clear taken on clk edge %0d, %0d edges after the hclk edge that raised it (edge %0d)",
                     clear_take_edge, after, address_edge));
    if (s_hrdata[5] !== value)
      fail($sformatf("ANGLE_RANGE read %b after a clear taken on clk edge %0d and a setting edge %0d, expected %b",
                     s_hrdata[5], clear_take_edge, set_edge, value));
  endtask

endmodule
