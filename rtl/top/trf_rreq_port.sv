// West read-request port. Requests from the slot chain wait in a queue, take a tag from the
// pool on their way into the two-entry port buffer, and leave through rreq_. The grant goes back
// to the slice in the cycle the tag is taken, so it always leads the request's transfer.
module trf_rreq_port
  import trf_pkg::*;
#(
  parameter int NUM_COLUMNS = 4,
  parameter int LANDING_DELAY = 2
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,

  input  logic                  in_loading,
  input  logic                  in_valid,
  input  logic [RREQ_BUS_W-1:0] in_data,
  output logic                  stop,
  output logic                  pending,
  output logic                  waiting_next,

  input  logic                  tag_available,
  input  logic [7:0]            tag,
  input  logic                  quarantine_done,
  output logic                  want_tag,
  output logic [2:0]            take_slice,

  output logic                  grant_valid,
  output logic [2:0]            grant_slice,
  output logic [7:0]            grant_tag,

  output logic                  rreq_valid,
  output logic [95:0]           rreq_data,
  input  logic                  rreq_ready
);

  // Same bound as the payload port, with the queue alone counted: a slot that enters the
  // east head of the chain at the edge before stop is seen reaches the queue
  // NUM_COLUMNS + LANDING_DELAY + 1 edges later.
  localparam int DEPTH = NUM_COLUMNS + LANDING_DELAY + 2;
  localparam int COUNT_W = $clog2(DEPTH + 1);
  localparam int STOP_LEVEL = 2;

  logic                  empty;
  logic [COUNT_W-1:0]    count_next;
  logic [RREQ_BUS_W-1:0] head;
  logic [95:0]           with_tag;
  logic                  skid_valid;
  logic [95:0]           skid_data;
  logic                  out_free;
  logic                  take_tag;
  logic                  data_enable;
  logic                  data_clk;

  trf_slot_fifo #(
    .WIDTH (RREQ_BUS_W),
    .DEPTH (DEPTH)
  ) u_queue (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .in_loading    (in_loading),
    .push_possible (1'b1),
    .push          (in_valid),
    .push_data     (in_data),
    .pop           (take_tag),
    .empty         (empty),
    .count_next    (count_next),
    .head          (head)
  );

  // tag assignment
  assign want_tag = !empty && !skid_valid;
  assign take_tag = want_tag && tag_available && quarantine_done;
  assign take_slice = head[RREQ_BUS_W-1 -: 3];
  assign with_tag = {4'b0, head[RREQ_BUS_W-1 -: 10], tag, head[73:0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stop <= 1'b0;
      grant_valid <= 1'b0;
    end else begin
      stop <= count_next >= COUNT_W'(STOP_LEVEL);
      grant_valid <= take_tag;
    end
  end

  // The grant, buffer and port data registers load only from a request at the queue head or in
  // the buffer, so their clock runs only while the queue holds a request or one waits in the
  // buffer.
  assign waiting_next = count_next != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_enable <= 1'b0;
    end else begin
      data_enable <= waiting_next || !empty || skid_valid;
    end
  end

  trf_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (data_enable),
    .test_mode (test_mode),
    .gclk      (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (take_tag) begin
      grant_slice <= take_slice;
      grant_tag <= tag;
    end
  end

  // two-entry port buffer
  assign out_free = !rreq_valid || rreq_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rreq_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_free) begin
      rreq_valid <= skid_valid || take_tag;
      skid_valid <= 1'b0;
    end else if (take_tag) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge data_clk) begin
    if (out_free) begin
      if (skid_valid) begin
        rreq_data <= skid_data;
      end else if (take_tag) begin
        rreq_data <= with_tag;
      end
    end else if (take_tag) begin
      skid_data <= with_tag;
    end
  end

  assign pending = !empty || rreq_valid;

`ifndef SYNTHESIS
  // Every load of the gated registers falls in a cycle with the gate open. The check waits for
  // a reset of four cycles, since a random start can pass a short false pulse.
  logic reset_seen;

  trf_reset_wait u_reset_wait (
    .clk        (clk),
    .rst_n      (rst_n),
    .reset_seen (reset_seen)
  );

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(take_tag || skid_valid) || data_enable);
    end
  end
`endif

endmodule
