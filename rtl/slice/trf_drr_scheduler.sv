// Deficit round robin over the QPs that have work and are not at their tag quota.
// Quantum, tag quota and deficit sit in one DRR memory row per QP. The row of the QP
// being served is held in registers from take-up to leave, so a register write to that
// QP goes to the held copy; writes to other rows read, merge and write the macro, and a
// take-up starts only once such a write has reached it. The next QP after the pointer
// is found in two stages, eight groups of sixteen.
module trf_drr_scheduler
  import trf_pkg::*;
(
  input  logic         core_clk,
  input  logic         rst_n,

  input  logic         return_walk_done,
  output logic         walks_done,

  input  logic [127:0] has_work,
  input  logic         retire_valid,
  input  logic [6:0]   retire_qp,

  output logic         serve_valid,
  output logic [6:0]   serve_qp,
  output logic [16:0]  serve_deficit,
  output logic [7:0]   serve_quota,
  input  logic         spend_valid,
  input  logic [9:0]   spend_bytes,
  input  logic         leave_valid,
  input  logic         leave_empty,
  input  logic         leave_at_quota,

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
    TAKE_LOAD,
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
  logic [40:0]  row;

  logic         serving;
  logic [6:0]   held_qp;
  logic [15:0]  held_quantum;
  logic [7:0]   held_quota;
  logic [16:0]  held_deficit;
  logic         held_retired;
  logic         leave_pending;
  logic         leave_zero;
  logic         leave_mark;

  logic         cfg_pending;
  logic         cfg_is_write;
  logic [6:0]   cfg_row;
  logic         cfg_is_quota;
  logic [15:0]  cfg_value;
  logic         cfg_held;

  logic [127:0] at_quota;
  logic [6:0]   pointer;
  logic [127:0] eligible;
  logic [127:0] above;
  logic [7:0]   group_above_any;
  logic [7:0]   group_any;
  logic [3:0]   group_above_first [8];
  logic [3:0]   group_first [8];
  logic         select_valid;
  logic [6:0]   select_qp;
  logic         next_found;
  logic [6:0]   next_qp;

  logic [15:0]  row_quantum;
  logic [16:0]  row_deficit;
  logic [15:0]  quantum_used;

  logic [16:0]  leave_deficit;
  logic [6:0]   address_next;
  logic [23:0]  wdata_next;
  logic [16:0]  deficit_next;
  logic         cfg_held_write;
  logic         take_up;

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
  assign cfg_held = serving && !leave_pending && (cfg_row == held_qp);

  always_ff @(posedge core_clk) begin
    if (cfg_start) begin
      cfg_is_write <= cfg_write;
      cfg_row <= cfg_qp;
      cfg_is_quota <= cfg_quota;
      cfg_value <= cfg_data;
    end
  end

  // next QP after the pointer, stage 1
  assign eligible = has_work & ~at_quota;

  always_comb begin
    for (int i = 0; i < 128; i++) begin
      above[i] = eligible[i] && (7'(i) > pointer);
    end
  end

  always_ff @(posedge core_clk) begin
    for (int g = 0; g < 8; g++) begin
      group_above_any[g] <= |above[16*g +: 16];
      group_any[g] <= |eligible[16*g +: 16];
      group_above_first[g] <= 4'd0;
      group_first[g] <= 4'd0;
      for (int b = 15; b >= 0; b--) begin
        if (above[16*g + b]) begin
          group_above_first[g] <= 4'(b);
        end
        if (eligible[16*g + b]) begin
          group_first[g] <= 4'(b);
        end
      end
    end
  end

  // next QP after the pointer, stage 2
  always_comb begin
    next_found = 1'b0;
    next_qp = '0;
    for (int g = 7; g >= 0; g--) begin
      if (group_any[g]) begin
        next_found = 1'b1;
        next_qp = {3'(g), group_first[g]};
      end
    end
    for (int g = 7; g >= 0; g--) begin
      if (group_above_any[g]) begin
        next_qp = {3'(g), group_above_first[g]};
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
      select_qp <= '0;
    end else begin
      select_valid <= next_found;
      select_qp <= next_qp;
    end
  end

  // row fields
  assign row_quantum = row[15:0];
  assign row_deficit = row[40:24];
  assign quantum_used = (row_quantum < 16'd64) ? 16'd64 : row_quantum;
  assign leave_deficit = leave_zero ? 17'd0 : held_deficit;
  assign take_up = !serving && !cfg_pending && !leave_pending && (settle == 2'd0)
                   && select_valid;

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
        if (leave_pending) begin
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
      end
      CFG_MERGE: begin
        wdata_next = cfg_is_quota ? {cfg_value[7:0], row[15:0]} : {row[23:16], cfg_value};
        deficit_next = row_deficit;
      end
      default: begin
        wdata_next = {held_quota, held_quantum};
        deficit_next = leave_deficit;
      end
    endcase
  end

  always_ff @(posedge core_clk) begin
    mem_addr <= address_next;
    mem_wdata <= {23'd0, deficit_next, wdata_next};
    row <= mem_rdata[40:0];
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
      held_qp <= '0;
      held_retired <= 1'b0;
      leave_pending <= 1'b0;
      cfg_pending <= 1'b0;
      cfg_done <= 1'b0;
      at_quota <= '0;
      pointer <= 7'd127;
    end else begin
      mem_ce <= 1'b0;
      mem_we <= 1'b0;
      cfg_done <= 1'b0;
      if (settle != 2'd0) begin
        settle <= settle - 2'd1;
      end
      if (cfg_start) begin
        cfg_pending <= 1'b1;
      end

      // served row
      if (leave_valid) begin
        leave_pending <= 1'b1;
      end
      if (retire_valid && retire_qp == held_qp) begin
        held_retired <= 1'b1;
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
          if (leave_pending) begin
            // write back the held row
            mem_ce <= 1'b1;
            mem_we <= 1'b1;
            serving <= 1'b0;
            leave_pending <= 1'b0;
            pointer <= held_qp;
            at_quota[held_qp] <= leave_mark && !held_retired;
            settle <= 2'd3;
          end else if (cfg_pending && cfg_held) begin
            cfg_pending <= 1'b0;
            cfg_done <= 1'b1;
          end else if (cfg_pending) begin
            mem_ce <= 1'b1;
            state <= CFG_WAIT;
          end else if (take_up) begin
            mem_ce <= 1'b1;
            held_qp <= select_qp;
            held_retired <= 1'b0;
            state <= TAKE_WAIT;
          end
        end

        TAKE_WAIT: begin
          state <= TAKE_CAPTURE;
        end

        TAKE_CAPTURE: begin
          state <= TAKE_LOAD;
        end

        TAKE_LOAD: begin
          serving <= 1'b1;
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

      // a retire or a quota write lets a QP at its quota be tried again
      if (retire_valid) begin
        at_quota[retire_qp] <= 1'b0;
      end
      if (state == CFG_MERGE && cfg_is_write && cfg_is_quota) begin
        at_quota[cfg_row] <= 1'b0;
      end
    end
  end

  // held row and read data
  assign cfg_held_write = (state == READY) && !leave_pending && cfg_pending && cfg_held;

  always_ff @(posedge core_clk) begin
    if (spend_valid) begin
      held_deficit <= held_deficit - {7'd0, spend_bytes};
    end
    if (leave_valid) begin
      leave_zero <= leave_empty;
      leave_mark <= leave_at_quota;
    end

    if (cfg_held_write && cfg_is_write) begin
      if (cfg_is_quota) begin
        held_quota <= cfg_value[7:0];
      end else begin
        held_quantum <= cfg_value;
      end
    end

    // A QP left at its quota or for want of slots keeps its deficit, so we add the
    // quantum only while the deficit is below one quantum or below one 512-byte read.
    // The first keeps a larger quantum's share after it was left with credit, the second
    // lets a quantum smaller than the read build up credit over several turns. The
    // deficit stays under two quanta plus 512 bytes and fits in 17 bits.
    if (state == TAKE_LOAD) begin
      held_quantum <= row_quantum;
      held_quota <= row[23:16];
      held_deficit <= (row_deficit < {1'b0, quantum_used} || row_deficit < 17'd512)
                      ? row_deficit + {1'b0, quantum_used}
                      : row_deficit;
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

  assign busy = serving || leave_pending || cfg_pending || mem_ce || (state != READY);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      walks_done <= 1'b0;
    end else begin
      walks_done <= walk_done && return_walk_done;
    end
  end

endmodule
