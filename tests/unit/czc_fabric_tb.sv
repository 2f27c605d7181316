// Unit testbench of czc_fabric and czc_command on unrelated clocks
module czc_fabric_tb;

  localparam int MAX_TRANSFERS = 4096;

  // clocks
  // The two periods share no small multiple and their edges never coincide,
  // so the phase between them walks through every value.
  int clk_half;
  int hclk_half;
  int seed;
  logic clk;
  logic hclk;
  logic rst_n;
  logic hresetn;
  logic rst;

  initial begin
    clk_half  = 500;
    hclk_half = 1251;
    seed      = 1;
    if ($value$plusargs("hclk_half=%d", hclk_half))
      $display("hclk half period %0d", hclk_half);
    if ($value$plusargs("clk_half=%d", clk_half))
      $display("clk half period %0d", clk_half);
    if ($value$plusargs("seed=%d", seed))
      $display("seed %0d", seed);
    clk  = 1'b0;
    hclk = 1'b0;
  end

  initial begin
    #7;
    forever #(clk_half) clk = ~clk;
  end

  initial begin
    #(2 * hclk_half);
    forever #(hclk_half) hclk = ~hclk;
  end

  // bus
  logic         hsel;
  logic [15:0]  haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  logic         hready;
  logic [31:0]  hwdata;
  logic [31:0]  hrdata;
  logic         hreadyout;
  logic         hresp;

  // crossing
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
  logic [4:0]   core_status;

  // core side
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
  logic [3:0]   frame_active;

  int   latency [3];
  logic refuse [3];
  int   access_sequence;

  czc_reset_sync u_reset_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_mode(1'b0),
    .rst      (rst)
  );

  czc_fabric u_fabric (
    .hclk               (hclk),
    .hresetn            (hresetn),
    .scan_en            (1'b0),
    .ahb_hsel           (hsel),
    .ahb_haddr          (haddr),
    .ahb_htrans         (htrans),
    .ahb_hwrite         (hwrite),
    .ahb_hsize          (hsize),
    .ahb_hready         (hready),
    .ahb_hwdata         (hwdata),
    .ahb_hrdata         (hrdata),
    .ahb_hreadyout      (hreadyout),
    .ahb_hresp          (hresp),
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

  czc_command u_command (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (1'b0),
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
    .frame_active       (frame_active),
    .core_status        (core_status)
  );

  czc_host_stub #(.WORDS(256), .ADDR_BITS(8)) u_zm (
    .clk(clk), .rst(rst), .req(host_zm_req), .write(host_zm_write), .addr(host_zm_addr),
    .wdata(host_zm_wdata), .done(host_zm_done), .refused(host_zm_refused), .rdata(host_zm_rdata),
    .latency(latency[0]), .refuse_writes(refuse[0])
  );

  czc_host_stub #(.WORDS(64), .ADDR_BITS(6)) u_ks (
    .clk(clk), .rst(rst), .req(host_ks_req), .write(host_ks_write), .addr(host_ks_addr),
    .wdata(host_ks_wdata), .done(host_ks_done), .refused(host_ks_refused), .rdata(host_ks_rdata),
    .latency(latency[1]), .refuse_writes(refuse[1])
  );

  czc_host_stub #(.WORDS(256), .ADDR_BITS(8)) u_lm (
    .clk(clk), .rst(rst), .req(host_lm_req), .write(host_lm_write), .addr(host_lm_addr),
    .wdata(host_lm_wdata), .done(host_lm_done), .refused(host_lm_refused), .rdata(host_lm_rdata),
    .latency(latency[2]), .refuse_writes(refuse[2])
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

  // interconnect: data-phase owner and another slave's wait states
  logic data_ours;
  int   other_wait;

  always @(posedge hclk) begin
    if (!hresetn) begin
      data_ours  <= 1'b0;
      other_wait <= 0;
    end
    else if (hready) begin
      data_ours  <= hsel;
      other_wait <= (!hsel && htrans[1]) ? $urandom_range(0, 3) : 0;
    end
    else if (other_wait > 0) begin
      other_wait <= other_wait - 1;
    end
  end

  assign hready = data_ours ? hreadyout : (other_wait == 0);

  // bus protocol monitor
  logic monitor_hresp;
  logic monitor_hreadyout;
  int   protocol_errors;
  int   idle_errors;

  initial begin
    protocol_errors = 0;
    idle_errors     = 0;
  end

  always @(posedge hclk) begin
    if (hresetn) begin
      if (monitor_hresp && !monitor_hreadyout && !(hresp && hreadyout))
        protocol_errors = protocol_errors + 1;
      if (hresp && hreadyout && !(monitor_hresp && !monitor_hreadyout))
        protocol_errors = protocol_errors + 1;
      if (!data_ours && (!hreadyout || hresp))
        idle_errors = idle_errors + 1;
    end
    monitor_hresp     <= hresp;
    monitor_hreadyout <= hreadyout;
  end

  // core handshake monitor: every taken command is finished
  int takes;
  int finishes;
  logic [63:0] core_reset_time;

  initial begin
    takes           = 0;
    finishes        = 0;
    core_reset_time = '1;
  end

  always @(posedge clk) begin
    if (!rst && (u_command.state == 2'd0) && u_command.request)
      takes = takes + 1;
    if (!rst && (u_command.state == 2'd3) && !u_command.request)
      finishes = finishes + 1;
    if (rst && (core_reset_time == '1))
      core_reset_time = $time;
  end

  // what the fabric resets hit
  logic previous_hresetn;
  int   reset_with_request;
  int   reset_with_acknowledge;
  int   reset_while_core_busy;
  int   start_held_by_acknowledge;
  int   start_held_by_settle;
  int   loads_under_core;

  initial begin
    loads_under_core          = 0;
    reset_with_request        = 0;
    reset_with_acknowledge    = 0;
    reset_while_core_busy     = 0;
    start_held_by_acknowledge = 0;
    start_held_by_settle      = 0;
  end

  always @(posedge hclk) begin
    if (!hresetn && previous_hresetn) begin
      if (command_request)
        reset_with_request = reset_with_request + 1;
      if (command_acknowledge)
        reset_with_acknowledge = reset_with_acknowledge + 1;
      if (u_command.state != 2'd0)
        reset_while_core_busy = reset_while_core_busy + 1;
    end
    if (hresetn && (u_fabric.command_state == 2'd1)) begin
      if (u_fabric.settle_count != 2'd0)
        start_held_by_settle = start_held_by_settle + 1;
      else if (u_fabric.acknowledge)
        start_held_by_acknowledge = start_held_by_acknowledge + 1;
    end
    if (u_fabric.hold_enable && (command_acknowledge || (u_command.state != 2'd0)))
      loads_under_core = loads_under_core + 1;
    previous_hresetn <= hresetn;
  end

  // transfers
  logic         transfer_sel    [MAX_TRANSFERS];
  logic [15:0]  transfer_addr   [MAX_TRANSFERS];
  logic [1:0]   transfer_trans  [MAX_TRANSFERS];
  logic         transfer_write  [MAX_TRANSFERS];
  logic [2:0]   transfer_size   [MAX_TRANSFERS];
  logic [31:0]  transfer_wdata  [MAX_TRANSFERS];
  logic         transfer_done   [MAX_TRANSFERS];
  logic         transfer_resp   [MAX_TRANSFERS];
  logic [31:0]  transfer_rdata  [MAX_TRANSFERS];
  int           transfer_waits  [MAX_TRANSFERS];
  logic [63:0]  transfer_time   [MAX_TRANSFERS];
  int           transfer_count;

  task automatic add_transfer(input logic sel, input logic [1:0] trans, input logic write,
                              input logic [2:0] size, input logic [15:0] addr, input logic [31:0] wdata);
    transfer_sel[transfer_count]   = sel;
    transfer_trans[transfer_count] = trans;
    transfer_write[transfer_count] = write;
    transfer_size[transfer_count]  = size;
    transfer_addr[transfer_count]  = addr;
    transfer_wdata[transfer_count] = wdata;
    transfer_done[transfer_count]  = 1'b0;
    transfer_count = transfer_count + 1;
  endtask

  task automatic add_write(input logic [15:0] addr, input logic [31:0] wdata);
    add_transfer(1'b1, 2'b10, 1'b1, 3'd2, addr, wdata);
  endtask

  task automatic add_read(input logic [15:0] addr);
    add_transfer(1'b1, 2'b10, 1'b0, 3'd2, addr, 32'd0);
  endtask

  task automatic bus_idle();
    hsel   = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize  = 3'd2;
    haddr  = 16'd0;
  endtask

  // Runs the transfer list from the current cycle, pipelined, and stops at a
  // fabric reset. Call it just after an hclk edge.
  task automatic ahb_run();
    int address_index;
    int data_index;
    int waits;
    address_index = 0;
    data_index    = -1;
    waits         = 0;
    while ((address_index < transfer_count) || (data_index >= 0)) begin
      if (address_index < transfer_count) begin
        hsel   = transfer_sel[address_index];
        htrans = transfer_trans[address_index];
        hwrite = transfer_write[address_index];
        hsize  = transfer_size[address_index];
        haddr  = transfer_addr[address_index];
      end
      else begin
        bus_idle();
      end
      if ((data_index >= 0) && transfer_write[data_index])
        hwdata = transfer_wdata[data_index];
      else
        hwdata = $urandom;
      @(posedge hclk);
      if (!hresetn)
        break;
      if (hready) begin
        if (data_index >= 0) begin
          transfer_done[data_index]  = 1'b1;
          transfer_resp[data_index]  = data_ours ? hresp : 1'b0;
          transfer_rdata[data_index] = hrdata;
          transfer_waits[data_index] = waits;
          transfer_time[data_index]  = $time;
        end
        if (address_index < transfer_count) begin
          data_index    = address_index;
          address_index = address_index + 1;
        end
        else begin
          data_index = -1;
        end
        waits = 0;
      end
      else begin
        waits = waits + 1;
      end
      #1;
    end
    bus_idle();
  endtask

  // register and table model
  logic [10:0]  model_width;
  logic [11:0]  model_height;
  logic [1:0]   model_bank;
  logic [11:0]  model_anchor [3];
  logic [9:0]   model_table_addr;
  logic [31:0]  model_staging [8];
  logic [10:0]  core_width;
  logic [11:0]  core_height;
  logic [1:0]   core_bank;
  logic [11:0]  core_anchor [3];
  logic [2:0]   model_sticky;
  logic [255:0] shadow_zm [256];
  logic [255:0] shadow_ks [64];
  logic [255:0] shadow_lm [256];

  task automatic model_fabric_reset();
    model_width      = 11'd1024;
    model_height     = 12'd2400;
    model_bank       = 2'd0;
    model_anchor[0]  = 12'd0;
    model_anchor[1]  = 12'd0;
    model_anchor[2]  = 12'd0;
    model_table_addr = 10'd0;
  endtask

  task automatic model_core_reset();
    core_width     = 11'd1024;
    core_height    = 12'd2400;
    core_bank      = 2'd0;
    core_anchor[0] = 12'd0;
    core_anchor[1] = 12'd0;
    core_anchor[2] = 12'd0;
    model_sticky   = 3'd0;
  endtask

  function automatic logic [255:0] model_staging_word();
    logic [255:0] word;
    for (int i = 0; i < 8; i++)
      word[32*i +: 32] = model_staging[i];
    return word;
  endfunction

  // Expected outcome of a COMMAND write with the model as it stands
  task automatic model_command(input logic [1:0] command, output logic error);
    logic [1:0] table_number;
    logic [7:0] address;
    table_number = model_table_addr[9:8];
    address      = model_table_addr[7:0];
    error        = 1'b0;
    case (command)
      2'd0: begin
        if ((model_width >= 128) && (model_width <= 1024) && (model_height >= 2)) begin
          core_width     = model_width;
          core_height    = model_height;
          core_bank      = model_bank;
          core_anchor[0] = model_anchor[0];
          core_anchor[1] = model_anchor[1];
          core_anchor[2] = model_anchor[2];
        end
        else begin
          error = 1'b1;
        end
      end
      2'd3: model_sticky = 3'd0;
      default: begin
        if ((table_number == 2'd3) || ((table_number == 2'd1) && (address > 63))) begin
          error = 1'b1;
        end
        else if (command == 2'd1) begin
          if (refuse[table_number])
            error = 1'b1;
          else if (table_number == 2'd0)
            shadow_zm[address] = model_staging_word();
          else if (table_number == 2'd1)
            shadow_ks[address[5:0]] = model_staging_word();
          else
            shadow_lm[address] = model_staging_word();
        end
        else begin
          if (table_number == 2'd0)
            {model_staging[7], model_staging[6], model_staging[5], model_staging[4],
             model_staging[3], model_staging[2], model_staging[1], model_staging[0]} = shadow_zm[address];
          else if (table_number == 2'd1)
            {model_staging[7], model_staging[6], model_staging[5], model_staging[4],
             model_staging[3], model_staging[2], model_staging[1], model_staging[0]} = shadow_ks[address[5:0]];
          else
            {model_staging[7], model_staging[6], model_staging[5], model_staging[4],
             model_staging[3], model_staging[2], model_staging[1], model_staging[0]} = shadow_lm[address];
        end
      end
    endcase
  endtask

  // Expected answer of transfer i; commands also update the model
  task automatic model_transfer(input int i, output logic ours, output logic error,
                                output logic check_data, output logic [31:0] data,
                                output logic command);
    logic [4:0] index;
    logic       in_map;
    logic       write;
    logic [2:0] size;
    logic [15:0] addr;
    logic [31:0] wdata;
    addr       = transfer_addr[i];
    write      = transfer_write[i];
    size       = transfer_size[i];
    wdata      = transfer_wdata[i];
    index      = addr[6:2];
    in_map     = (addr[15:7] == 0) && ((index <= 9) || ((index >= 16) && (index <= 23)));
    ours       = transfer_sel[i] && transfer_trans[i][1];
    error      = 1'b0;
    check_data = 1'b0;
    data       = 32'd0;
    command    = 1'b0;
    if (!ours)
      return;
    if (!in_map || (size > 2) || ((size == 2) && (addr[1:0] != 0)) || (write && (size < 2))
        || (write && (index <= 1))) begin
      error = 1'b1;
    end
    else if (write) begin
      case (index)
        2: model_width       = wdata[10:0];
        3: model_height      = wdata[11:0];
        4: model_bank        = wdata[1:0];
        5: model_anchor[0]   = wdata[11:0];
        6: model_anchor[1]   = wdata[11:0];
        7: model_anchor[2]   = wdata[11:0];
        8: model_table_addr  = wdata[9:0];
        9: begin
          command = 1'b1;
          model_command(wdata[1:0], error);
        end
        default: model_staging[index[2:0]] = wdata;
      endcase
    end
    else begin
      check_data = 1'b1;
      case (index)
        0: data = 32'h435A4301;
        1: data = {27'd0, model_sticky, |frame_active, 1'b1};
        2: data = {21'd0, model_width};
        3: data = {20'd0, model_height};
        4: data = {30'd0, model_bank};
        5: data = {20'd0, model_anchor[0]};
        6: data = {20'd0, model_anchor[1]};
        7: data = {20'd0, model_anchor[2]};
        8: data = {22'd0, model_table_addr};
        9: data = 32'd0;
        default: data = model_staging[index[2:0]];
      endcase
    end
  endtask

  // Checks every transfer of the list in order
  task automatic check_transfers(input string name);
    logic ours;
    logic error;
    logic check_data;
    logic [31:0] data;
    logic command;
    for (int i = 0; i < transfer_count; i++) begin
      model_transfer(i, ours, error, check_data, data, command);
      check(transfer_done[i] === 1'b1, $sformatf("%s: transfer %0d did not complete", name, i));
      if (ours) begin
        check(transfer_resp[i] === error,
              $sformatf("%s: transfer %0d addr %h write %0d size %0d response %0d, expected %0d",
                        name, i, transfer_addr[i], transfer_write[i], transfer_size[i], transfer_resp[i], error));
        if (error && !command)
          check(transfer_waits[i] == 1, $sformatf("%s: transfer %0d ERROR took %0d wait cycles", name, i, transfer_waits[i]));
        else if (!command)
          check(transfer_waits[i] == 0, $sformatf("%s: transfer %0d had %0d wait states", name, i, transfer_waits[i]));
        if (check_data && !error)
          check(transfer_rdata[i] === data,
                $sformatf("%s: transfer %0d read %h from %h, expected %h", name, i, transfer_rdata[i], transfer_addr[i], data));
      end
      else if (transfer_sel[i]) begin
        check(transfer_waits[i] == 0 && transfer_resp[i] == 0,
              $sformatf("%s: IDLE or BUSY transfer %0d not answered at once", name, i));
      end
    end
  endtask

  task automatic check_core_config(input string name);
    check(cfg_width === core_width && cfg_height === core_height && cfg_bank === core_bank
          && cfg_anchor0 === core_anchor[0] && cfg_anchor1 === core_anchor[1] && cfg_anchor2 === core_anchor[2],
          $sformatf("%s: committed configuration %0d %0d %0d %0d %0d %0d, expected %0d %0d %0d %0d %0d %0d", name,
                    cfg_width, cfg_height, cfg_bank, cfg_anchor0, cfg_anchor1, cfg_anchor2,
                    core_width, core_height, core_bank, core_anchor[0], core_anchor[1], core_anchor[2]));
  endtask

  task automatic check_tables(input string name);
    int errors;
    errors = 0;
    for (int a = 0; a < 256; a++) begin
      if (u_zm.memory[a] !== shadow_zm[a])
        errors = errors + 1;
      if (u_lm.memory[a] !== shadow_lm[a])
        errors = errors + 1;
    end
    for (int a = 0; a < 64; a++)
      if (u_ks.memory[a] !== shadow_ks[a])
        errors = errors + 1;
    check(errors == 0, $sformatf("%s: %0d table words differ from the model", name, errors));
    check(u_zm.hold_errors + u_ks.hold_errors + u_lm.hold_errors == 0,
          $sformatf("%s: holding registers changed under a table access", name));
  endtask

  // random register traffic
  function automatic logic [31:0] random_value(input logic [4:0] index);
    int choice;
    choice = $urandom_range(0, 9);
    case (index)
      2: begin
        case (choice)
          0: return 32'd127;
          1: return 32'd128;
          2: return 32'd1025;
          3: return 32'd1024;
          4: return $urandom;
          default: return $urandom_range(128, 1024);
        endcase
      end
      3: begin
        case (choice)
          0: return 32'd1;
          1: return 32'd2;
          2: return 32'd4095;
          3: return 32'd0;
          4: return $urandom;
          default: return $urandom_range(2, 4095);
        endcase
      end
      8: begin
        if (choice < 2)
          return {$urandom_range(0, 3), 8'd0} | $urandom_range(0, 255) | ($urandom & 32'hFFFFFC00);
        return {22'd0, 2'($urandom_range(0, 2)), 8'($urandom_range(0, 63))};
      end
      9: return $urandom_range(0, 3) | (choice < 2 ? ($urandom & 32'hFFFFFFFC) : 32'd0);
      default: return $urandom;
    endcase
  endfunction

  task automatic add_random_transfer(input int command_percent);
    logic [15:0] addr;
    logic [4:0]  index;
    logic [2:0]  size;
    logic [1:0]  trans;
    logic        sel;
    logic        write;
    int          choice;
    choice = $urandom_range(0, 99);
    if (choice < 60) begin
      index = 5'($urandom_range(0, 17));
      index = (index < 10) ? index : 5'(index + 6);
      addr  = {9'd0, index, 2'b00};
    end
    else if (choice < 70) begin
      addr = 16'($urandom_range(10, 15) * 4);
    end
    else if (choice < 80) begin
      addr = $urandom;
    end
    else begin
      addr = {9'd0, 5'($urandom_range(0, 9)), 2'($urandom_range(0, 3))};
    end
    index = addr[6:2];
    choice = $urandom_range(0, 99);
    size  = (choice < 70) ? 3'd2 : 3'($urandom_range(0, 7));
    choice = $urandom_range(0, 99);
    trans = (choice < 85) ? 2'($urandom_range(2, 3)) : 2'($urandom_range(0, 1));
    sel   = $urandom_range(0, 99) < 85;
    write = $urandom_range(0, 1);
    if ((index == 9) && write && ($urandom_range(0, 99) >= command_percent))
      write = 1'b0;
    add_transfer(sel, trans, write, size, addr, random_value(index));
  endtask

  // table contents and stub settings
  task automatic fill_tables();
    for (int a = 0; a < 256; a++) begin
      shadow_zm[a] = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      shadow_lm[a] = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      u_zm.memory[a] = shadow_zm[a];
      u_lm.memory[a] = shadow_lm[a];
    end
    for (int a = 0; a < 64; a++) begin
      shadow_ks[a] = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      u_ks.memory[a] = shadow_ks[a];
    end
  endtask

  task automatic random_stubs();
    for (int t = 0; t < 3; t++) begin
      latency[t] = $urandom_range(0, 12);
      refuse[t]  = $urandom_range(0, 3) == 0;
    end
  endtask

  // Brings the staging model in line with the hardware after a bus write list
  // that a reset cut short.
  task automatic read_staging_into_model();
    transfer_count = 0;
    for (int i = 0; i < 8; i++)
      add_read(16'h0040 + 16'(4 * i));
    @(posedge hclk);
    #1;
    ahb_run();
    for (int i = 0; i < 8; i++)
      model_staging[i] = transfer_rdata[i];
  endtask

  task automatic wait_core_ready();
    int cycles;
    cycles = 0;
    while ((u_fabric.core_ready !== 1'b1) && (cycles < 1000)) begin
      @(posedge hclk);
      cycles = cycles + 1;
    end
    #1;
  endtask

  // Applies a fabric reset of the least length, two hclk edges, from just after an edge
  task automatic fabric_reset_pulse();
    hresetn = 1'b0;
    @(posedge hclk);
    @(posedge hclk);
    #1;
    hresetn = 1'b1;
  endtask

  // Applies a core reset of the least length, 16 clk cycles, from just after an edge
  task automatic core_reset_pulse();
    rst_n = 1'b0;
    repeat (16) @(posedge clk);
    #1;
    rst_n = 1'b1;
  endtask

  // directed tests

  task automatic test_reset_values();
    transfer_count = 0;
    for (int i = 0; i < 10; i++)
      add_read(16'(4 * i));
    @(posedge hclk);
    #1;
    ahb_run();
    check_transfers("reset values");
    check_core_config("reset values");
  endtask

  task automatic test_sizes_and_types();
    // every size and transfer type on every register offset and byte lane
    transfer_count = 0;
    for (int index = 0; index < 32; index++) begin
      for (int size = 0; size < 8; size++) begin
        for (int lane = 0; lane < 4; lane += ((size == 2) ? 1 : 3)) begin
          for (int write = 0; write < 2; write++) begin
            if (!((index == 9) && (write == 1)))
              add_transfer(1'b1, 2'($urandom_range(2, 3)), 1'(write), 3'(size), 16'(4 * index + lane), random_value(5'(index)));
          end
        end
      end
    end
    for (int trans = 0; trans < 4; trans++)
      for (int write = 0; write < 2; write++)
        add_transfer(1'b1, 2'(trans), 1'(write), 3'd2, 16'h0024, 32'd0);
    add_transfer(1'b1, 2'b10, 1'b1, 3'd2, 16'h0080, 32'd1);
    add_transfer(1'b1, 2'b10, 1'b0, 3'd2, 16'h8000, 32'd1);
    add_transfer(1'b1, 2'b10, 1'b0, 3'd2, 16'hFFFC, 32'd1);
    add_transfer(1'b1, 2'b10, 1'b0, 3'd0, 16'h0043, 32'd1);
    add_transfer(1'b1, 2'b10, 1'b0, 3'd1, 16'h000A, 32'd1);
    @(posedge hclk);
    #1;
    ahb_run();
    check_transfers("sizes and types");
  endtask

  task automatic test_read_after_write();
    transfer_count = 0;
    for (int i = 0; i < 40; i++) begin
      logic [4:0] index;
      index = 5'($urandom_range(2, 17));
      index = (index < 9) ? index : 5'(index + 7);
      add_write({9'd0, index, 2'b00}, random_value(index));
      add_read({9'd0, index, 2'b00});
    end
    @(posedge hclk);
    #1;
    ahb_run();
    check_transfers("read after write");
  endtask

  task automatic test_random_traffic(input int count, input int command_percent);
    for (int round = 0; round < count; round++) begin
      random_stubs();
      frame_active   = 4'($urandom);
      transfer_count = 0;
      for (int i = 0; i < 200; i++)
        add_random_transfer(command_percent);
      repeat (4) @(posedge hclk);
      #1;
      ahb_run();
      check_transfers($sformatf("random round %0d", round));
      check_core_config($sformatf("random round %0d", round));
      check_tables($sformatf("random round %0d", round));
    end
    frame_active = 4'd0;
  endtask

  // Each command type with each outcome, and its wait states
  task automatic test_commands();
    int min_waits;
    int max_waits;
    min_waits = 1000;
    max_waits = 0;
    for (int round = 0; round < 64; round++) begin
      logic [1:0] table_number;
      logic [7:0] address;
      logic [1:0] command;
      random_stubs();
      latency[0] = 0;
      latency[1] = 0;
      latency[2] = 0;
      table_number = 2'(round % 4);
      case ((round / 16) % 4)
        0: address = (table_number == 1) ? 8'd63 : 8'd255;
        1: address = (table_number == 1) ? 8'd64 : 8'd0;
        2: address = (table_number == 1) ? 8'd128 : 8'd240;
        default: address = 8'($urandom);
      endcase
      command      = 2'((round / 4) % 4);
      transfer_count = 0;
      for (int i = 0; i < 8; i++)
        add_write(16'h0040 + 16'(4 * i), $urandom);
      add_write(16'h0008, random_value(2));
      add_write(16'h000C, random_value(3));
      add_write(16'h0010, $urandom);
      add_write(16'h0014, $urandom);
      add_write(16'h0018, $urandom);
      add_write(16'h001C, $urandom);
      add_write(16'h0020, {22'd0, table_number, address});
      add_write(16'h0024, {30'd0, command});
      for (int i = 0; i < 8; i++)
        add_read(16'h0040 + 16'(4 * i));
      add_read(16'h0004);
      @(posedge hclk);
      #1;
      ahb_run();
      check_transfers($sformatf("command round %0d", round));
      check_core_config($sformatf("command round %0d", round));
      check_tables($sformatf("command round %0d", round));
      if (transfer_waits[15] < min_waits)
        min_waits = transfer_waits[15];
      if (transfer_waits[15] > max_waits)
        max_waits = transfer_waits[15];
    end
    $display("command wait states with owners answering at once: %0d to %0d hclk cycles", min_waits, max_waits);
  endtask

  // Sticky status bits, their clear, and an event in the cycle of the clear
  task automatic test_status();
    logic [2:0] expected;
    for (int round = 0; round < 12; round++) begin
      expected = 3'($urandom_range(1, 7));
      @(posedge clk);
      #1;
      event_early_sof  = expected[0];
      event_long_frame = expected[1];
      event_framing    = expected[2];
      @(posedge clk);
      #1;
      event_early_sof  = 1'b0;
      event_long_frame = 1'b0;
      event_framing    = 1'b0;
      repeat (8) @(posedge hclk);
      model_sticky = expected;
      transfer_count = 0;
      add_read(16'h0004);
      #1;
      ahb_run();
      check_transfers($sformatf("status round %0d", round));
      // clear, with an event on the clear cycle in odd rounds
      transfer_count = 0;
      add_write(16'h0024, 32'd3);
      add_read(16'h0004);
      fork
        begin
          @(posedge hclk);
          #1;
          ahb_run();
        end
        begin
          if (round % 2) begin
            while (u_command.clear_status !== 1'b1)
              @(negedge clk);
            event_framing = 1'b1;
            @(posedge clk);
            #1;
            event_framing = 1'b0;
          end
        end
      join
      model_sticky = 3'd0;
      check(transfer_resp[0] === 1'b0, $sformatf("status round %0d: clear answered ERROR", round));
      check(transfer_rdata[1][4:2] === ((round % 2) ? 3'b100 : 3'b000),
            $sformatf("status round %0d: STATUS %h after clear", round, transfer_rdata[1]));
      repeat (8) @(posedge hclk);
      if (round % 2) begin
        transfer_count = 0;
        add_write(16'h0024, 32'd3);
        #1;
        ahb_run();
      end
    end
  endtask

  // A fabric reset in each cycle of a luminance write or a commit. In the
  // first cycle after it, either register reads and then a new luminance
  // write, or at once a zone-map write of the unchanged staging word, which
  // has to wait for the old command.
  task automatic test_fabric_reset();
    int           old_writes;
    int           expected_writes;
    logic [255:0] old_word;
    logic [255:0] new_word;
    logic [7:0]   old_address;
    logic [7:0]   new_address;
    logic [10:0]  before_width;
    logic [11:0]  before_height;
    logic [11:0]  before_anchor;
    logic [10:0]  commit_width;
    logic [11:0]  commit_height;
    logic [11:0]  commit_anchor;
    logic         error;
    logic         command_first;
    string        name;
    for (int offset = 0; offset < 40; offset++) begin
      for (int kind = 0; kind < 2; kind++) begin
        name          = $sformatf("fabric reset %0d/%0d", offset, kind);
        command_first = (offset % 4) >= 2;
        random_stubs();
        refuse[0]   = 1'b0;
        refuse[2]   = 1'b0;
        latency[2]  = command_first ? 60 : ((offset % 3 == 0) ? 0 : $urandom_range(1, 40));
        old_address = $urandom_range(0, 239);
        new_address = (offset % 2) ? old_address : 8'($urandom_range(0, 239));
        // set up and start the old command
        transfer_count = 0;
        for (int i = 0; i < 8; i++)
          add_write(16'h0040 + 16'(4 * i), $urandom);
        add_write(16'h0008, $urandom_range(128, 1024));
        add_write(16'h000C, $urandom_range(2, 4095));
        add_write(16'h0014, $urandom);
        add_write(16'h0020, {22'd0, 2'd2, old_address});
        @(posedge hclk);
        #1;
        ahb_run();
        check_transfers({name, " setup"});
        old_word      = model_staging_word();
        old_writes    = u_lm.writes;
        before_width  = cfg_width;
        before_height = cfg_height;
        before_anchor = cfg_anchor0;
        commit_width  = model_width;
        commit_height = model_height;
        commit_anchor = model_anchor[0];
        takes         = 0;
        finishes      = 0;
        transfer_count = 0;
        add_write(16'h0024, (kind == 0) ? 32'd1 : 32'd0);
        fork
          ahb_run();
          begin
            repeat (offset) @(posedge hclk);
            #1;
            fabric_reset_pulse();
          end
        join
        if (transfer_done[0]) begin
          model_command((kind == 0) ? 2'd1 : 2'd0, error);
          check(transfer_resp[0] === 1'b0, {name, ": ERROR before the reset"});
        end
        model_fabric_reset();

        new_word = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
        transfer_count = 0;
        if (command_first) begin
          add_write(16'h0024, 32'd1);
          add_read(16'h0008);
          add_read(16'h0040);
          add_read(16'h005C);
          add_read(16'h0020);
        end
        else begin
          add_read(16'h0008);
          add_read(16'h0040);
          add_read(16'h005C);
          for (int i = 0; i < 8; i++)
            add_write(16'h0040 + 16'(4 * i), new_word[32*i +: 32]);
          add_write(16'h0020, {22'd0, 2'd2, new_address});
          add_write(16'h0024, 32'd1);
          add_read(16'h0020);
        end
        ahb_run();

        // The old command may or may not have been taken. If it was, it was
        // finished, once, and before the new one.
        check(takes == finishes, $sformatf("%s: %0d taken, %0d finished", name, takes, finishes));
        check((takes == 1) || (takes == 2), $sformatf("%s: %0d commands taken", name, takes));
        expected_writes = ((kind == 0) && (takes == 2)) + !command_first;
        check(u_lm.writes - old_writes == expected_writes,
              $sformatf("%s: %0d luminance writes, expected %0d", name, u_lm.writes - old_writes, expected_writes));
        if ((kind == 0) && (takes == 2))
          shadow_lm[old_address] = old_word;
        if (kind == 1) begin
          core_width     = (takes == 2) ? commit_width : before_width;
          core_height    = (takes == 2) ? commit_height : before_height;
          core_anchor[0] = (takes == 2) ? commit_anchor : before_anchor;
          core_bank      = cfg_bank;
          core_anchor[1] = cfg_anchor1;
          core_anchor[2] = cfg_anchor2;
          check_core_config(name);
        end

        if (command_first) begin
          check(transfer_resp[0] === 1'b0, {name, ": first-cycle command answered ERROR"});
          if ((kind == 0) && (takes == 2))
            check(u_lm.last_sequence < u_zm.last_sequence, {name, ": commands out of order"});
          shadow_zm[0] = old_word;
          check(transfer_rdata[1] === 32'd1024, {name, ": FRAME_WIDTH after the reset"});
          check(transfer_rdata[2] === old_word[31:0] && transfer_rdata[3] === old_word[255:224],
                {name, ": staging changed by the reset"});
          check(transfer_rdata[4] === 32'd0, {name, ": TABLE_ADDR after the reset"});
        end
        else begin
          shadow_lm[new_address] = new_word;
          for (int i = 0; i < 8; i++)
            model_staging[i] = new_word[32*i +: 32];
          check(transfer_resp[0] === 1'b0 && transfer_rdata[0] === 32'd1024,
                $sformatf("%s: FRAME_WIDTH %0d in the first cycle after the reset", name, transfer_rdata[0]));
          check(transfer_rdata[1] === old_word[31:0] && transfer_rdata[2] === old_word[255:224],
                {name, ": staging changed by the reset"});
          check(transfer_resp[12] === 1'b0, {name, ": new command answered ERROR"});
          check(transfer_rdata[13] === {22'd0, 2'd2, new_address}, {name, ": TABLE_ADDR"});
        end
        check_tables(name);
        core_width     = cfg_width;
        core_height    = cfg_height;
        core_bank      = cfg_bank;
        core_anchor[0] = cfg_anchor0;
        core_anchor[1] = cfg_anchor1;
        core_anchor[2] = cfg_anchor2;
      end
    end
  endtask

  // A core reset in each cycle of a table write, then commands during the
  // reset, in the first cycle after it and once CORE_READY is back
  task automatic test_core_reset();
    logic [7:0] address;
    logic [255:0] word;
    int writes_before;
    for (int offset = 0; offset < 48; offset++) begin
      random_stubs();
      refuse[0]  = 1'b0;
      latency[0] = (offset % 2) ? $urandom_range(0, 20) : 2;
      address    = $urandom;
      transfer_count = 0;
      for (int i = 0; i < 8; i++)
        add_write(16'h0040 + 16'(4 * i), $urandom);
      add_write(16'h0020, {22'd0, 2'd0, address});
      @(posedge hclk);
      #1;
      ahb_run();
      check_transfers($sformatf("core reset %0d setup", offset));
      word          = model_staging_word();
      writes_before = u_zm.writes;
      core_reset_time = '1;
      transfer_count = 0;
      add_write(16'h0024, 32'd1);
      fork
        ahb_run();
        begin
          repeat (offset) @(posedge clk);
          #1;
          core_reset_pulse();
        end
      join
      // ERROR when the answer was decided after the core registers reset
      check(transfer_done[0] === 1'b1, $sformatf("core reset %0d: command never answered", offset));
      if (transfer_time[0] - 2 * hclk_half > core_reset_time)
        check(transfer_resp[0] === 1'b1, $sformatf("core reset %0d: answered OKAY after the core reset", offset));
      else
        check(transfer_resp[0] === 1'b0, $sformatf("core reset %0d: answered ERROR before the core reset", offset));
      if (u_zm.writes != writes_before)
        shadow_zm[address] = word;
      check(transfer_resp[0] || (u_zm.writes == writes_before + 1), $sformatf("core reset %0d: OKAY but not written", offset));
      model_core_reset();
      check_core_config($sformatf("core reset %0d", offset));
      check(u_zm.hold_errors == 0, $sformatf("core reset %0d: holding registers changed", offset));
      // every cycle after the release: a command is either refused at once or performed
      if (offset % 4 == 0) begin
        writes_before = u_zm.writes;
        transfer_count = 0;
        add_write(16'h0024, 32'd1);
        @(posedge hclk);
        #1;
        ahb_run();
        if (transfer_resp[0] === 1'b1)
          check(transfer_waits[0] == 1 && u_zm.writes == writes_before,
                $sformatf("core reset %0d: command after the reset answered late or performed", offset));
        else
          check(u_zm.writes == writes_before + 1, $sformatf("core reset %0d: command after the reset lost", offset));
        if (u_zm.writes != writes_before)
          shadow_zm[address] = word;
      end
      wait_core_ready();
      repeat (2) @(posedge hclk);
      #1;
      transfer_count = 0;
      add_write(16'h0024, 32'd1);
      add_read(16'h0004);
      ahb_run();
      shadow_zm[address] = word;
      check(transfer_resp[0] === 1'b0, $sformatf("core reset %0d: command after CORE_READY answered ERROR", offset));
      check(transfer_rdata[1][0] === 1'b1, $sformatf("core reset %0d: CORE_READY low", offset));
      check_tables($sformatf("core reset %0d", offset));
    end
    // commands while the core is held in reset
    rst_n = 1'b0;
    repeat (20) @(posedge clk);
    @(posedge hclk);
    #1;
    writes_before = u_zm.writes;
    takes         = 0;
    finishes      = 0;
    transfer_count = 0;
    add_write(16'h0024, 32'd1);
    add_write(16'h0024, 32'd2);
    add_write(16'h0024, 32'd0);
    add_read(16'h0004);
    add_read(16'h0000);
    ahb_run();
    check(transfer_resp[0] === 1'b1 && transfer_resp[1] === 1'b1 && transfer_resp[2] === 1'b1,
          "core in reset: command not answered ERROR");
    check(transfer_waits[0] == 1 && transfer_waits[1] == 1 && transfer_waits[2] == 1,
          "core in reset: ERROR not given at once");
    check(u_zm.writes == writes_before && takes == 0, "core in reset: command started");
    check(transfer_rdata[3] === 32'd0 && transfer_resp[4] === 1'b0 && transfer_rdata[4] === 32'h435A4301,
          "core in reset: register reads");
    rst_n = 1'b1;
    wait_core_ready();
    check(protocol_errors == 0, "core reset: bus protocol");
  endtask

  // Both resets at once in mid-command, at random offsets
  task automatic test_both_resets();
    for (int round = 0; round < 16; round++) begin
      random_stubs();
      transfer_count = 0;
      add_write(16'h0020, {22'd0, 2'($urandom_range(0, 2)), 8'($urandom_range(0, 63))});
      add_write(16'h0024, 32'($urandom_range(0, 2)));
      @(posedge hclk);
      #1;
      fork
        ahb_run();
        begin
          repeat ($urandom_range(0, 12)) @(posedge hclk);
          #($urandom_range(2, 2400));
          hresetn = 1'b0;
          @(posedge hclk);
          @(posedge hclk);
          #1;
          hresetn = 1'b1;
        end
        begin
          repeat ($urandom_range(0, 8)) @(posedge clk);
          #1;
          rst_n = 1'b0;
          repeat (16) @(posedge clk);
          #1;
          rst_n = 1'b1;
        end
      join
      // the master also leaves reset; tables may have taken the command
      for (int a = 0; a < 256; a++) begin
        shadow_zm[a] = u_zm.memory[a];
        shadow_lm[a] = u_lm.memory[a];
      end
      for (int a = 0; a < 64; a++)
        shadow_ks[a] = u_ks.memory[a];
      model_fabric_reset();
      model_core_reset();
      transfer_count = 0;
      add_read(16'h0008);
      add_read(16'h0000);
      ahb_run();
      check_transfers($sformatf("both resets %0d", round));
      wait_core_ready();
      read_staging_into_model();
      transfer_count = 0;
      add_write(16'h0020, {22'd0, 2'd2, 8'($urandom_range(0, 239))});
      add_write(16'h0024, 32'd2);
      add_write(16'h0024, 32'd0);
      for (int i = 0; i < 8; i++)
        add_read(16'h0040 + 16'(4 * i));
      ahb_run();
      check_transfers($sformatf("both resets %0d after", round));
      check_core_config($sformatf("both resets %0d", round));
    end
  endtask

  // sequence
  initial begin
    passed           = 0;
    failed           = 0;
    access_sequence  = 0;
    rst_n            = 1'b0;
    hresetn          = 1'b0;
    hwdata           = 32'd0;
    event_early_sof  = 1'b0;
    event_long_frame = 1'b0;
    event_framing    = 1'b0;
    frame_active     = 4'd0;
    for (int t = 0; t < 3; t++) begin
      latency[t] = 0;
      refuse[t]  = 1'b0;
    end
    bus_idle();
    void'($urandom(seed));
    model_fabric_reset();
    model_core_reset();
    for (int i = 0; i < 8; i++)
      model_staging[i] = 32'd0;

    // both resets at their least length from the power-up state; before the
    // core reset has acted, the table owners may take anything
    repeat (2) @(posedge hclk);
    #1;
    hresetn = 1'b1;
    repeat (16) @(posedge clk);
    fill_tables();
    #1;
    rst_n = 1'b1;
    wait_core_ready();
    read_staging_into_model();

    test_reset_values();
    test_sizes_and_types();
    test_read_after_write();
    test_commands();
    test_random_traffic(20, 20);
    test_status();
    test_fabric_reset();
    test_core_reset();
    test_both_resets();
    test_random_traffic(5, 30);

    $display("fabric resets with the request high %0d, with the acknowledge high %0d, with the core busy %0d",
             reset_with_request, reset_with_acknowledge, reset_while_core_busy);
    $display("command starts held by an old acknowledge %0d cycles, by the settling count %0d cycles",
             start_held_by_acknowledge, start_held_by_settle);
    check(loads_under_core == 0, $sformatf("holding registers loaded %0d times while the core had a command", loads_under_core));
    check(protocol_errors == 0, $sformatf("bus protocol: %0d two-cycle ERROR violations", protocol_errors));
    check(idle_errors == 0, $sformatf("bus protocol: %0d cycles not idle outside own data phases", idle_errors));
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // watchdog
  initial begin
    #(64'd400_000_000);
    $display("FAIL: watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
