// Pushed read requests waiting for their tag. The top grants tags in push order, so
// each grant binds the oldest entry and is passed to the return path for its tag table.
// At most four requests may be pushed and not yet written into the tag table.
module trf_request_fifo (
  input  logic       core_clk,
  input  logic       rst_n,

  input  logic       rreq_gnt,
  input  logic [7:0] rreq_tag,

  input  logic       push_valid,
  input  logic [6:0] push_qp,
  input  logic [7:0] push_first_slot,
  input  logic [3:0] push_windows,
  output logic       room,

  output logic       bind_valid,
  output logic [7:0] bind_tag,
  output logic [6:0] bind_qp,
  output logic [7:0] bind_first_slot,
  output logic [3:0] bind_windows,
  input  logic       bind_written,

  output logic       busy
);

  localparam int DEPTH = 4;

  logic       gnt;
  logic [7:0] gnt_tag;

  logic [6:0] entry_qp         [DEPTH];
  logic [7:0] entry_first_slot [DEPTH];
  logic [3:0] entry_windows    [DEPTH];
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [2:0] unbound;

  // grant port registers
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      gnt <= 1'b0;
    end else begin
      gnt <= rreq_gnt;
    end
  end

  always_ff @(posedge core_clk) begin
    gnt_tag <= rreq_tag;
  end

  // entries
  always_ff @(posedge core_clk) begin
    if (push_valid) begin
      entry_qp[write_pointer] <= push_qp;
      entry_first_slot[write_pointer] <= push_first_slot;
      entry_windows[write_pointer] <= push_windows;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      unbound <= '0;
    end else begin
      if (push_valid) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (gnt) begin
        read_pointer <= read_pointer + 2'd1;
      end
      unbound <= unbound + {2'd0, push_valid} - {2'd0, bind_written};
    end
  end

  assign room = (unbound != 3'(DEPTH));
  assign busy = (unbound != 3'd0);

  // binding to the return path
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      bind_valid <= 1'b0;
      bind_tag <= '0;
      bind_qp <= '0;
      bind_first_slot <= '0;
      bind_windows <= '0;
    end else begin
      bind_valid <= gnt;
      if (gnt) begin
        bind_tag <= gnt_tag;
        bind_qp <= entry_qp[read_pointer];
        bind_first_slot <= entry_first_slot[read_pointer];
        bind_windows <= entry_windows[read_pointer];
      end
    end
  end

endmodule
