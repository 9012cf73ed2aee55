// Byte realignment. Every slot is rotated down by the descriptor's start offset, first by
// 8-byte steps and then by bytes, so byte s of the slot lands in lane 0. An output beat is the
// rotated slot alone, or the kept slot's lanes below 64 - s joined with the next slot's lanes
// from there up. Reorder-buffer data is taken in the cycle after its read; a bypassed beat is
// taken in its write cycle, which the drain allows only when no read is in flight.
module trf_realign (
  input  logic         clk,
  input  logic         rst_n,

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

  input  logic [511:0] rob_data,
  input  logic [511:0] bypass_data,

  output logic         pending_valid,
  output logic         pending_emit,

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
  logic [511:0] source;
  logic [511:0] step_rotated;
  logic [511:0] first_data;
  logic [511:0] rotated;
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
  end

  assign pending_emit = pending_valid && pending.emit;

  // first stage: rotate by whole 8-byte steps
  assign first_in_valid = pending_valid || (op_valid && op_bypass);
  assign first_op = pending_valid ? pending : op_in;
  assign source = pending_valid ? rob_data : bypass_data;

  always_comb begin
    for (int lane = 0; lane < 64; lane++) begin
      step_rotated[8*lane +: 8] = source[8*((lane + 8*int'(first_op.shift[5:3])) % 64) +: 8];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
    end else begin
      first_valid <= first_in_valid;
    end
    if (first_in_valid) begin
      first <= first_op;
      first_data <= step_rotated;
    end
  end

  // second stage: rotate by the remaining bytes, then join with the kept slot
  always_comb begin
    for (int lane = 0; lane < 64; lane++) begin
      rotated[8*lane +: 8] = first_data[8*((lane + int'(first.shift[2:0])) % 64) +: 8];
    end
  end

  always_comb begin
    for (int lane = 0; lane < 64; lane++) begin
      if (first.flush || (first.combine && lane + int'(first.shift) < 64)) begin
        beat_data[8*lane +: 8] = kept[8*lane +: 8];
      end else begin
        beat_data[8*lane +: 8] = rotated[8*lane +: 8];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (first_valid && first.hold) begin
      kept <= rotated;
    end
  end

  assign beat_valid = first_valid && first.emit;
  assign beat_qp = first.qp;
  assign beat_sop = first.sop;
  assign beat_eop = first.eop;
  assign beat_bytes = first.bytes;
  assign beat_error = first.error;

  assign busy = pending_valid || first_valid;

endmodule
