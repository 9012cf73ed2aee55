// In-order drain. It works on one QP at a time and issues one operation a cycle to the
// realigner: a slot alone, a slot kept for the next one (misaligned start), the kept slot joined
// with the next, or the kept slot flushed at the end of a descriptor. The reorder buffer is read
// in cycles without a beat write, and a beat written into the slot the drain needs is taken
// straight from the write. The head slot, the slot after it and the one after that are held in
// registers with their sidebands and filled flags, fetched a cycle ahead through one read port,
// so the decision reads no array. A bitmap of the parked QPs' head and second slots with per-QP
// filled counts gives the ready-QP vector, from which the next QP is picked round robin. Four
// beat registers in the realigner keep beats written into those slots, and the beats that the
// first reads on an entered QP push out of the buffer's write cycles, so that a QP entered while
// a burst takes every buffer cycle starts without waiting for the burst's end. While no QP is
// ready and the current one is empty, a QP whose filled head waits for its next slot counts as
// ready too, so we prime its head before the next slot's beats take the buffer.
module trf_drain (
  input  logic        clk,
  input  logic        rst_n,

  output logic        row_want,
  output logic [6:0]  row_qp,
  input  logic        row_ready,
  input  logic [7:0]  row_head,
  input  logic [8:0]  row_length,
  input  logic        row_capture,
  input  logic [7:0]  row_capture_head,
  input  logic [8:0]  row_capture_length,
  output logic [1:0]  row_release,
  output logic [7:0]  row_new_head,

  output logic [7:0]  look_slot,
  input  logic [7:0]  look_link,
  input  logic [13:0] look_side,
  input  logic        look_filled,
  input  logic        look_error,

  input  logic        append_valid,
  input  logic [6:0]  append_qp,
  input  logic [7:0]  append_slot,
  input  logic        append_first,
  input  logic        append_second,
  input  logic        append_needs_next,

  input  logic        fill_valid,
  input  logic [7:0]  fill_slot,
  input  logic        fill_error,
  input  logic [6:0]  fill_qp,

  input  logic        rob_write,
  input  logic [7:0]  rob_write_slot,
  output logic        rob_read,
  output logic [7:0]  rob_read_slot,
  output logic [3:0]  beat_load,
  output logic [3:0]  op_beat,
  output logic        write_kept,
  output logic        write_back,
  output logic [3:0]  write_back_select,
  output logic [7:0]  write_back_slot,

  output logic        op_valid,
  output logic        op_bypass,
  output logic [5:0]  op_shift,
  output logic        op_emit,
  output logic        op_combine,
  output logic        op_hold,
  output logic        op_flush,
  output logic        op_sop,
  output logic        op_eop,
  output logic [6:0]  op_bytes,
  output logic        op_error,
  output logic [6:0]  op_qp,
  input  logic        pending_valid,
  input  logic        pending_emit,
  input  logic [1:0]  output_count,
  input  logic        output_held,

  output logic [1:0]  free_valid,
  output logic [7:0]  free_slot0,
  output logic [7:0]  free_slot1,

  output logic        release_valid,
  output logic [6:0]  release_qp,
  output logic [1:0]  release_count
);

  typedef enum logic [2:0] {
    OP_NONE,
    OP_ALONE,
    OP_PRIME,
    OP_COMBINE,
    OP_FLUSH
  } op_kind_t;

  logic         current_valid;
  logic [6:0]   current_qp;
  logic         primed;
  logic [6:0]   run_count;

  // slot window: head, next and the one after
  logic         head_known;
  logic [13:0]  head_side;
  logic         head_filled;
  logic         head_error;
  logic         next_known;
  logic [7:0]   next_slot;
  logic         next_side_known;
  logic [13:0]  next_side;
  logic         next_filled;
  logic         next_error;
  logic         after_known;
  logic [7:0]   after_slot;

  // beat registers in the realigner: parked heads, and held beats that a read pushed out
  logic [3:0]   beat_valid;
  logic [3:0]   beat_held;
  logic         spare_found;
  logic         spare_two;
  logic         fill_completes;
  logic         load_marked;
  logic [3:0]   beat_candidate;
  logic [3:0]   beat_victim;
  logic [3:0]   beat_spare;
  logic [7:0]   beat_target;
  logic         target_parked;
  logic [3:0]   beat_pick;
  logic [3:0]   beat_freed;
  logic [3:0]   beat_keep;
  logic [3:0]   beat_waiting;
  logic         take;
  logic         take_window;
  logic         may_take;
  logic         read_free;
  logic [7:0]   beat_slot [4];
  logic [3:0]   beat_older [4];

  logic [255:0] mark_map;
  logic [127:0] qp_count_low;
  logic [127:0] qp_count_high;
  logic [127:0] qp_needs_next;
  logic [127:0] ready;
  logic [127:0] ready_full;
  logic [127:0] ready_after;
  logic         prime_allowed;
  logic         after_found;
  logic [6:0]   after_index;
  logic         any_found;
  logic [6:0]   any_index;
  logic         select_valid;
  logic [6:0]   select_qp;

  logic         row_ok;
  logic         length_zero;
  logic         length_one;
  logic         length_two;
  logic         length_many;
  logic [5:0]   shift;
  logic         head_sop;
  logic         head_eop;
  logic [5:0]   head_end;
  logic         next_eop;
  logic [5:0]   next_end;
  logic         has_next;
  logic         can_step;
  logic         needs_next;
  logic         last_two;
  logic         can_pair;
  logic         write_head;
  logic         write_next;
  logic         bypass_free;
  logic         room;
  logic         room_bypass;
  logic         yield;
  logic         work;
  logic         stable;
  logic         append_here;
  logic         appended;
  logic [6:0]   appended_qp;
  logic [7:0]   appended_slot;
  logic         appended_first;
  logic         appended_second;
  logic         appended_needs_next;
  logic         leave;
  logic         leave_write;
  logic [255:0] head_select;
  logic [255:0] next_select;
  logic         fill_marked;
  logic [127:0] fill_count;
  logic [127:0] append_clear;
  logic         append_needs;
  logic         append_mark;
  logic [127:0] fill_qp_select;
  logic [127:0] append_qp_select;
  logic [127:0] current_select;
  logic [127:0] leave_qp_select;
  logic         leave_head_filled;
  logic         leave_second_filled;
  logic [255:0] append_select;
  logic [255:0] leave_head_select;
  logic [255:0] leave_next_select;

  // port reads
  logic         look_head;
  logic         look_next;
  logic         fill_head;
  logic         fill_next;
  logic         fill_look;
  logic         read_filled;
  logic         read_error;
  logic         read_has_next;
  logic         read_has_after;

  op_kind_t     kind;
  logic         bypass;
  logic         read_op;
  logic [1:0]   release_now;

  // one bit of a slot map, picked within groups of 16 slots and then over the groups
  function automatic logic map_bit(input logic [255:0] map, input logic [7:0] index);
    logic [15:0] low;
    logic [15:0] high;
    logic        bit_value;
    low = 16'(1) << index[3:0];
    high = 16'(1) << index[7:4];
    bit_value = 1'b0;
    for (int g = 0; g < 16; g++) begin
      bit_value |= high[g] && |(map[16*g +: 16] & low);
    end
    return bit_value;
  endfunction

  // registered view of the window
  assign row_ok = current_valid && row_ready;
  assign length_zero = row_length == 9'd0;
  assign length_one = row_length == 9'd1;
  assign length_two = row_length == 9'd2;
  assign length_many = row_length >= 9'd3;
  assign head_select = 256'(1) << row_head;
  assign next_select = 256'(1) << next_slot;
  assign shift = head_side[13:8];
  assign head_sop = head_side[7];
  assign head_eop = head_side[6];
  assign head_end = head_side[5:0];
  assign next_eop = next_side[6];
  assign next_end = next_side[5:0];

  // The head can step on once the slot after it is known, or when it is the last slot.
  assign has_next = next_side_known;
  assign can_step = length_one || next_known;
  assign needs_next = shift != 6'd0 && !head_eop;
  assign last_two = next_eop && next_end < shift;
  assign can_pair = !last_two || after_known || length_two;
  assign write_head = rob_write && rob_write_slot == row_head;
  assign write_next = rob_write && rob_write_slot == next_slot;
  assign bypass_free = !pending_valid;
  // Room for the beats of the queue, the realigner's first stage and this operation, with no pop
  // assumed. A read's data reaches the first stage a cycle after a bypassed beat would, when
  // the beat held there has moved on, so only a bypass waits for the hold to end.
  assign room = {1'b0, output_count} + {2'd0, output_held} + {2'd0, pending_emit} <= 3'd2;
  assign room_bypass = room && !output_held;
  assign yield = run_count[6] && select_valid;

  // In a cycle without a beat write the buffer is read while no held beat waits for its write.
  // The first operations on a QP, once they have their slots, may also take a beat's write cycle
  // while no other QP is ready, the output queue is empty and a beat register holds no held beat,
  // and the beat then waits in that register. Under load the order of buffer use stays. The
  // window leaves out the output queue, whose count comes late, because it also opens the beat
  // registers' clocks, and a load that no take follows only costs a parked copy.
  assign take_window = current_valid && head_known && run_count == 7'd0 && work && !select_valid
                       && beat_pick == 4'd0 && spare_found;
  assign may_take = take_window && output_count == 2'd0;
  assign read_free = rob_write ? may_take : beat_waiting == 4'd0;

  // next operation
  always_comb begin
    kind = OP_NONE;
    bypass = 1'b0;
    if (row_ok && head_known && !length_zero && !yield) begin
      if (!primed) begin
        if (!needs_next) begin
          if (room && can_step) begin
            if (target_parked || (head_filled && read_free)) begin
              kind = OP_ALONE;
            end else if (write_head && bypass_free && room_bypass) begin
              kind = OP_ALONE;
              bypass = 1'b1;
            end
          end
        end else if (room) begin
          if (target_parked || (head_filled && read_free)) begin
            kind = OP_PRIME;
          end else if (write_head && bypass_free && room_bypass) begin
            kind = OP_PRIME;
            bypass = 1'b1;
          end
        end
      end else if (head_eop) begin
        if (room && can_step) begin
          kind = OP_FLUSH;
        end
      end else if (has_next && room && can_pair) begin
        if (target_parked || (next_filled && read_free)) begin
          kind = OP_COMBINE;
        end else if (write_next && bypass_free && room_bypass) begin
          kind = OP_COMBINE;
          bypass = 1'b1;
        end
      end
    end
  end

  always_comb begin
    case (kind)
      OP_ALONE: release_now = 2'd1;
      OP_COMBINE: release_now = last_two ? 2'd2 : 2'd1;
      OP_FLUSH: release_now = 2'd1;
      default: release_now = 2'd0;
    endcase
  end

  assign read_op = (kind == OP_ALONE || kind == OP_PRIME || kind == OP_COMBINE) && !bypass;
  assign rob_read = read_op && !target_parked;
  assign take = rob_read && rob_write;
  assign rob_read_slot = kind == OP_COMBINE ? next_slot : row_head;

  assign row_release = release_now;
  assign row_new_head = release_now == 2'd2 ? after_slot : next_slot;

  // operation for the realigner
  assign op_valid = kind != OP_NONE;
  assign op_bypass = bypass;
  assign op_shift = shift;
  assign op_emit = kind == OP_ALONE || kind == OP_COMBINE || kind == OP_FLUSH;
  assign op_combine = kind == OP_COMBINE;
  assign op_hold = kind == OP_PRIME || kind == OP_COMBINE;
  assign op_flush = kind == OP_FLUSH;
  assign op_sop = head_sop && kind != OP_FLUSH;
  assign op_qp = current_qp;

  always_comb begin
    op_eop = 1'b0;
    op_bytes = 7'd64;
    op_error = head_error && !(bypass && kind == OP_ALONE);
    case (kind)
      OP_ALONE: begin
        op_eop = head_eop;
        if (head_eop) begin
          op_bytes = {1'b0, head_end} - {1'b0, shift} + 7'd1;
        end
      end
      OP_COMBINE: begin
        op_eop = last_two;
        op_error = head_error || (next_error && !bypass);
        if (last_two) begin
          op_bytes = 7'd65 - {1'b0, shift} + {1'b0, next_end};
        end
      end
      OP_FLUSH: begin
        op_eop = 1'b1;
        op_bytes = {1'b0, head_end} - {1'b0, shift} + 7'd1;
      end
      default: begin
      end
    endcase
  end

  // Leave the QP when it has nothing to send, or after 64 slots when another QP is ready.
  always_comb begin
    if (!primed) begin
      work = !length_zero && head_filled && (!needs_next || (has_next && next_filled));
    end else if (head_eop) begin
      work = 1'b1;
    end else begin
      work = has_next && next_filled;
    end
  end

  assign stable = length_zero || (head_known && (length_one || next_side_known));
  assign leave = select_valid && kind == OP_NONE
                 && (!current_valid || (row_ok && (!work || yield) && stable));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      current_qp <= '0;
      primed <= 1'b0;
      run_count <= '0;
    end else if (leave) begin
      current_valid <= 1'b1;
      current_qp <= select_qp;
      primed <= 1'b0;
      run_count <= '0;
    end else if (row_ok) begin
      if (kind == OP_PRIME) begin
        primed <= 1'b1;
      end else if (kind == OP_COMBINE) begin
        primed <= !last_two;
      end else if (kind != OP_NONE) begin
        primed <= 1'b0;
      end
      if (!run_count[6]) begin
        run_count <= run_count + {5'd0, release_now};
      end
    end
  end

  // Window reads
  // The port reads the sideband and link of one slot a cycle, and the filled flags come from the
  // completion write's port at the same slot: the head until it is known, then the next slot
  // until its sideband is known, then the one after. The QP list's load of a new row is read
  // here in its capture cycle, so a new QP starts with its head known.
  assign look_head = row_capture || !head_known || !next_known;
  assign look_next = !look_head && (!next_side_known || !after_known);

  always_comb begin
    if (row_capture) begin
      look_slot = row_capture_head;
    end else if (look_head) begin
      look_slot = row_head;
    end else if (look_next) begin
      look_slot = next_slot;
    end else begin
      look_slot = after_slot;
    end
  end

  // filled flags of the slot read, with a fill in this cycle
  assign fill_look = fill_valid && fill_slot == look_slot;
  assign read_filled = look_filled || fill_look;
  assign read_error = fill_look ? fill_error : look_error;
  assign fill_head = fill_valid && fill_slot == row_head;
  assign fill_next = fill_valid && fill_slot == next_slot;

  // A link is valid only while its slot is not the tail.
  assign read_has_next = row_capture ? row_capture_length >= 9'd2 : row_length >= 9'd2;
  assign read_has_after = row_length >= 9'd3;

  always_ff @(posedge clk) begin
    if (!rst_n || leave || (!row_ok && !row_capture)) begin
      head_known <= 1'b0;
      next_known <= 1'b0;
      next_side_known <= 1'b0;
      after_known <= 1'b0;
    end else if (row_capture || !head_known) begin
      head_known <= row_capture ? row_capture_length != 9'd0 : !length_zero;
      next_known <= read_has_next;
      next_side_known <= 1'b0;
      after_known <= 1'b0;
    end else if (release_now == 2'd2) begin
      head_known <= length_many;
      next_known <= row_length >= 9'd4;
      next_side_known <= 1'b0;
      after_known <= 1'b0;
    end else if (release_now == 2'd1) begin
      head_known <= !length_one;
      if (look_head) begin
        next_known <= 1'b0;
        next_side_known <= 1'b0;
        after_known <= 1'b0;
      end else if (look_next) begin
        next_known <= length_many;
        next_side_known <= 1'b0;
        after_known <= 1'b0;
      end else begin
        next_side_known <= 1'b1;
        after_known <= row_length >= 9'd4;
      end
    end else if (look_head) begin
      next_known <= read_has_next;
    end else if (look_next) begin
      next_side_known <= 1'b1;
      after_known <= read_has_after;
    end
  end

  // window contents
  always_ff @(posedge clk) begin
    if (row_capture || !head_known || release_now == 2'd2) begin
      head_side <= look_side;
      head_filled <= read_filled;
      head_error <= read_error;
      next_slot <= look_link;
    end else if (release_now == 2'd1) begin
      if (next_side_known && !look_next) begin
        head_side <= next_side;
        head_filled <= next_filled || fill_next;
        head_error <= fill_next ? fill_error : next_error;
      end else begin
        head_side <= look_side;
        head_filled <= read_filled;
        head_error <= read_error;
      end
      if (look_next) begin
        next_slot <= look_link;
      end else begin
        next_slot <= after_slot;
        next_side <= look_side;
        next_filled <= read_filled;
        next_error <= read_error;
        after_slot <= look_link;
      end
    end else begin
      if (fill_head) begin
        head_filled <= 1'b1;
        head_error <= fill_error;
      end
      if (look_head) begin
        next_slot <= look_link;
      end else if (look_next) begin
        next_side <= look_side;
        next_filled <= read_filled;
        next_error <= read_error;
        after_slot <= look_link;
      end else if (fill_next) begin
        next_filled <= 1'b1;
        next_error <= fill_error;
      end
    end
  end

  // slot release
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_valid <= '0;
      release_valid <= 1'b0;
    end else begin
      free_valid <= {release_now == 2'd2, release_now != 2'd0};
      release_valid <= release_now != 2'd0;
    end
    free_slot0 <= row_head;
    free_slot1 <= next_slot;
    release_qp <= current_qp;
    release_count <= release_now;
  end

  // Appends from the allocation, a cycle late
  // The flags see an append one cycle after the row does, so an append to the QP that we leave
  // in that cycle lands on the parked QP, exactly as if it had come after the leave, and one to
  // the QP that we have just entered is already in the row. No beat fills a slot within a cycle
  // of its append, since the tag is bound only after the allocation has ended.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      appended <= 1'b0;
    end else begin
      appended <= append_valid;
    end
    appended_qp <= append_qp;
    appended_slot <= append_slot;
    appended_first <= append_first;
    appended_second <= append_second;
    appended_needs_next <= append_needs_next;
  end

  assign append_here = appended && current_valid && appended_qp == current_qp;

  // Flags of the QPs not being drained. A slot is marked when it is a parked QP's head, or its
  // second slot and the head needs it, and each QP counts its filled marked slots, so it is
  // ready at a count of one, or of two when the head needs the next slot.
  assign fill_marked = map_bit(mark_map, fill_slot);
  assign leave_write = leave && current_valid;
  assign fill_qp_select = fill_valid ? 128'(1) << fill_qp : '0;
  assign append_qp_select = (appended && !append_here) ? 128'(1) << appended_qp : '0;
  assign current_select = 128'(1) << current_qp;
  assign leave_qp_select = leave_write ? current_select : '0;
  assign leave_head_filled = !length_zero && (head_filled || fill_head);
  assign leave_second_filled = !length_zero && !length_one && needs_next
                               && (next_filled || fill_next);
  assign fill_count = fill_qp_select & {128{fill_marked}};
  assign append_clear = append_qp_select & {128{appended_first}};
  assign append_needs = |(qp_needs_next & append_qp_select);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      qp_count_low <= '0;
      qp_count_high <= '0;
      qp_needs_next <= '0;
    end else begin
      qp_count_low <= ((qp_count_low ^ fill_count) & ~append_clear & ~leave_qp_select)
                      | (leave_qp_select & {128{leave_head_filled ^ leave_second_filled}});
      qp_count_high <= ((qp_count_high ^ (qp_count_low & fill_count)) & ~append_clear
                        & ~leave_qp_select)
                       | (leave_qp_select & {128{leave_head_filled && leave_second_filled}});
      qp_needs_next <= (qp_needs_next & ~append_clear & ~leave_qp_select)
                       | (append_clear & {128{appended_needs_next}})
                       | (leave_qp_select & {128{!length_zero && needs_next}});
    end
  end

  assign append_select = appended ? 256'(1) << appended_slot : '0;
  assign append_mark = !append_here && (appended_first || (appended_second && append_needs));
  assign leave_head_select = (leave_write && !length_zero) ? head_select : '0;
  assign leave_next_select = (leave_write && !length_zero && !length_one) ? next_select : '0;

  always_ff @(posedge clk) begin
    mark_map <= (mark_map & ~(append_select | leave_head_select | leave_next_select))
                | (append_select & {256{append_mark}})
                | leave_head_select
                | (leave_next_select & {256{needs_next}});
  end

  // Beat registers
  // A beat written into a marked slot is loaded into a beat register as a parked copy. A beat
  // whose write cycle a read takes is loaded as a held beat, which is the only copy of it. While
  // a held beat waits, a beat loaded for a marked slot is kept as a held beat too and gives its
  // write cycle to the waiting one, so a burst frees a buffer cycle for every QP's completing
  // beat. Held beats otherwise go to the buffer in cycles without a beat write, and then stay as
  // parked copies, or are dropped when their slot is freed first. The drain takes a held beat
  // from its register whenever it needs that slot, and a parked one only while no other QP is
  // ready and the output queue is empty, so under load the drain keeps its order of buffer reads.
  // The realigner takes a register a cycle after the operation, as it would a read.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      beat_freed[i] = (free_valid[0] && free_slot0 == beat_slot[i])
                      || (free_valid[1] && free_slot1 == beat_slot[i]);
      beat_pick[i] = beat_valid[i] && beat_slot[i] == beat_target;
    end
  end

  // A beat for a marked slot goes to a free register, and the last free one is left for a beat
  // that makes its QP ready. Parked heads thus stay with the QPs that have waited longest, whose
  // next reads the host got first, and a completing beat that arrives in a burst finds a register,
  // so its QP is entered without a read. While a held beat waits, any marked beat may displace the
  // least recently loaded register without a held beat, as a take may, and the kept write then
  // depends on no QP lookup, since it steers the buffer's data port. The choice of register
  // reads flops only. The clock opens on every beat write that may need the register, whatever the
  // drain then decides, and the flags below say what the register holds. The age flags have no
  // reset, because they choose only once every register has been loaded.
  assign beat_candidate = beat_valid & ~beat_held;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      beat_victim[i] = beat_candidate[i];
      for (int j = 0; j < 4; j++) begin
        if (j != i) begin
          beat_victim[i] &= !beat_candidate[j] || beat_older[i][j];
        end
      end
    end
    casez (beat_valid)
      4'b???0: beat_spare = 4'b0001;
      4'b??01: beat_spare = 4'b0010;
      4'b?011: beat_spare = 4'b0100;
      4'b0111: beat_spare = 4'b1000;
      default: beat_spare = beat_victim;
    endcase
  end

  assign spare_found = beat_held != 4'b1111;
  assign fill_completes = !qp_needs_next[fill_qp] || qp_count_low[fill_qp];
  assign spare_two = (!beat_valid[0] && (!beat_valid[1] || !beat_valid[2] || !beat_valid[3]))
                     || (!beat_valid[1] && (!beat_valid[2] || !beat_valid[3]))
                     || (!beat_valid[2] && !beat_valid[3]);
  assign load_marked = fill_marked && (spare_two || beat_waiting != 4'b0000
                                       || (fill_completes && beat_valid != 4'b1111));
  assign beat_load = (rob_write && (load_marked || take_window)) ? beat_spare & ~beat_pick
                                                                : 4'b0000;

  // The slot that the next operation takes: the head, or the next slot once the head is kept.
  assign beat_target = primed ? next_slot : row_head;
  assign target_parked = (beat_pick & beat_held) != 4'b0000
                         || (beat_pick != 4'b0000 && !select_valid && output_count == 2'd0);
  assign op_beat = beat_pick & {4{read_op && target_parked}};

  // Write-back of held beats, the lowest register first. A beat kept in its register leaves
  // its write cycle to a read, if the drain takes one, or else to the write-back. A held beat
  // whose slot is being freed is never written, because the slot may be allocated again at once.
  assign beat_waiting = beat_held & ~beat_freed;
  assign write_kept = rob_write && fill_marked && beat_waiting != 4'b0000
                      && (beat_spare & ~beat_pick) != 4'b0000;
  assign write_back = beat_waiting != 4'b0000 && (!rob_write || (write_kept && !rob_read));
  assign write_back_select = beat_waiting & (~beat_waiting + 4'd1);

  always_comb begin
    write_back_slot = '0;
    for (int i = 0; i < 4; i++) begin
      write_back_slot |= beat_slot[i] & {8{write_back_select[i]}};
    end
  end

  // A parked copy is dropped when the drain takes it, a held beat only when its slot is freed.
  assign beat_keep = ~beat_freed & ~(op_beat & ~beat_held);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= '0;
      beat_held <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (beat_load[i]) begin
          beat_valid[i] <= fill_marked || take;
          beat_held[i] <= take || write_kept;
        end else begin
          beat_valid[i] <= beat_valid[i] && beat_keep[i];
          beat_held[i] <= beat_held[i] && !beat_freed[i] && !(write_back && write_back_select[i]);
        end
      end
    end
    for (int i = 0; i < 4; i++) begin
      if (beat_load[i]) begin
        beat_slot[i] <= fill_slot;
        for (int j = 0; j < 4; j++) begin
          beat_older[i][j] <= 1'b0;
          beat_older[j][i] <= j != i;
        end
      end
    end
  end

  // ready QPs, picked round robin after the last one picked
  always_comb begin
    for (int q = 0; q < 128; q++) begin
      ready_full[q] = (qp_needs_next[q] ? qp_count_high[q] : qp_count_low[q])
                      && !(current_valid && current_select[q]);
      ready[q] = (qp_needs_next[q] ? qp_count_high[q] || (qp_count_low[q] && prime_allowed)
                                   : qp_count_low[q])
                 && !(current_valid && current_select[q]);
      ready_after[q] = ready[q] && 7'(q) > current_qp;
    end
  end

  // A head that waits for its next slot is primed only from an empty QP, so a QP still
  // expecting beats keeps the drain.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prime_allowed <= 1'b0;
    end else begin
      prime_allowed <= !(|ready_full) && (!current_valid || (row_ok && length_zero)) && !leave;
    end
  end

  trf_find_first #(.WIDTH(128)) u_after_first (
    .bits  (ready_after),
    .found (after_found),
    .index (after_index)
  );

  trf_find_first #(.WIDTH(128)) u_any_first (
    .bits  (ready),
    .found (any_found),
    .index (any_index)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= any_found && !leave;
    end
    select_qp <= after_found ? after_index : any_index;
  end

  assign row_want = current_valid;
  assign row_qp = current_qp;

`ifndef SYNTHESIS
  // A read takes a beat's write cycle only into a register that it has loaded, a held beat is
  // never overwritten or read from the buffer, and a slot is in one register at most. The checks
  // wait for a reset of four cycles, since from a random start the flags hold anything until a
  // reset has reached them.
  logic checks_on;

  trf_reset_wait u_checks_wait (.clk(clk), .rst_n(rst_n), .reset_seen(checks_on));

  always_ff @(posedge clk) begin
    if (rst_n && checks_on) begin
      assert (!(take && beat_held == 4'b1111));
      assert (!(take && beat_load == 4'b0000));
      assert ((beat_load & beat_held) == 4'b0000);
      assert ((beat_pick & (beat_pick - 4'd1)) == 4'b0000);
      for (int i = 0; i < 4; i++) begin
        assert (!(rob_read && beat_valid[i] && beat_held[i] && beat_slot[i] == rob_read_slot));
        for (int j = i + 1; j < 4; j++) begin
          assert (!(beat_valid[i] && beat_valid[j] && beat_slot[i] == beat_slot[j]));
        end
      end
    end
  end
`endif

endmodule
