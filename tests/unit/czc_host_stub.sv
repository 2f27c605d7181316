// Table owner stand-in for the command unit's host ports, with an access log
module czc_host_stub #(
  parameter int WORDS     = 256,
  parameter int ADDR_BITS = 8
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 req,
  input  logic                 write,
  input  logic [ADDR_BITS-1:0] addr,
  input  logic [255:0]         wdata,
  output logic                 done,
  output logic                 refused,
  output logic [255:0]         rdata,
  input  int                   latency,
  input  logic                 refuse_writes
);

  logic [255:0]         memory [WORDS];
  logic                 active;
  int                   count;
  logic                 start_write;
  logic [ADDR_BITS-1:0] start_addr;
  logic [255:0]         start_wdata;

  int writes;
  int reads;
  int refusals;
  int hold_errors;
  int last_sequence;

  initial begin
    writes        = 0;
    reads         = 0;
    refusals      = 0;
    hold_errors   = 0;
    last_sequence = 0;
    done          = 1'b0;
    refused       = 1'b0;
    active        = 1'b0;
  end

  always @(posedge clk) begin
    done    <= 1'b0;
    refused <= 1'b0;
    if (rst) begin
      active <= 1'b0;
    end
    else if (active) begin
      // the request must hold still until done
      if ((write !== start_write) || (addr !== start_addr) || (write && (wdata !== start_wdata)) || !req)
        hold_errors = hold_errors + 1;
      if (count == 0) begin
        active <= 1'b0;
        done   <= 1'b1;
        // one sequence number across all stubs orders the commands
        czc_fabric_tb.access_sequence = czc_fabric_tb.access_sequence + 1;
        last_sequence = czc_fabric_tb.access_sequence;
        if (start_write) begin
          if (refuse_writes) begin
            refused  <= 1'b1;
            refusals = refusals + 1;
          end
          else begin
            memory[start_addr] = start_wdata;
            writes = writes + 1;
          end
        end
        else begin
          rdata <= memory[start_addr];
          reads = reads + 1;
        end
      end
      else begin
        count <= count - 1;
      end
    end
    else if (req && !done) begin
      active      <= 1'b1;
      count       <= latency;
      start_write <= write;
      start_addr  <= addr;
      start_wdata <= wdata;
    end
  end

endmodule
