// Deficit round robin over the QPs that have work and are not at their tag quota, in rounds.
// A QP stays in the round until its deficit falls short of its next read or its work ends,
// so a QP refused for want of slots keeps its place, and a new round starts when no QP with
// work is left in it. Quantum, tag quota and deficit sit in one DRR memory row per QP. The
// served QP's row is held in registers, and the row of the next QP is read ahead into the
// capture register, so a leave writes the held row back and takes up the next QP in the same
// cycle. A register write to the held QP goes to the held copy; other rows are read, merged
// and written in the macro, which drops a row read ahead. The next QP after the last one read
// is found in two stages over eight groups of sixteen.
module trf_drr_scheduler
  import trf_pkg::*;
(
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         test_mode,

  input  logic         return_walk_done,
  output logic         walks_done,

  input  logic [127:0] has_work,
  input  logic         retire_valid,
  input  logic [6:0]   retire_qp,

  output logic         serve_valid,
  output logic [6:0]   serve_qp,
  output logic [16:0]  serve_deficit,
  output logic [7:0]   serve_quota,
  output logic         next_valid,
  output logic [6:0]   next_qp,
  input  logic         spend_valid,
  input  logic [9:0]   spend_bytes,
  input  logic         leave_valid,
  input  logic         leave_empty,
  input  logic         leave_at_quota,
  input  logic         leave_short,

  input  logic         pool_low,
  input  logic [127:0] own_room,
  output logic         serve_own,

  input  logic         cfg_start,
  input  logic         cfg_write,
  input  logic [6:0]   cfg_qp,
  input  logic         cfg_quota,
  input  logic [15:0]  cfg_data,
  output logic         cfg_done,
  output logic [15:0]  cfg_rdata,

  output logic         busy
);

  localparam logic [15:0] QUANTUM_RESET = 16'd512;
  localparam logic [7:0]  QUOTA_RESET = 8'd16;

  typedef enum logic [2:0] {
    WALK,
    READY,
    TAKE_WAIT,
    TAKE_CAPTURE,
    CFG_WAIT,
    CFG_CAPTURE,
    CFG_MERGE
  } state_t;

  state_t       state;
  logic [6:0]   walk_row;
  logic         walk_done;
  logic [1:0]   settle;

  logic         mem_ce;
  logic         mem_we;
  logic [6:0]   mem_addr;
  logic [63:0]  mem_wdata;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]  mem_rdata;
  /* verilator lint_on UNUSEDSIGNAL */
  logic         row_capture;
  logic         row_clk;
  logic [41:0]  row;

  logic         serving;
  logic [6:0]   held_qp;
  logic [15:0]  held_quantum;
  logic [7:0]   held_quota;
  logic [16:0]  held_deficit;
  logic         held_retired;
  logic         leave_pending;
  logic         leave_zero;
  logic         leave_mark;
  logic         leave_spent;
  logic         held_own;
  logic [6:0]   left_qp;
  logic [1:0]   left_settle;

  logic         cfg_pending;
  logic         cfg_is_write;
  logic [6:0]   cfg_row;
  logic         cfg_is_quota;
  logic [15:0]  cfg_value;
  logic         cfg_held;

  logic [127:0] at_quota;
  logic [127:0] spent;
  logic [127:0] in_round;
  logic [127:0] out_round;
  logic [7:0]   in_round_any;
  logic [7:0]   out_round_any;
  logic         round_start;
  logic         round_hold;
  logic [6:0]   pointer;
  logic [127:0] eligible;
  logic [15:0]  own_group;
  logic [15:0]  own_above;
  logic [2:0]   search_group;
  logic         own_any;
  logic [3:0]   own_first;
  logic [7:0]   group_any;
  logic [3:0]   group_first [8];
  logic         select_valid;
  logic [6:0]   select_qp;
  logic         next_found;
  logic [6:0]   found_qp;

  logic [15:0]  row_quantum;
  logic [16:0]  row_deficit;
  logic         row_owed;
  logic [15:0]  quantum_used;
  logic [16:0]  loaded_deficit;
  logic [16:0]  spent_deficit;

  logic         leave_now;
  logic         leave_go;
  logic         leave_empty_now;
  logic         leave_mark_now;
  logic         leave_short_now;
  logic         promote;
  logic         cfg_go;
  logic         take_up;
  logic [6:0]   address_next;
  logic [23:0]  wdata_next;
  logic [16:0]  deficit_next;
  logic         owed_next;
  logic         cfg_held_write;

  // DRR memory
  trf_sram_128x64 u_drr_mem (
    .clk   (core_clk),
    .ce    (mem_ce),
    .we    (mem_we),
    .addr  (mem_addr),
    .wdata (mem_wdata),
    .rdata (mem_rdata)
  );

  // latched register access
  always_ff @(posedge core_clk) begin
    if (cfg_start) begin
      cfg_is_write <= cfg_write;
      cfg_row <= cfg_qp;
      cfg_is_quota <= cfg_quota;
      cfg_value <= cfg_data;
    end
  end

  // A QP that has ended its round may still take a turn for reads from its own minimum
  // while the shared pool is short, so a QP waiting for pool slots never holds it up.
  assign eligible = has_work & ~at_quota & (~spent | (own_room & {128{pool_low}}));

  // Next QP after the pointer, stage 1: the first eligible QP of each group of sixteen, and
  // the first one above the pointer within the pointer's own group.
  assign own_group = eligible[16*pointer[6:4] +: 16];

  always_comb begin
    for (int b = 0; b < 16; b++) begin
      own_above[b] = own_group[b] && (4'(b) > pointer[3:0]);
    end
  end

  always_ff @(posedge core_clk) begin
    search_group <= pointer[6:4];
    own_any <= |own_above;
    own_first <= 4'd0;
    for (int b = 15; b >= 0; b--) begin
      if (own_above[b]) begin
        own_first <= 4'(b);
      end
    end
    for (int g = 0; g < 8; g++) begin
      group_any[g] <= |eligible[16*g +: 16];
      group_first[g] <= 4'd0;
      for (int b = 15; b >= 0; b--) begin
        if (eligible[16*g + b]) begin
          group_first[g] <= 4'(b);
        end
      end
    end
  end

  // Stage 2: the pointer's group above the pointer, else the first group above it, else
  // the first group from the start.
  always_comb begin
    next_found = 1'b0;
    found_qp = '0;
    for (int g = 7; g >= 0; g--) begin
      if (group_any[g]) begin
        next_found = 1'b1;
        found_qp = {3'(g), group_first[g]};
      end
    end
    for (int g = 7; g >= 0; g--) begin
      if (group_any[g] && 3'(g) > search_group) begin
        found_qp = {3'(g), group_first[g]};
      end
    end
    if (own_any) begin
      found_qp = {search_group, own_first};
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
      select_qp <= '0;
    end else begin
      select_valid <= next_found;
      select_qp <= found_qp;
    end
  end

  // round start, when every QP with work has ended the round
  assign in_round = has_work & ~at_quota & ~spent;
  assign out_round = has_work & ~at_quota & spent;

  always_ff @(posedge core_clk) begin
    for (int g = 0; g < 8; g++) begin
      in_round_any[g] <= |in_round[16*g +: 16];
      out_round_any[g] <= |out_round[16*g +: 16];
    end
  end

  // The group flags lag the vector by a cycle, so the cycle after a start is skipped.
  assign round_start = !(|in_round_any) && (|out_round_any) && !round_hold
                       && !(serving && !held_own) && !leave_pending;

  // Row read ahead. The capture register is clocked only in the cycle after a read, so it
  // keeps the next QP's row until that QP is taken up.
  always_ff @(posedge core_clk) begin
    row_capture <= (state == TAKE_WAIT) || (state == CFG_WAIT);
  end

  trf_clock_gate u_row_gate (
    .clk       (core_clk),
    .enable    (row_capture),
    .test_mode (test_mode),
    .gclk      (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row <= mem_rdata[41:0];
  end

  assign row_quantum = row[15:0];
  assign row_deficit = row[40:24];
  assign row_owed = row[41];
  assign quantum_used = (row_quantum < 16'd64) ? 16'd64 : row_quantum;

  // A QP that ended its last round short of a read, or ran out of work, is owed its quantum
  // at its next turn. The owed deficit is under 512 bytes, so it stays under one quantum plus
  // 512 bytes and fits in 17 bits.
  assign loaded_deficit = row_owed ? row_deficit + {1'b0, quantum_used} : row_deficit;

  assign spent_deficit = spend_valid ? held_deficit - {7'd0, spend_bytes} : held_deficit;

  // Leave and take-up. A leave writes the held row back in any cycle in which no other
  // access starts, and the row read ahead becomes the held row at once.
  assign leave_now = leave_valid || leave_pending;
  assign leave_go = leave_now && (state != CFG_MERGE);
  assign leave_empty_now = leave_valid ? leave_empty : leave_zero;
  assign leave_mark_now = leave_valid ? leave_at_quota : leave_mark;
  assign leave_short_now = leave_valid ? (leave_short || leave_empty) : leave_spent;
  assign promote = next_valid && (leave_go || !serving);

  // The QP just left is not read ahead again until its leave and its last advance have
  // reached the eligible vector, three cycles later.
  assign cfg_go = cfg_pending && !leave_go && !promote;
  assign take_up = !leave_go && !promote && !cfg_pending && !next_valid && select_valid
                   && (settle == 2'd0)
                   && !(serving && select_qp == held_qp)
                   && !(left_settle != 2'd0 && select_qp == left_qp);
  assign cfg_held = serving && (cfg_row == held_qp);

  // macro address and write data, taken in every cycle and used with mem_ce
  always_comb begin
    case (state)
      WALK: begin
        address_next = walk_row;
      end
      CFG_MERGE: begin
        address_next = cfg_row;
      end
      default: begin
        if (leave_go) begin
          address_next = held_qp;
        end else if (cfg_pending) begin
          address_next = cfg_row;
        end else begin
          address_next = select_qp;
        end
      end
    endcase
  end

  always_comb begin
    case (state)
      WALK: begin
        wdata_next = {QUOTA_RESET, QUANTUM_RESET};
        deficit_next = '0;
        owed_next = 1'b1;
      end
      CFG_MERGE: begin
        wdata_next = cfg_is_quota ? {cfg_value[7:0], row[15:0]} : {row[23:16], cfg_value};
        deficit_next = row_deficit;
        owed_next = row_owed;
      end
      default: begin
        wdata_next = {held_quota, held_quantum};
        deficit_next = leave_empty_now ? 17'd0 : spent_deficit;
        owed_next = leave_short_now;
      end
    endcase
  end

  always_ff @(posedge core_clk) begin
    mem_addr <= address_next;
    mem_wdata <= {22'd0, owed_next, deficit_next, wdata_next};
  end

  // macro sequence
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      state <= WALK;
      walk_row <= '0;
      walk_done <= 1'b0;
      settle <= '0;
      mem_ce <= 1'b0;
      mem_we <= 1'b0;
      serving <= 1'b0;
      next_valid <= 1'b0;
      held_qp <= '0;
      next_qp <= '0;
      held_retired <= 1'b0;
      leave_pending <= 1'b0;
      left_settle <= '0;
      cfg_pending <= 1'b0;
      cfg_done <= 1'b0;
      at_quota <= '0;
      spent <= '0;
      held_own <= 1'b0;
      round_hold <= 1'b0;
      pointer <= 7'd127;
    end else begin
      mem_ce <= 1'b0;
      mem_we <= 1'b0;
      cfg_done <= 1'b0;
      if (settle != 2'd0) begin
        settle <= settle - 2'd1;
      end
      if (left_settle != 2'd0) begin
        left_settle <= left_settle - 2'd1;
      end
      if (cfg_start) begin
        cfg_pending <= 1'b1;
      end
      if (retire_valid && retire_qp == held_qp) begin
        held_retired <= 1'b1;
      end

      // served row
      if (leave_valid && !leave_go) begin
        leave_pending <= 1'b1;
      end
      if (leave_go) begin
        mem_ce <= 1'b1;
        mem_we <= 1'b1;
        serving <= 1'b0;
        leave_pending <= 1'b0;
        at_quota[held_qp] <= leave_mark_now && !held_retired;
        spent[held_qp] <= leave_short_now || held_own;
        left_qp <= held_qp;
        left_settle <= 2'd3;
      end
      if (promote) begin
        serving <= 1'b1;
        next_valid <= 1'b0;
        held_qp <= next_qp;
        held_retired <= retire_valid && retire_qp == next_qp;
        held_own <= spent[next_qp];
      end

      // A round start also turns a turn on the own minimum into an ordinary one.
      round_hold <= round_start;
      if (round_start) begin
        spent <= '0;
        held_own <= 1'b0;
      end

      case (state)
        WALK: begin
          mem_ce <= 1'b1;
          mem_we <= 1'b1;
          walk_row <= walk_row + 7'd1;
          if (walk_row == 7'd127) begin
            walk_done <= 1'b1;
            state <= READY;
          end
        end

        READY: begin
          if (cfg_go && cfg_held) begin
            cfg_pending <= 1'b0;
            cfg_done <= 1'b1;
          end else if (cfg_go) begin
            // the merge overwrites the capture register, so a row read ahead is read again
            mem_ce <= 1'b1;
            state <= CFG_WAIT;
            if (next_valid) begin
              next_valid <= 1'b0;
              pointer <= held_qp;
              settle <= 2'd2;
            end
          end else if (take_up) begin
            mem_ce <= 1'b1;
            next_qp <= select_qp;
            pointer <= select_qp;
            settle <= 2'd2;
            state <= TAKE_WAIT;
          end
        end

        TAKE_WAIT: begin
          state <= TAKE_CAPTURE;
        end

        TAKE_CAPTURE: begin
          next_valid <= 1'b1;
          state <= READY;
        end

        CFG_WAIT: begin
          state <= CFG_CAPTURE;
        end

        CFG_CAPTURE: begin
          state <= CFG_MERGE;
        end

        CFG_MERGE: begin
          cfg_pending <= 1'b0;
          cfg_done <= 1'b1;
          if (cfg_is_write) begin
            mem_ce <= 1'b1;
            mem_we <= 1'b1;
          end
          state <= READY;
        end

        default: begin
          state <= READY;
        end
      endcase

      // A retire lets a QP at its quota be tried again. A quota write lets every QP be
      // tried, and those still at their quota are marked again when they are left.
      if (retire_valid) begin
        at_quota[retire_qp] <= 1'b0;
      end
      if (state == CFG_MERGE && cfg_is_write && cfg_is_quota) begin
        at_quota <= '0;
      end
    end
  end

  // held row and read data
  assign cfg_held_write = (state == READY) && cfg_go && cfg_held;

  always_ff @(posedge core_clk) begin
    if (leave_valid) begin
      leave_zero <= leave_empty;
      leave_mark <= leave_at_quota;
      leave_spent <= leave_short || leave_empty;
    end

    if (promote) begin
      held_quantum <= row_quantum;
      held_quota <= row[23:16];
      held_deficit <= loaded_deficit;
    end else begin
      held_deficit <= spent_deficit;
      if (cfg_held_write && cfg_is_write) begin
        if (cfg_is_quota) begin
          held_quota <= cfg_value[7:0];
        end else begin
          held_quantum <= cfg_value;
        end
      end
    end

    if (cfg_held_write) begin
      cfg_rdata <= (cfg_is_quota && !cfg_is_write) ? {8'd0, held_quota}
                 : cfg_is_write ? 16'd0 : held_quantum;
    end else if (state == CFG_MERGE) begin
      cfg_rdata <= (cfg_is_quota && !cfg_is_write) ? {8'd0, row[23:16]}
                 : cfg_is_write ? 16'd0 : row_quantum;
    end
  end

  // served QP
  assign serve_valid = serving && !leave_pending;
  assign serve_qp = held_qp;
  assign serve_deficit = held_deficit;
  assign serve_quota = (held_quota == 8'd0) ? 8'd1 : held_quota;
  assign serve_own = held_own;

  assign busy = serving || next_valid || leave_pending || cfg_pending || mem_ce || (state != READY);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      walks_done <= 1'b0;
    end else begin
      walks_done <= walk_done && return_walk_done;
    end
  end

endmodule
