// AHB-Lite slave, registers, staging word and the fabric side of the command handshake
//
// Register accesses are answered without wait states from registers that the
// bus writes directly. A write of COMMAND copies the command, the table address,
// the staging word and the configuration into holding registers and raises
// command_request, and the bus waits. The core raises command_acknowledge when
// it takes the command and lowers it once the command is finished and the
// request has fallen, so the holding registers stay untouched while the
// acknowledge is high and the answer is read after it falls.
module czc_fabric (
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         scan_en,

  input  logic         ahb_hsel,
  input  logic [15:0]  ahb_haddr,
  // SEQ is taken like NONSEQ and BUSY like IDLE, so bit 0 is not read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]   ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic         ahb_hready,
  input  logic [31:0]  ahb_hwdata,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,

  output logic         command_request,
  input  logic         command_acknowledge,
  output logic [1:0]   hold_command,
  output logic [1:0]   hold_table,
  output logic [7:0]   hold_address,
  output logic [255:0] hold_wdata,
  output logic [10:0]  hold_width,
  output logic [11:0]  hold_height,
  output logic [1:0]   hold_bank,
  output logic [11:0]  hold_anchor0,
  output logic [11:0]  hold_anchor1,
  output logic [11:0]  hold_anchor2,
  input  logic         answer_error,
  input  logic [255:0] answer_rdata,

  input  logic [5:0]   core_status
);

  localparam logic [31:0] BLOCK_ID = 32'h435A4302;

  localparam logic [4:0] INDEX_ID           = 5'd0;
  localparam logic [4:0] INDEX_STATUS       = 5'd1;
  localparam logic [4:0] INDEX_FRAME_WIDTH  = 5'd2;
  localparam logic [4:0] INDEX_FRAME_HEIGHT = 5'd3;
  localparam logic [4:0] INDEX_KERNEL_BANK  = 5'd4;
  localparam logic [4:0] INDEX_ANCHOR0      = 5'd5;
  localparam logic [4:0] INDEX_ANCHOR1      = 5'd6;
  localparam logic [4:0] INDEX_ANCHOR2      = 5'd7;
  localparam logic [4:0] INDEX_TABLE_ADDR   = 5'd8;
  localparam logic [4:0] INDEX_COMMAND      = 5'd9;

  localparam logic [1:0] COMMAND_READ = 2'd2;

  localparam logic [1:0] STATE_IDLE    = 2'd0;
  localparam logic [1:0] STATE_START   = 2'd1;
  localparam logic [1:0] STATE_REQUEST = 2'd2;
  localparam logic [1:0] STATE_FINISH  = 2'd3;

  logic         hrst;
  logic [5:0]   status;
  logic         core_ready;
  logic         acknowledge;

  logic [10:0]  frame_width;
  logic [11:0]  frame_height;
  logic [1:0]   kernel_bank;
  logic [11:0]  anchor0;
  logic [11:0]  anchor1;
  logic [11:0]  anchor2;
  logic [9:0]   table_addr;
  logic [255:0] staging;

  logic         transfer;
  logic [4:0]   index;
  logic         in_map;
  logic         size_error;
  logic         access_error;
  logic         command_write;

  logic         write_pending;
  logic [4:0]   write_index;
  logic [1:0]   command_state;
  logic [2:0]   settle_count;

  logic [1:0]   next_state;
  logic         next_request;
  logic         next_hreadyout;
  logic         next_hresp;
  logic         next_write_pending;
  logic         read_load;
  logic         hold_load;
  logic         answer_take;

  logic [10:0]  width_value;
  logic [11:0]  height_value;
  logic [1:0]   bank_value;
  logic [11:0]  anchor0_value;
  logic [11:0]  anchor1_value;
  logic [11:0]  anchor2_value;
  logic [9:0]   table_addr_value;
  logic [31:0]  staging_value;
  logic [31:0]  read_value;

  logic         staging_write;
  logic         staging_enable;
  logic         staging_clk;
  logic         hold_enable;
  logic         hold_clk;

  assign hrst = ~hresetn;

  // crossings into hclk
  // These synchronizers have no reset, so that they show the core's state
  // in the first cycle after a fabric reset.
  czc_sync #(
    .WIDTH      (6),
    .RESET_VALUE(6'b0)
  ) u_status_sync (
    .clk     (hclk),
    .rst     (1'b0),
    .async_in(core_status),
    .sync_out(status)
  );

  czc_sync #(
    .WIDTH      (1),
    .RESET_VALUE(1'b0)
  ) u_acknowledge_sync (
    .clk     (hclk),
    .rst     (1'b0),
    .async_in(command_acknowledge),
    .sync_out(acknowledge)
  );

  assign core_ready = status[0];

  // address phase decode
  assign transfer      = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign index         = ahb_haddr[6:2];
  assign in_map        = (ahb_haddr[15:7] == 9'd0) & ((index <= INDEX_COMMAND) | (index[4:3] == 2'b10));
  assign size_error    = ahb_hsize[2] | (ahb_hsize[1] & ahb_hsize[0]);
  assign access_error  = ~in_map
                       | size_error
                       | (ahb_hsize[1] & (ahb_haddr[1:0] != 2'b00))
                       | (ahb_hwrite & ~ahb_hsize[1])
                       | (ahb_hwrite & (index == INDEX_ID))
                       | (ahb_hwrite & (index == INDEX_STATUS));
  assign command_write = ahb_hwrite & (index == INDEX_COMMAND);

  // bus and command state
  always_comb begin
    next_state         = command_state;
    next_request       = command_request;
    next_hreadyout     = 1'b1;
    next_hresp         = 1'b0;
    next_write_pending = 1'b0;
    read_load          = 1'b0;
    hold_load          = 1'b0;
    answer_take        = 1'b0;

    case (command_state)
      STATE_IDLE: begin
        if (ahb_hresp & ~ahb_hreadyout) begin
          next_hresp = 1'b1;
        end
        else if (transfer) begin
          if (access_error | (command_write & ~core_ready)) begin
            next_hresp     = 1'b1;
            next_hreadyout = 1'b0;
          end
          else if (command_write) begin
            next_hreadyout = 1'b0;
            next_state     = STATE_START;
          end
          else if (ahb_hwrite) begin
            next_write_pending = 1'b1;
          end
          else begin
            read_load = 1'b1;
          end
        end
      end

      STATE_START: begin
        next_hreadyout = 1'b0;
        if (~core_ready) begin
          next_hresp = 1'b1;
          next_state = STATE_IDLE;
        end
        else if (~acknowledge & (settle_count == 3'd0)) begin
          hold_load    = 1'b1;
          next_request = 1'b1;
          next_state   = STATE_REQUEST;
        end
      end

      STATE_REQUEST: begin
        next_hreadyout = 1'b0;
        if (~core_ready) begin
          next_hresp   = 1'b1;
          next_request = 1'b0;
          next_state   = STATE_IDLE;
        end
        else if (acknowledge) begin
          next_request = 1'b0;
          next_state   = STATE_FINISH;
        end
      end

      default: begin
        next_hreadyout = 1'b0;
        if (~core_ready) begin
          next_hresp = 1'b1;
          next_state = STATE_IDLE;
        end
        else if (~acknowledge) begin
          next_state     = STATE_IDLE;
          next_hresp     = answer_error;
          next_hreadyout = ~answer_error;
          answer_take    = hold_command == COMMAND_READ;
        end
      end
    endcase
  end

  // A request that fell with a fabric reset may still be taken by the core.
  // After the reset we start no command for 7 cycles, so that the
  // acknowledge of such a command is seen first, for a core clock down to
  // 0.4 times the hclk frequency.
  always_ff @(posedge hclk) begin
    if (hrst) begin
      command_state   <= STATE_IDLE;
      command_request <= 1'b0;
      ahb_hreadyout   <= 1'b1;
      ahb_hresp       <= 1'b0;
      write_pending   <= 1'b0;
      write_index     <= '0;
      settle_count    <= 3'd7;
    end
    else begin
      command_state   <= next_state;
      command_request <= next_request;
      ahb_hreadyout   <= next_hreadyout;
      ahb_hresp       <= next_hresp;
      write_pending   <= next_write_pending;
      if (next_write_pending)
        write_index <= index;
      if (settle_count != 3'd0)
        settle_count <= settle_count - 3'd1;
    end
  end

  // register values after the write in the data phase
  always_comb begin
    width_value      = frame_width;
    height_value     = frame_height;
    bank_value       = kernel_bank;
    anchor0_value    = anchor0;
    anchor1_value    = anchor1;
    anchor2_value    = anchor2;
    table_addr_value = table_addr;
    if (write_pending) begin
      case (write_index)
        INDEX_FRAME_WIDTH:  width_value      = ahb_hwdata[10:0];
        INDEX_FRAME_HEIGHT: height_value     = ahb_hwdata[11:0];
        INDEX_KERNEL_BANK:  bank_value       = ahb_hwdata[1:0];
        INDEX_ANCHOR0:      anchor0_value    = ahb_hwdata[11:0];
        INDEX_ANCHOR1:      anchor1_value    = ahb_hwdata[11:0];
        INDEX_ANCHOR2:      anchor2_value    = ahb_hwdata[11:0];
        INDEX_TABLE_ADDR:   table_addr_value = ahb_hwdata[9:0];
        default: ;
      endcase
    end
  end

  assign staging_write = write_pending & (write_index[4:3] == 2'b10);

  always_comb begin
    staging_value = staging[32*index[2:0] +: 32];
    if (staging_write & (write_index[2:0] == index[2:0]))
      staging_value = ahb_hwdata;
  end

  // configuration registers
  always_ff @(posedge hclk) begin
    if (hrst) begin
      frame_width  <= 11'd1024;
      frame_height <= 12'd2400;
      kernel_bank  <= '0;
      anchor0      <= '0;
      anchor1      <= '0;
      anchor2      <= '0;
      table_addr   <= '0;
    end
    else begin
      frame_width  <= width_value;
      frame_height <= height_value;
      kernel_bank  <= bank_value;
      anchor0      <= anchor0_value;
      anchor1      <= anchor1_value;
      anchor2      <= anchor2_value;
      table_addr   <= table_addr_value;
    end
  end

  // read data
  always_comb begin
    case (index)
      INDEX_ID:           read_value = BLOCK_ID;
      INDEX_STATUS:       read_value = {26'd0, status};
      INDEX_FRAME_WIDTH:  read_value = {21'd0, width_value};
      INDEX_FRAME_HEIGHT: read_value = {20'd0, height_value};
      INDEX_KERNEL_BANK:  read_value = {30'd0, bank_value};
      INDEX_ANCHOR0:      read_value = {20'd0, anchor0_value};
      INDEX_ANCHOR1:      read_value = {20'd0, anchor1_value};
      INDEX_ANCHOR2:      read_value = {20'd0, anchor2_value};
      INDEX_TABLE_ADDR:   read_value = {22'd0, table_addr_value};
      default:            read_value = index[4] ? staging_value : 32'd0;
    endcase
  end

  always_ff @(posedge hclk) begin
    if (hrst)
      ahb_hrdata <= '0;
    else if (read_load)
      ahb_hrdata <= read_value;
  end

  // staging word
  // It has no reset, so a fabric reset never changes a word that the core may
  // still be writing into a table.
  assign staging_enable = staging_write | answer_take;

  czc_clock_gate u_staging_gate (
    .clk        (hclk),
    .enable     (staging_enable),
    .test_enable(scan_en),
    .gated_clk  (staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    if (answer_take) begin
      if (~answer_error)
        staging <= answer_rdata;
    end
    else begin
      for (int word = 0; word < 8; word++) begin
        if (write_index[2:0] == word[2:0])
          staging[32*word +: 32] <= ahb_hwdata;
      end
    end
  end

  // command holding registers
  // No reset, and no load while hresetn is low: the core may still be
  // finishing the last command from them after a fabric reset.
  assign hold_enable = hold_load & ~hrst;

  czc_clock_gate u_hold_gate (
    .clk        (hclk),
    .enable     (hold_enable),
    .test_enable(scan_en),
    .gated_clk  (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_command <= ahb_hwdata[1:0];
    hold_table   <= table_addr[9:8];
    hold_address <= table_addr[7:0];
    hold_wdata   <= staging;
    hold_width   <= frame_width;
    hold_height  <= frame_height;
    hold_bank    <= kernel_bank;
    hold_anchor0 <= anchor0;
    hold_anchor1 <= anchor1;
    hold_anchor2 <= anchor2;
  end

endmodule
