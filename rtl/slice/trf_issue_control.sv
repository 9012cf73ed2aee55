// Issue sequence for the QP that the scheduler serves. The front checks the next read
// of the QP against its deficit and tag quota, asks for its slots and commits it, which
// advances the descriptor and spends the deficit. Once the turn is known to end, the head
// lookup moves on to the QP that the scheduler has read ahead, so its first read is ready
// soon after the leave. The back takes committed reads in order, has their slots allocated
// and pushes them to the top inside the rreq_ window.
module trf_issue_control (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        test_mode,

  output logic        rreq_valid,
  output logic [80:0] rreq_data,
  input  logic        rreq_ready,

  input  logic        serve_valid,
  input  logic [6:0]  serve_qp,
  input  logic [16:0] serve_deficit,
  input  logic [7:0]  serve_quota,
  input  logic        next_valid,
  input  logic [6:0]  next_qp,
  output logic [6:0]  lookup_qp,
  output logic [6:0]  sample_qp,
  output logic        read_hold,
  output logic        spend_valid,
  output logic [9:0]  spend_bytes,
  output logic        leave_valid,
  output logic        leave_empty,
  output logic        leave_at_quota,
  output logic        leave_short,
  input  logic [7:0]  tags_in_flight,
  input  logic        commit_pending,

  input  logic        read_valid,
  input  logic [4:0]  read_index,
  input  logic [63:0] read_addr,
  input  logic [9:0]  read_bytes,
  input  logic [3:0]  read_windows,
  input  logic [5:0]  read_shift,
  input  logic        read_sop,
  input  logic        read_eop,
  input  logic [9:0]  next_position,
  input  logic [9:0]  next_bytes,

  output logic        advance_valid,
  output logic [4:0]  advance_index,
  output logic [6:0]  advance_qp,
  output logic [9:0]  advance_position,
  output logic        advance_last,
  output logic        commit_valid,

  output logic        res_req,
  output logic [3:0]  res_windows,
  input  logic        res_grant,
  input  logic        res_refuse,

  output logic        alloc_valid,
  output logic [6:0]  alloc_qp,
  output logic [5:0]  alloc_offset,
  output logic [9:0]  alloc_bytes,
  output logic [5:0]  alloc_shift,
  output logic        alloc_sop,
  output logic        alloc_eop,
  input  logic        alloc_done,
  input  logic [7:0]  alloc_first_slot,

  input  logic        fifo_room,
  output logic        fifo_push,
  output logic [6:0]  fifo_qp,
  output logic [7:0]  fifo_first_slot,
  output logic [3:0]  fifo_windows,

  input  logic        walks_done,
  input  logic        buffer_busy,
  input  logic        reservation_busy,
  input  logic        scheduler_busy,
  input  logic        fifo_busy,
  input  logic        cfg_busy,
  input  logic        return_busy,
  output logic        desc_busy
);

  // Cycles until the splitter shows the read of the looked-up QP: after a change of QP the
  // two lookup and two splitter stages, counted from the cycle after the change; after a
  // commit the advance registers and, when the read ends its descriptor, the entry write
  // and the whole lookup again. A step within the descriptor is forwarded into the second
  // lookup stage.
  localparam logic [1:0] LOOKUP_CYCLES = 2'd3;
  localparam logic [2:0] STEP_CYCLES = 3'd4;
  localparam logic [2:0] RETIRE_CYCLES = 3'd6;

  typedef enum logic [1:0] {
    F_IDLE,
    F_CHECK,
    F_RESERVE,
    F_LEAVE
  } front_t;

  typedef enum logic [1:0] {
    B_IDLE,
    B_ALLOC,
    B_PUSH
  } back_t;

  typedef struct packed {
    logic [6:0]  qp;
    logic [63:0] addr;
    logic [9:0]  bytes;
    logic [3:0]  windows;
    logic [5:0]  shift;
    logic        sop;
    logic        eop;
  } read_t;

  front_t     front;
  logic [6:0] lookup_next;
  logic [6:0] lookup_last;
  logic [1:0] lookup_age;
  logic       read_loaded;
  logic [2:0] advance_wait;
  logic       fresh;
  logic       turn_ends;
  back_t      back;

  logic       staged;

  read_t      queue [2];
  logic [1:0] queue_clk;
  logic [1:0] queue_count;
  logic       write_pointer;
  logic       read_pointer;
  read_t      oldest;
  read_t      committed;
  logic       enqueue;
  logic       dequeue;
  logic       push;
  logic       chain;

  logic       deficit_enough;
  logic       below_quota;
  logic       commit;
  logic [16:0] deficit_after;
  logic [9:0] after_bytes;
  logic       after_eop;
  logic       after_quota;
  logic       after_deficit;
  logic       after_short;
  logic       stay;

  // front checks
  assign deficit_enough = (serve_deficit[16:10] != 7'd0) || (serve_deficit[9:0] >= read_bytes);
  assign below_quota = tags_in_flight < serve_quota;

  assign committed.qp = serve_qp;
  assign committed.addr = read_addr;
  assign committed.bytes = read_bytes;
  assign committed.windows = read_windows;
  assign committed.shift = read_shift;
  assign committed.sop = read_sop;
  assign committed.eop = read_eop;

  assign enqueue = commit;
  assign commit = (front == F_RESERVE) && res_grant;

  // The lookup follows the served QP, and the QP read ahead once the turn is known to end:
  // from the request of its last read, after a refusal or a failed check, and while no QP
  // is served. Reservation samples the same QP, but keeps the served one while it decides
  // on its read.
  assign turn_ends = (front == F_RESERVE && (!stay || res_refuse))
                     || (front == F_LEAVE)
                     || (front == F_IDLE && !serve_valid);
  assign lookup_next = (turn_ends && next_valid) ? next_qp : serve_qp;

  // The splitter shows the served QP's read once the lookup has stayed on it for the
  // pipeline's length, the read register was loaded in the last cycle, and the last
  // advance of that QP has passed the lookup.
  assign fresh = (lookup_qp == serve_qp) && (lookup_qp == lookup_last)
                 && (lookup_age == LOOKUP_CYCLES) && read_loaded
                 && !(advance_wait != 3'd0 && advance_qp == serve_qp);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      lookup_qp <= '0;
      lookup_last <= '0;
      lookup_age <= '0;
      sample_qp <= '0;
      read_loaded <= 1'b0;
      advance_wait <= '0;
    end else begin
      lookup_qp <= lookup_next;
      lookup_last <= lookup_qp;
      if (lookup_qp != lookup_last) begin
        lookup_age <= '0;
      end else if (lookup_age != LOOKUP_CYCLES) begin
        lookup_age <= lookup_age + 2'd1;
      end
      if (front != F_RESERVE) begin
        sample_qp <= lookup_next;
      end
      read_loaded <= !read_hold;
      if (commit) begin
        advance_wait <= read_eop ? RETIRE_CYCLES : STEP_CYCLES;
      end else if (advance_wait != 3'd0) begin
        advance_wait <= advance_wait - 3'd1;
      end
    end
  end

  // The turn goes on after a commit only if the following read may fit. Within the
  // descriptor its size is known. After the descriptor's last read any deficit left
  // may cover the next descriptor, so we wait for the lookup.
  assign after_deficit = (deficit_after[16:10] != 7'd0) || (deficit_after[9:0] >= after_bytes);
  assign after_short = after_eop ? (deficit_after == 17'd0) : !after_deficit;
  assign stay = !after_short && !after_quota;

  always_ff @(posedge core_clk) begin
    if (front == F_CHECK) begin
      deficit_after <= serve_deficit - {7'd0, read_bytes};
      after_bytes <= next_bytes;
      after_eop <= read_eop;
      after_quota <= (tags_in_flight + 8'd1) >= serve_quota;
    end
  end

  // front sequence
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      front <= F_IDLE;
      res_req <= 1'b0;
      leave_valid <= 1'b0;
      spend_valid <= 1'b0;
      commit_valid <= 1'b0;
      advance_valid <= 1'b0;
    end else begin
      leave_valid <= 1'b0;
      spend_valid <= 1'b0;
      commit_valid <= 1'b0;
      advance_valid <= 1'b0;

      case (front)
        F_IDLE: begin
          if (serve_valid) begin
            front <= F_CHECK;
          end
        end

        F_CHECK: begin
          if (!fresh || commit_pending) begin
            front <= F_CHECK;
          end else if (!read_valid || !deficit_enough || !below_quota) begin
            leave_valid <= 1'b1;
            leave_empty <= !read_valid;
            leave_at_quota <= read_valid && deficit_enough;
            leave_short <= read_valid && !deficit_enough;
            front <= F_LEAVE;
          end else if (queue_count != 2'd2) begin
            res_req <= 1'b1;
            front <= F_RESERVE;
          end
        end

        F_RESERVE: begin
          if (res_grant) begin
            res_req <= 1'b0;
            spend_valid <= 1'b1;
            spend_bytes <= read_bytes;
            commit_valid <= 1'b1;
            advance_valid <= 1'b1;
            advance_index <= read_index;
            advance_qp <= serve_qp;
            advance_position <= next_position;
            advance_last <= read_eop;
            if (stay) begin
              front <= F_CHECK;
            end else begin
              leave_valid <= 1'b1;
              leave_empty <= 1'b0;
              leave_at_quota <= after_quota;
              leave_short <= after_short;
              front <= F_LEAVE;
            end
          end else if (res_refuse) begin
            res_req <= 1'b0;
            leave_valid <= 1'b1;
            leave_empty <= 1'b0;
            leave_at_quota <= 1'b0;
            leave_short <= 1'b0;
            front <= F_LEAVE;
          end
        end

        // the scheduler takes the leave in this cycle or shows it as pending in the next
        F_LEAVE: begin
          front <= F_IDLE;
        end

        default: begin
          front <= F_IDLE;
        end
      endcase
    end
  end

  // The splitter holds the read from the request to the grant, while the lookup may
  // already show the next QP, and reservation sees its windows a cycle ahead.
  assign read_hold = res_req;
  assign res_windows = read_windows;

  // committed reads, a ring of two entries with a gate each
  assign dequeue = ((back == B_PUSH) || (back == B_ALLOC && alloc_done)) && !staged && fifo_room;
  assign oldest = queue[read_pointer];

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      queue_count <= '0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end else begin
      queue_count <= queue_count + {1'b0, enqueue} - {1'b0, dequeue};
      write_pointer <= write_pointer ^ enqueue;
      read_pointer <= read_pointer ^ dequeue;
    end
  end

  for (genvar i = 0; i < 2; i++) begin : gen_queue
    trf_clock_gate u_queue_gate (
      .clk       (core_clk),
      .enable    (enqueue && (write_pointer == 1'(i))),
      .test_mode (test_mode),
      .gclk      (queue_clk[i])
    );

    read_t entry;

    always_ff @(posedge queue_clk[i]) begin
      entry <= committed;
    end

    assign queue[i] = entry;
  end

  // Back sequence; the oldest entry holds still from its allocation to its push. A read
  // is pushed in the cycle its allocation ends if it can, and the next allocation starts
  // in the cycle after the push.
  assign push = dequeue;
  assign chain = (queue_count == 2'd2) || enqueue;

  assign alloc_qp = oldest.qp;
  assign alloc_offset = oldest.addr[5:0];
  assign alloc_bytes = oldest.bytes;
  assign alloc_shift = oldest.shift;
  assign alloc_sop = oldest.sop;
  assign alloc_eop = oldest.eop;

  assign fifo_push = push;
  assign fifo_qp = oldest.qp;
  assign fifo_first_slot = alloc_first_slot;
  assign fifo_windows = oldest.windows;

  // A staged request leaves in the first cycle whose registered copy of rreq_ready is
  // high, so the ready port feeds the valid flop through one gate.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      staged <= 1'b0;
      rreq_valid <= 1'b0;
    end else begin
      staged <= push || (staged && !rreq_ready);
      rreq_valid <= staged && rreq_ready;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      back <= B_IDLE;
      alloc_valid <= 1'b0;
    end else begin
      alloc_valid <= 1'b0;

      case (back)
        B_IDLE: begin
          if (queue_count != 2'd0) begin
            alloc_valid <= 1'b1;
            back <= B_ALLOC;
          end
        end

        B_ALLOC: begin
          if (push) begin
            alloc_valid <= chain;
            back <= chain ? B_ALLOC : B_IDLE;
          end else if (alloc_done) begin
            back <= B_PUSH;
          end
        end

        B_PUSH: begin
          if (push) begin
            alloc_valid <= chain;
            back <= chain ? B_ALLOC : B_IDLE;
          end
        end

        default: begin
          back <= B_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge core_clk) begin
    if (push) begin
      rreq_data <= {oldest.qp, oldest.bytes, oldest.addr};
    end
  end

  // slice busy flag, set in reset
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      desc_busy <= 1'b1;
    end else begin
      desc_busy <= !walks_done || buffer_busy || reservation_busy || scheduler_busy || fifo_busy
                   || cfg_busy || return_busy || (front != F_IDLE) || serve_valid
                   || (queue_count != 2'd0) || (back != B_IDLE) || staged || rreq_valid;
    end
  end

endmodule
