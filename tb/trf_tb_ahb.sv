// AHB-Lite master for register accesses, one transfer at a time
module trf_tb_ahb
  import trf_tb_pkg::*;
(
  input  logic        fabric_clk,
  input  logic        fabric_rst_n,
  output logic        hsel,
  output logic [15:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic        hreadyout,
  input  logic        hresp,
  input  logic [31:0] hrdata
);

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;

  int timeout_cycles = 6000;
  bit busy;
  longint accesses;

  // single slave: the bus ready is the slave's own
  assign hready = hreadyout;

  initial begin
    hsel = 1'b0;
    haddr = '0;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize = 3'b010;
    hwdata = '0;
    busy = 1'b0;
    accesses = 0;
  end

  // Like any bus master, this one drops its request as soon as its own reset is applied.
  always @(negedge fabric_rst_n) begin
    hsel = 1'b0;
    htrans = IDLE;
  end

  // Signals change away from the rising edge: a change made by a process that resumed on the edge
  // itself would reach the slave in that same edge under Verilator. A call made between edges, as
  // right after a reset ends, puts its address phase into the next cycle.
  task automatic access(input logic [15:0] address, input logic write, input logic [31:0] wdata,
                        input logic [2:0] size, output logic [31:0] rdata, output ahb_result_t result);
    int cycles;

    busy = 1'b1;
    accesses++;
    rdata = '0;
    result = AHB_TIMEOUT;
    if ($realtime == fabric_rise_ns) begin
      @(negedge fabric_clk);
    end
    if (!fabric_rst_n) begin
      result = AHB_ABORTED;
      busy = 1'b0;
      return;
    end
    hsel = 1'b1;
    haddr = address;
    htrans = NONSEQ;
    hwrite = write;
    hsize = size;
    cycles = 0;

    // address phase
    forever begin
      @(posedge fabric_clk);
      if (!fabric_rst_n || !hsel) begin
        result = AHB_ABORTED;
        break;
      end
      if (hreadyout === 1'b1) begin
        break;
      end
      cycles++;
      if (cycles > timeout_cycles) begin
        break;
      end
    end
    @(negedge fabric_clk);
    hsel = 1'b0;
    htrans = IDLE;
    if (result == AHB_TIMEOUT && cycles <= timeout_cycles) begin
      hwdata = wdata;
    end
    if (result == AHB_TIMEOUT && cycles <= timeout_cycles && fabric_rst_n) begin

      // data phase
      forever begin
        @(posedge fabric_clk);
        if (!fabric_rst_n) begin
          result = AHB_ABORTED;
          break;
        end
        if (hreadyout === 1'b1) begin
          rdata = hrdata;
          result = hresp === 1'b0 ? AHB_OKAY : AHB_ERROR;
          break;
        end
        cycles++;
        if (cycles > timeout_cycles) begin
          break;
        end
      end
    end else if (result == AHB_TIMEOUT && cycles <= timeout_cycles) begin
      result = AHB_ABORTED;
    end
    if (result == AHB_TIMEOUT) begin
      fail("ahb", $sformatf("no response to %s of 0x%04h in %0d fabric cycles", write ? "write" : "read",
                            address, timeout_cycles));
    end
    busy = 1'b0;
  endtask

endmodule
