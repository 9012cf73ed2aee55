// Byte realignment. Every slot is rotated down by the descriptor's start offset, first by
// 8-byte steps and then by bytes, so byte s of the slot lands in lane 0. An output beat is the
// rotated slot alone, or the kept slot's lanes below 64 - s joined with the next slot's lanes
// from there up. Reorder-buffer data, or a beat from one of the four beat registers, is taken in
// the cycle after its read; a bypassed beat is taken in its write cycle, which the drain allows
// only when no read is in flight. While the output queue is full the first stage holds its
// beat, and the drain sends nothing into it then.
module trf_realign (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  input  logic         op_valid,
  input  logic         op_bypass,
  input  logic [5:0]   op_shift,
  input  logic         op_emit,
  input  logic         op_combine,
  input  logic         op_hold,
  input  logic         op_flush,
  input  logic         op_sop,
  input  logic         op_eop,
  input  logic [6:0]   op_bytes,
  input  logic         op_error,
  input  logic [6:0]   op_qp,

  input  logic [511:0] rob_inverted,
  input  logic [511:0] bypass_inverted,
  input  logic         bypass_possible,
  input  logic [3:0]   beat_load,
  input  logic [3:0]   op_beat,
  input  logic [3:0]   held_select,
  output logic [511:0] held_inverted,

  output logic         pending_valid,
  output logic         pending_emit,
  output logic         first_next_emit,
  input  logic         first_held,

  output logic         beat_valid,
  output logic [511:0] beat_data,
  output logic [6:0]   beat_qp,
  output logic         beat_sop,
  output logic         beat_eop,
  output logic [6:0]   beat_bytes,
  output logic         beat_error,

  output logic         busy
);

  typedef struct packed {
    logic [5:0] shift;
    logic       emit;
    logic       combine;
    logic       hold;
    logic       flush;
    logic       sop;
    logic       eop;
    logic [6:0] bytes;
    logic       error;
    logic [6:0] qp;
  } op_t;

  op_t          op_in;
  op_t          pending;
  op_t          first_op;
  op_t          first;
  logic         first_in_valid;
  logic         first_valid;
  logic [3:0]   pending_beat;
  logic [511:0] beat_inverted [4];
  logic         pending_read;
  logic [511:0] early_source;
  logic [511:0] source;
  logic [511:0] step_by_8;
  logic [511:0] step_by_16;
  logic [511:0] step_rotated;
  logic         first_enable;
  logic         first_clk;
  logic [511:0] first_data;
  logic [511:0] byte_by_1;
  logic [511:0] byte_by_2;
  logic [511:0] rotated;
  logic [63:0]  from_kept;
  logic         kept_enable;
  logic         kept_clk;
  logic [511:0] kept;

  assign op_in = '{
    shift: op_shift,
    emit: op_emit,
    combine: op_combine,
    hold: op_hold,
    flush: op_flush,
    sop: op_sop,
    eop: op_eop,
    bytes: op_bytes,
    error: op_error,
    qp: op_qp
  };

  // operation waiting for its read data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else begin
      pending_valid <= op_valid && !op_bypass;
    end
    pending <= op_in;
    pending_beat <= op_beat;
  end

  assign pending_emit = pending_valid && pending.emit;

  // Beat registers, loaded from the write bus. The load enable comes from the drain's lookup of
  // the written slot in its mark map and from flops, not from its read decision.
  for (genvar i = 0; i < 4; i++) begin : gen_beat
    logic         beat_clk;
    logic [511:0] beat_word;

    trf_clock_gate u_beat_gate (
      .clk       (clk),
      .enable    (beat_load[i]),
      .test_mode (test_mode),
      .gclk      (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
      beat_word <= bypass_inverted;
    end

    assign beat_inverted[i] = beat_word;
  end

  // A register's beat joins the bypass side of the source select, so the buffer's late read
  // data still passes a single multiplexer. Both selects are AND-OR of one-hot flops.
  always_comb begin
    early_source = bypass_inverted & {512{pending_beat == 4'b0000}};
    held_inverted = '0;
    for (int i = 0; i < 4; i++) begin
      early_source |= beat_inverted[i] & {512{pending_beat[i]}};
      held_inverted |= beat_inverted[i] & {512{held_select[i]}};
    end
  end

  assign pending_read = pending_valid && pending_beat == 4'b0000;

  // first stage: rotate by whole 8-byte steps, one rotation per shift bit
  assign first_in_valid = pending_valid || (op_valid && op_bypass);
  assign first_op = pending_valid ? pending : op_in;
  assign source = ~(pending_read ? rob_inverted : early_source);
  assign step_by_8 = first_op.shift[3] ? {source[63:0], source[511:64]} : source;
  assign step_by_16 = first_op.shift[4] ? {step_by_8[127:0], step_by_8[511:128]} : step_by_8;
  assign step_rotated = first_op.shift[5] ? {step_by_16[255:0], step_by_16[511:256]} : step_by_16;

  // The data register is clocked whenever a read returns or a beat is written, a superset of
  // the cycles that fill it, so its gate enable comes from flops only.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
    end else if (!first_held) begin
      first_valid <= first_in_valid;
    end
    if (!first_held) begin
      first <= first_op;
    end
  end

  assign first_next_emit = first_in_valid && first_op.emit;
  assign first_enable = (pending_valid || bypass_possible) && !first_held;

  trf_clock_gate u_first_gate (
    .clk       (clk),
    .enable    (first_enable),
    .test_mode (test_mode),
    .gclk      (first_clk)
  );

  always_ff @(posedge first_clk) begin
    first_data <= step_rotated;
  end

  // second stage: rotate by the remaining bytes, then join with the kept slot
  assign byte_by_1 = first.shift[0] ? {first_data[7:0], first_data[511:8]} : first_data;
  assign byte_by_2 = first.shift[1] ? {byte_by_1[15:0], byte_by_1[511:16]} : byte_by_1;
  assign rotated = first.shift[2] ? {byte_by_2[31:0], byte_by_2[511:32]} : byte_by_2;

  always_comb begin
    for (int lane = 0; lane < 64; lane++) begin
      from_kept[lane] = first.flush || (first.combine && lane + int'(first.shift) < 64);
      beat_data[8*lane +: 8] = from_kept[lane] ? kept[8*lane +: 8] : rotated[8*lane +: 8];
    end
  end

  // A held combining beat still needs the kept slot of the beat before it.
  assign kept_enable = first_valid && first.hold && !first_held;

  trf_clock_gate u_kept_gate (
    .clk       (clk),
    .enable    (kept_enable),
    .test_mode (test_mode),
    .gclk      (kept_clk)
  );

  always_ff @(posedge kept_clk) begin
    kept <= rotated;
  end

  assign beat_valid = first_valid && first.emit && !first_held;
  assign beat_qp = first.qp;
  assign beat_sop = first.sop;
  assign beat_eop = first.eop;
  assign beat_bytes = first.bytes;
  assign beat_error = first.error;

  assign busy = pending_valid || first_valid;

`ifndef SYNTHESIS
  // A held first stage must not be offered a beat. The check waits for a reset of four cycles,
  // since from a random start the stage holds anything until a reset has reached it.
  logic reset_seen;

  trf_reset_wait u_reset_wait (
    .clk        (clk),
    .rst_n      (rst_n),
    .reset_seen (reset_seen)
  );

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(first_held && first_in_valid));
    end
  end
`endif

endmodule
