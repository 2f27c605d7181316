// The bench of czc_tb with register-level checks of ANGLE_RANGE, for RTL only
//
// This is a top of its own because the sign-off bench may not reach inside the
// design, and the netlist simulations keep none of these names. It hands the
// clear's take edge to the driver, which then judges the reads after a clear
// exactly; under czc_tb alone those reads are judged at the ports.
`timescale 1ns/1ps

module czc_registers_tb;

  czc_tb bench ();

  localparam longint NONE = -1;

  // what the current clk edge samples
  logic        sampled_rst;
  logic        sampled_clear;
  logic        sampled_start;
  logic        sampled_sync;
  logic [11:0] sampled_angle;
  logic [1:0]  sampled_select;
  logic [11:0] sampled_anchor0;
  logic [11:0] sampled_anchor1;
  logic [11:0] sampled_anchor2;

  // the flag as the interface defines it
  logic        expected = 1'b0;
  bit          expected_known = 0;
  logic [11:0] captured_angle = '0;
  logic [1:0]  captured_select = '0;
  logic [11:0] captured_anchor0 = '0;
  logic [11:0] captured_anchor1 = '0;
  logic [11:0] captured_anchor2 = '0;
  longint      pending [$];
  longint      set_edge = NONE;
  bit          in_reset = 0;

  // command request, counted in clk edges from the hclk edge that raised it
  bit          request_open = 0;
  int          request_edges = 0;
  bit          request_crossed_reset = 0;

  // tallies
  longint      edges_checked = 0;
  int          setting_edges = 0;
  int          clears_taken = 0;
  int          clears_on_setting_edge = 0;
  int          clears_timed = 0;
  int          frames_cut = 0;
  int          resets_seen = 0;
  int          resets_with_flag = 0;

  function automatic bit outside(input logic [11:0] angle, input logic [1:0] select,
                                 input logic [11:0] anchor0, input logic [11:0] anchor1,
                                 input logic [11:0] anchor2);
    logic [11:0] low;
    logic [11:0] high;
    case (select)
      2'd0: begin low = anchor0; high = anchor1; end
      2'd1: begin low = anchor1; high = anchor2; end
      2'd2: begin low = anchor2; high = anchor0; end
      default: begin low = anchor0; high = anchor0; end
    endcase
    if (low > high) begin
      low = low ^ high;
      high = low ^ high;
      low = low ^ high;
    end
    return low != high && (angle < low || angle > high);
  endfunction

  task automatic register_fail(input string reason);
    $display("BENCH FAIL register level: %0s (at %0.1f ns)", reason, $realtime);
    $finish;
  endtask

  always @(posedge bench.dut.u_fabric.command_request) begin
    request_open = 1;
    request_edges = 0;
    request_crossed_reset = 0;
  end

  always @(posedge bench.clk) begin
    longint e;
    bit setting;
    logic actual;

    // values before the edge
    e = bench.driver.clk_edge;
    sampled_rst = bench.dut.rst;
    sampled_clear = bench.dut.u_command.clear_status;
    sampled_start = bench.pix_in_valid && bench.pix_in_ready && bench.pix_in_sof;
    sampled_sync = bench.chain_in_sync;
    sampled_angle = bench.chain_in_angle;
    sampled_select = bench.chain_in_slot;
    sampled_anchor0 = bench.dut.u_command.cfg_anchor0;
    sampled_anchor1 = bench.dut.u_command.cfg_anchor1;
    sampled_anchor2 = bench.dut.u_command.cfg_anchor2;
    if (request_open)
      request_edges = request_edges + 1;

    if (sampled_rst === 1'b1) begin
      // the reset acts on this edge: the synchronizer's output rose on the one before
      if (!in_reset) begin
        resets_seen = resets_seen + 1;
        // the power-up reset has no fall, and its synchronizer may start high
        if (bench.driver.rst_fall_edge > 1 &&
            (e - bench.driver.rst_fall_edge < 2 || e - bench.driver.rst_fall_edge > 3))
          register_fail($sformatf("core reset acts on clk edge %0d, rst_n fell before edge %0d", e,
                                  bench.driver.rst_fall_edge));
        if (expected_known && expected) begin
          resets_with_flag = resets_with_flag + 1;
          $display("register level: ANGLE_RANGE set on clk edge %0d, cleared by the core reset on edge %0d (rst_n fell before edge %0d)",
                   set_edge, e, bench.driver.rst_fall_edge);
        end
      end
      in_reset = 1;
      expected = 1'b0;
      expected_known = 1;
      pending.delete();
      captured_angle = '0;
      captured_select = '0;
      captured_anchor0 = '0;
      captured_anchor1 = '0;
      captured_anchor2 = '0;
      request_crossed_reset = 1;
    end
    else if (sampled_rst === 1'b0) begin
      in_reset = 0;

      // setting edge of a judged outside frame
      setting = 0;
      for (int i = pending.size() - 1; i >= 0; i--) begin
        if (pending[i] == e) begin
          setting = 1;
          pending.delete(i);
        end
      end
      if (setting) begin
        setting_edges = setting_edges + 1;
        if (!expected)
          set_edge = e;
      end

      if (sampled_clear === 1'b1) begin
        clears_taken = clears_taken + 1;
        if (setting)
          clears_on_setting_edge = clears_on_setting_edge + 1;
        bench.driver.clear_take_edge = e;
        if (request_open && !request_crossed_reset) begin
          clears_timed = clears_timed + 1;
          if (request_edges < 3 || request_edges > 4)
            register_fail($sformatf("status clear taken on clk edge %0d, %0d edges after the hclk edge that raised the request",
                                    e, request_edges));
        end
      end
      if (bench.dut.u_command.take === 1'b1)
        request_open = 0;

      if (setting)
        expected = 1'b1;
      else if (sampled_clear === 1'b1)
        expected = 1'b0;

      // a sync counts for a start of frame on the same edge
      if (sampled_sync === 1'b1) begin
        captured_angle = sampled_angle;
        captured_select = sampled_select;
        captured_anchor0 = sampled_anchor0;
        captured_anchor1 = sampled_anchor1;
        captured_anchor2 = sampled_anchor2;
      end

      // a start of frame cuts a frame begun one or two edges before, which is never judged
      if (sampled_start === 1'b1) begin
        for (int i = pending.size() - 1; i >= 0; i--) begin
          if (pending[i] == e + 3 || pending[i] == e + 2) begin
            frames_cut = frames_cut + 1;
            pending.delete(i);
          end
        end
        if (outside(captured_angle, captured_select, captured_anchor0, captured_anchor1, captured_anchor2))
          pending.push_back(e + 4);
      end
    end
    else if (expected_known) begin
      register_fail($sformatf("core reset unknown at clk edge %0d", e));
    end

    // the register after the edge
    #0.05;
    actual = bench.dut.u_command.sticky_angle_range;
    if (expected_known) begin
      edges_checked = edges_checked + 1;
      if (actual !== expected)
        register_fail($sformatf("sticky_angle_range is %b after clk edge %0d, expected %b%0s%0s", actual, e, expected,
                                setting ? " (setting edge)" : "", sampled_clear === 1'b1 ? " (clear taken)" : ""));
    end
  end

  final begin
    $display("register level: %0d clk edges checked, %0d setting edges, %0d clears taken (%0d on a setting edge, %0d timed from the request), %0d frames cut before judgement, %0d core resets (%0d with ANGLE_RANGE set)",
             edges_checked, setting_edges, clears_taken, clears_on_setting_edge, clears_timed, frames_cut,
             resets_seen, resets_with_flag);
  end

endmodule
