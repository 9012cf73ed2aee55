// Payload output registers with the push-and-ready window. The window is registered before it
// steers the queue, so that no port input reaches the drain's decision, and a beat lands in the
// top's column register three cycles after its window. Two beats wait in a queue behind the
// output register, enough for the realigner's stages in flight; the drain counts them.
module trf_pay_out (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         beat_valid,
  input  logic [511:0] beat_data,
  input  logic [6:0]   beat_qp,
  input  logic         beat_sop,
  input  logic         beat_eop,
  input  logic [6:0]   beat_bytes,
  input  logic         beat_error,

  output logic [1:0]   queue_count_next,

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
  logic       send;
  logic       pop;
  logic       push;
  logic [1:0] kept_count;
  beat_t      send_beat;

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
  assign send_beat = queue_count != 2'd0 ? queue[0] : beat_in;
  assign kept_count = queue_count - {1'b0, pop};
  assign queue_count_next = kept_count + {1'b0, push};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count_next;
    end
    if (pop) begin
      queue[0] <= queue[1];
    end
    if (push) begin
      queue[kept_count[0]] <= beat_in;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pay_valid <= 1'b0;
    end else begin
      pay_valid <= send;
    end
    if (send) begin
      pay_data <= send_beat.data;
      pay_qp <= send_beat.qp;
      pay_sop <= send_beat.sop;
      pay_eop <= send_beat.eop;
      pay_bytes <= send_beat.bytes;
      pay_err <= send_beat.error;
    end
  end

  assign busy = pay_valid || queue_count != 2'd0;

endmodule
