// Core side of the command handshake: commit, clear status and table commands
//
// The request from the fabric is synchronized, and the command is taken on the
// first edge that sees it high: the acknowledge rises, a commit or a status
// clear is done, and a table command is passed to its owner's host port, where
// it waits for done. The answer registers are written when the command
// finishes, and the acknowledge falls once the request has fallen too, so a
// command that was taken is always finished even if the fabric is reset.
module czc_command (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         command_request,
  output logic         command_acknowledge,
  input  logic [1:0]   hold_command,
  input  logic [1:0]   hold_table,
  input  logic [7:0]   hold_address,
  input  logic [255:0] hold_wdata,
  input  logic [10:0]  hold_width,
  input  logic [11:0]  hold_height,
  input  logic [1:0]   hold_bank,
  input  logic [11:0]  hold_anchor0,
  input  logic [11:0]  hold_anchor1,
  input  logic [11:0]  hold_anchor2,
  output logic         answer_error,
  output logic [255:0] answer_rdata,

  output logic [10:0]  cfg_width,
  output logic [11:0]  cfg_height,
  output logic [1:0]   cfg_bank,
  output logic [11:0]  cfg_anchor0,
  output logic [11:0]  cfg_anchor1,
  output logic [11:0]  cfg_anchor2,

  output logic         host_zm_req,
  output logic         host_zm_write,
  output logic [7:0]   host_zm_addr,
  output logic [255:0] host_zm_wdata,
  input  logic         host_zm_done,
  input  logic         host_zm_refused,
  input  logic [255:0] host_zm_rdata,

  output logic         host_ks_req,
  output logic         host_ks_write,
  output logic [5:0]   host_ks_addr,
  output logic [255:0] host_ks_wdata,
  input  logic         host_ks_done,
  input  logic         host_ks_refused,
  input  logic [255:0] host_ks_rdata,

  output logic         host_lm_req,
  output logic         host_lm_write,
  output logic [7:0]   host_lm_addr,
  output logic [255:0] host_lm_wdata,
  input  logic         host_lm_done,
  input  logic         host_lm_refused,
  input  logic [255:0] host_lm_rdata,

  input  logic         event_early_sof,
  input  logic         event_long_frame,
  input  logic         event_framing,
  input  logic         event_angle_range,
  input  logic [3:0]   frame_active,
  output logic [5:0]   core_status
);

  localparam logic [1:0] COMMAND_COMMIT = 2'd0;
  localparam logic [1:0] COMMAND_WRITE  = 2'd1;
  localparam logic [1:0] COMMAND_READ   = 2'd2;

  localparam logic [1:0] TABLE_ZM = 2'd0;
  localparam logic [1:0] TABLE_KS = 2'd1;
  localparam logic [1:0] TABLE_LM = 2'd2;

  localparam logic [1:0] STATE_IDLE   = 2'd0;
  localparam logic [1:0] STATE_HOST   = 2'd2;
  localparam logic [1:0] STATE_FINISH = 2'd3;

  logic         request;
  logic [1:0]   state;
  logic         take;

  logic         commit_valid;
  logic         table_valid;
  logic         commit_load;
  logic         clear_status;
  logic         host_done;
  logic         host_refused;
  logic [255:0] host_rdata;
  logic         rdata_load;
  logic         rdata_clk;

  logic         core_ready;
  logic         any_frame_active;
  logic         sticky_early_sof;
  logic         sticky_long_frame;
  logic         sticky_framing;
  logic         sticky_angle_range;

  czc_sync #(
    .WIDTH      (1),
    .RESET_VALUE(1'b0)
  ) u_request_sync (
    .clk     (clk),
    .rst     (rst),
    .async_in(command_request),
    .sync_out(request)
  );

  // command decode on the take edge
  // The holding registers were loaded on the hclk edge that raised the
  // request, so they have been stable for over two clk periods when it is taken.
  assign take         = (state == STATE_IDLE) & request;
  assign commit_valid = (hold_width >= 11'd128) & (hold_width <= 11'd1024) & (hold_height >= 12'd2);
  assign table_valid  = (hold_table == TABLE_ZM)
                      | (hold_table == TABLE_LM)
                      | ((hold_table == TABLE_KS) & (hold_address[7:6] == 2'b00));
  assign commit_load  = take & (hold_command == COMMAND_COMMIT) & commit_valid;
  assign clear_status = take & (&hold_command);

  // host ports
  assign host_zm_write = host_zm_req & (hold_command == COMMAND_WRITE);
  assign host_zm_addr  = hold_address;
  assign host_zm_wdata = hold_wdata;
  assign host_ks_write = host_ks_req & (hold_command == COMMAND_WRITE);
  assign host_ks_addr  = hold_address[5:0];
  assign host_ks_wdata = hold_wdata;
  assign host_lm_write = host_lm_req & (hold_command == COMMAND_WRITE);
  assign host_lm_addr  = hold_address;
  assign host_lm_wdata = hold_wdata;

  always_comb begin
    case (hold_table)
      TABLE_ZM: begin
        host_done    = host_zm_done;
        host_refused = host_zm_refused;
        host_rdata   = host_zm_rdata;
      end
      TABLE_KS: begin
        host_done    = host_ks_done;
        host_refused = host_ks_refused;
        host_rdata   = host_ks_rdata;
      end
      default: begin
        host_done    = host_lm_done;
        host_refused = host_lm_refused;
        host_rdata   = host_lm_rdata;
      end
    endcase
  end

  // handshake and command sequence
  // answer_error resets to 1, so a command that the fabric sees ending in a
  // core reset is answered with ERROR.
  always_ff @(posedge clk) begin
    if (rst) begin
      state               <= STATE_IDLE;
      command_acknowledge <= 1'b0;
      answer_error        <= 1'b1;
      host_zm_req         <= 1'b0;
      host_ks_req         <= 1'b0;
      host_lm_req         <= 1'b0;
    end
    else begin
      case (state)
        STATE_IDLE: begin
          if (request) begin
            command_acknowledge <= 1'b1;
            if (hold_command[1] == hold_command[0]) begin
              answer_error <= (hold_command == COMMAND_COMMIT) & ~commit_valid;
              state        <= STATE_FINISH;
            end
            else if (~table_valid) begin
              answer_error <= 1'b1;
              state        <= STATE_FINISH;
            end
            else begin
              host_zm_req <= hold_table == TABLE_ZM;
              host_ks_req <= hold_table == TABLE_KS;
              host_lm_req <= hold_table == TABLE_LM;
              state       <= STATE_HOST;
            end
          end
        end

        STATE_HOST: begin
          if (host_done) begin
            host_zm_req  <= 1'b0;
            host_ks_req  <= 1'b0;
            host_lm_req  <= 1'b0;
            answer_error <= host_refused;
            state        <= STATE_FINISH;
          end
        end

        default: begin
          if (~request) begin
            command_acknowledge <= 1'b0;
            state               <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  // table read data for the fabric
  assign rdata_load = (state == STATE_HOST) & host_done & (hold_command == COMMAND_READ);

  czc_clock_gate u_rdata_gate (
    .clk        (clk),
    .enable     (rdata_load),
    .test_enable(scan_en),
    .gated_clk  (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    answer_rdata <= host_rdata;
  end

  // committed configuration
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_width   <= 11'd1024;
      cfg_height  <= 12'd2400;
      cfg_bank    <= '0;
      cfg_anchor0 <= '0;
      cfg_anchor1 <= '0;
      cfg_anchor2 <= '0;
    end
    else if (commit_load) begin
      cfg_width   <= hold_width;
      cfg_height  <= hold_height;
      cfg_bank    <= hold_bank;
      cfg_anchor0 <= hold_anchor0;
      cfg_anchor1 <= hold_anchor1;
      cfg_anchor2 <= hold_anchor2;
    end
  end

  // status
  // An event in the cycle of a clear sets its bit again.
  always_ff @(posedge clk) begin
    if (rst) begin
      core_ready         <= 1'b0;
      any_frame_active   <= 1'b0;
      sticky_early_sof   <= 1'b0;
      sticky_long_frame  <= 1'b0;
      sticky_framing     <= 1'b0;
      sticky_angle_range <= 1'b0;
    end
    else begin
      core_ready         <= 1'b1;
      any_frame_active   <= |frame_active;
      sticky_early_sof   <= event_early_sof | (sticky_early_sof & ~clear_status);
      sticky_long_frame  <= event_long_frame | (sticky_long_frame & ~clear_status);
      sticky_framing     <= event_framing | (sticky_framing & ~clear_status);
      sticky_angle_range <= event_angle_range | (sticky_angle_range & ~clear_status);
    end
  end

  assign core_status = {sticky_angle_range, sticky_framing, sticky_long_frame, sticky_early_sof, any_frame_active, core_ready};

endmodule
