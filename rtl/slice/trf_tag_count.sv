// Reads in flight per QP, for the tag quota. A count rises when a read of the QP is
// committed for issue and falls when the return path retires one of its tags. Both go
// through one read-modify-write pipeline over the counter array; a retire takes the
// pipeline first and a commit waits in its register, so the issue sequence waits for
// commit_pending to fall before it checks the quota again.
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
  logic       write_valid;
  logic       write_rise;
  logic [6:0] write_qp;
  logic [7:0] write_old;
  logic [7:0] write_new;

  logic       gate_enable;
  logic       count_clk;

  logic [7:0] in_flight [QPS_PER_SLICE];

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
    write_old <= (write_valid && write_qp == read_qp) ? write_new : in_flight[read_qp];
  end

  assign write_new = write_rise ? write_old + 8'd1 : write_old - 8'd1;

  // counter array clocks only in a cycle with a write, or in reset
  always_ff @(posedge core_clk) begin
    gate_enable <= read_valid || !rst_n;
  end

  trf_clock_gate u_count_gate (
    .clk       (core_clk),
    .enable    (gate_enable),
    .test_mode (test_mode),
    .gclk      (count_clk)
  );

  always_ff @(posedge count_clk) begin
    for (int q = 0; q < QPS_PER_SLICE; q++) begin
      if (!rst_n) begin
        in_flight[q] <= '0;
      end else if (write_valid && write_qp == 7'(q)) begin
        in_flight[q] <= write_new;
      end
    end
  end

  assign commit_pending = rise_valid || (write_valid && write_rise);

  // selected count
  always_ff @(posedge core_clk) begin
    select_count <= (write_valid && write_qp == select_qp) ? write_new : in_flight[select_qp];
  end

endmodule
