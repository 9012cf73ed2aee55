// Reads in flight per QP, for the tag quota. A count rises when a read of the QP is
// committed for issue and falls when the return path retires one of its tags. Both go
// through one read-modify-write pipeline over the counter array; a retire takes the
// pipeline first and a commit waits in its register, so the issue sequence waits for
// commit_pending to fall before it checks the quota again. The served QP's count is
// read through the same port in cycles without an event and then follows every write.
module trf_tag_count
  import trf_pkg::*;
(
  input  logic       core_clk,
  input  logic       rst_n,
  input  logic       test_mode,

  input  logic       commit_valid,
  input  logic [6:0] commit_qp,
  input  logic       retire_valid,
  input  logic [6:0] retire_qp,
  output logic       commit_pending,

  input  logic [6:0] select_qp,
  output logic [7:0] select_count
);

  logic       fall_valid;
  logic [6:0] fall_qp;
  logic       rise_valid;
  logic [6:0] rise_qp;

  logic       read_valid;
  logic       read_rise;
  logic [6:0] read_qp;
  logic [6:0] port_qp;
  logic [7:0] port_count;
  logic       write_valid;
  logic       write_rise;
  logic [6:0] write_qp;
  logic [7:0] write_old;
  logic [7:0] write_new;
  logic [7:0] write_data;
  logic       clear;
  logic [6:0] select_key;
  logic [6:0] select_key_next;
  logic [7:0] select_count_next;

  logic [QPS_PER_SLICE-1:0] port_select;
  logic [QPS_PER_SLICE-1:0] write_select;
  logic [QPS_PER_SLICE-1:0] count_clk;
  logic [7:0]               masked [QPS_PER_SLICE];

  // event registers, a commit waits while retires pass
  assign read_valid = fall_valid || rise_valid;
  assign read_rise = !fall_valid;
  assign read_qp = fall_valid ? fall_qp : rise_qp;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      fall_valid <= 1'b0;
      rise_valid <= 1'b0;
    end else begin
      fall_valid <= retire_valid;
      rise_valid <= commit_valid || (rise_valid && fall_valid);
    end
  end

  always_ff @(posedge core_clk) begin
    fall_qp <= retire_qp;
    if (commit_valid) begin
      rise_qp <= commit_qp;
    end
  end

  // one read port, events first
  assign port_qp = read_valid ? read_qp : select_qp;

  always_comb begin
    port_select = '0;
    port_select[port_qp] = 1'b1;
    port_count = '0;
    for (int q = 0; q < QPS_PER_SLICE; q++) begin
      port_count |= masked[q];
    end
  end

  // counter read, forwarded from the write in flight
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= read_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    write_rise <= read_rise;
    write_qp <= read_qp;
    write_old <= (write_valid && write_qp == read_qp) ? write_new : port_count;
  end

  assign write_new = write_rise ? write_old + 8'd1 : write_old - 8'd1;

  // Each counter has its own gate, enabled by the decoded write, so the array needs
  // no hold muxes. A registered copy of the reset clears every counter, so no counter
  // samples rst_n on a gated edge.
  always_ff @(posedge core_clk) begin
    clear <= !rst_n;
  end

  assign write_data = clear ? 8'd0 : write_new;

  always_comb begin
    write_select = '0;
    write_select[write_qp] = write_valid;
  end

  for (genvar q = 0; q < QPS_PER_SLICE; q++) begin : gen_count
    trf_clock_gate u_count_gate (
      .clk       (core_clk),
      .enable    (write_select[q] | clear),
      .test_mode (test_mode),
      .gclk      (count_clk[q])
    );

    logic [7:0] count;

    always_ff @(posedge count_clk[q]) begin
      count <= write_data;
    end

    assign masked[q] = count & {8{port_select[q]}};
  end

  // served count, loaded when the port is free and kept up to date by every write
  always_comb begin
    select_key_next = select_key;
    select_count_next = select_count;
    if (!read_valid) begin
      select_key_next = select_qp;
      select_count_next = port_count;
    end
    if (write_valid && write_qp == select_key_next) begin
      select_count_next = write_new;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      select_key <= '0;
      select_count <= '0;
    end else begin
      select_key <= select_key_next;
      select_count <= select_count_next;
    end
  end

  assign commit_pending = rise_valid || (write_valid && write_rise) || (select_key != select_qp);

endmodule
