// Payload output registers with the push-and-ready window. The window is registered before it
// steers the queue, so that no port input reaches the drain's decision, and a beat lands in the
// top's column register three cycles after its window. Two beats wait in a queue behind the
// output register, and a third in the realigner's first stage, which holds it while the queue
// is full; the drain counts all three. The queue is two fixed entries taken in turn, each with
// its own clock gate, so a beat is written once and never moves.
module trf_pay_out (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  input  logic         beat_valid,
  input  logic [511:0] beat_data,
  input  logic [6:0]   beat_qp,
  input  logic         beat_sop,
  input  logic         beat_eop,
  input  logic [6:0]   beat_bytes,
  input  logic         beat_error,

  input  logic         beat_next,
  output logic [1:0]   queue_count_next,
  output logic         beat_held,

  output logic         pay_valid,
  output logic [511:0] pay_data,
  output logic [6:0]   pay_qp,
  output logic         pay_sop,
  output logic         pay_eop,
  output logic [6:0]   pay_bytes,
  output logic         pay_err,
  input  logic         pay_ready,

  output logic         busy
);

  typedef struct packed {
    logic [511:0] data;
    logic [6:0]   qp;
    logic         sop;
    logic         eop;
    logic [6:0]   bytes;
    logic         error;
  } beat_t;

  logic       ready_q;
  beat_t      beat_in;
  beat_t      queue [2];
  logic [1:0] queue_count;
  logic       read_index;
  logic       write_index;
  logic       send;
  logic       pop;
  logic       push;
  logic [1:0] kept_count;
  logic [2:0] source;
  beat_t      send_beat;
  logic       send_clk;
  beat_t      pay_inverted;

  assign beat_in = '{
    data: beat_data,
    qp: beat_qp,
    sop: beat_sop,
    eop: beat_eop,
    bytes: beat_bytes,
    error: beat_error
  };

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= pay_ready;
    end
  end

  // the queue is passed by when it is empty
  assign send = ready_q && (queue_count != 2'd0 || beat_valid);
  assign pop = ready_q && queue_count != 2'd0;
  assign push = beat_valid && !(ready_q && queue_count == 2'd0);
  assign kept_count = queue_count - {1'b0, pop};
  assign queue_count_next = kept_count + {1'b0, push};

  // The realigner holds its beat in every cycle that starts with a full queue, even one with a
  // pop, so the hold comes from a flop and the first stage's clock gate from flops only.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_held <= 1'b0;
    end else begin
      beat_held <= (beat_held || beat_next) && queue_count_next == 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
      read_index <= 1'b0;
      write_index <= 1'b0;
    end else begin
      queue_count <= queue_count_next;
      read_index <= read_index ^ pop;
      write_index <= write_index ^ push;
    end
  end

  for (genvar i = 0; i < 2; i++) begin : gen_entry
    logic  entry_clk;
    beat_t entry;

    trf_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (push && write_index == 1'(i)),
      .test_mode (test_mode),
      .gclk      (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= beat_in;
    end

    assign queue[i] = entry;
  end

  // output register from the queue head or the realigner, as an AND-OR of one-hot selects
  assign source[0] = queue_count == 2'd0;
  assign source[1] = queue_count != 2'd0 && !read_index;
  assign source[2] = queue_count != 2'd0 && read_index;
  assign send_beat = (beat_in & {$bits(beat_t){source[0]}})
                     | (queue[0] & {$bits(beat_t){source[1]}})
                     | (queue[1] & {$bits(beat_t){source[2]}});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pay_valid <= 1'b0;
    end else begin
      pay_valid <= send;
    end
  end

  trf_clock_gate u_send_gate (
    .clk       (clk),
    .enable    (send),
    .test_mode (test_mode),
    .gclk      (send_clk)
  );

  // The kit's flops have only an inverted output, so we store the beat inverted and the port
  // takes that output directly instead of through an inverter a bit.
  always_ff @(posedge send_clk) begin
    pay_inverted <= ~send_beat;
  end

  assign pay_data = ~pay_inverted.data;
  assign pay_qp = ~pay_inverted.qp;
  assign pay_sop = ~pay_inverted.sop;
  assign pay_eop = ~pay_inverted.eop;
  assign pay_bytes = ~pay_inverted.bytes;
  assign pay_err = ~pay_inverted.error;

  assign busy = pay_valid || queue_count != 2'd0;

`ifndef SYNTHESIS
  // A push into a full queue would lose a beat. The check waits for a reset of four cycles,
  // since from a random start the queue holds anything until a reset has reached it.
  logic reset_seen;

  trf_reset_wait u_reset_wait (
    .clk        (clk),
    .rst_n      (rst_n),
    .reset_seen (reset_seen)
  );

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(push && queue_count == 2'd2 && !pop));
    end
  end
`endif

endmodule
