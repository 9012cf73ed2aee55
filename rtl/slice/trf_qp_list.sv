// QP list manager, the only user of the QP list memory (head, tail and length of each QP's slot
// list). Slot allocation and the drain each attach to a row register holding the row of their
// QP, and share one register when they work on the same QP, so a row never has two writers.
// A register that is taken for another QP reads the new row first and writes the old one back
// in the next cycle, while the read data is captured. After reset every row is written empty.
module trf_qp_list (
  input  logic       clk,
  input  logic       rst_n,
  output logic       walk_done,
  output logic       walking,

  input  logic       append_want,
  input  logic [6:0] append_qp,
  input  logic [6:0] append_qp_next,
  output logic       append_ready,
  output logic [8:0] append_length,
  output logic [7:0] append_tail,
  input  logic       append_valid,
  input  logic [7:0] append_slot,

  input  logic       drain_want,
  input  logic [6:0] drain_qp,
  output logic       drain_ready,
  output logic [7:0] drain_head,
  output logic [8:0] drain_length,
  output logic       drain_capture,
  output logic [7:0] drain_capture_head,
  output logic [8:0] drain_capture_length,
  input  logic [1:0] drain_release,
  input  logic [7:0] drain_new_head
);

  logic        row_valid [2];
  logic [6:0]  row_qp [2];
  logic [7:0]  row_head [2];
  logic [7:0]  row_tail [2];
  logic [8:0]  row_length [2];
  logic        row_dirty [2];
  logic        row_loading [2];
  logic        row_read_due [2];
  logic        row_back_due [2];
  logic [6:0]  row_back_qp [2];
  logic [6:0]  row_qp_next [2];
  logic        row_append_same [2];
  logic [7:0]  row_head_next [2];
  logic [7:0]  row_tail_next [2];
  logic [8:0]  row_length_next [2];
  logic        drain_index_next;
  logic        append_index_next;

  logic        append_attached;
  logic        append_index;
  logic        drain_attached;
  logic        drain_index;

  logic        loads_idle;
  logic        drain_has;
  logic        append_has;
  logic        drain_match [2];
  logic        append_match [2];
  logic        drain_victim;
  logic        append_victim;
  logic        drain_attach;
  logic        drain_attach_index;
  logic        drain_start;
  logic        append_attach;
  logic        append_attach_index;
  logic        append_start;

  logic [6:0]  walk_row;
  logic        read_now;
  logic        read_index;
  logic        start_any;
  logic        start_index;
  logic [6:0]  read_qp;
  logic        capture;
  logic        capture_index;
  logic        write_back;

  logic        memory_ce;
  logic        memory_we;
  logic [6:0]  memory_addr;
  logic [63:0] memory_wdata;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] memory_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  // attach requests; the drain goes first and the allocation waits for a quiet cycle
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      drain_match[i] = row_valid[i] && row_qp[i] == drain_qp;
      append_match[i] = row_valid[i] && row_append_same[i];
    end
    drain_has = drain_attached && drain_match[drain_index];
    append_has = append_attached && append_match[append_index];

    // Loads go one at a time, so a row is never read before its write-back.
    loads_idle = !row_loading[0] && !row_loading[1];
    drain_victim = append_attached ? !append_index : drain_index;
    append_victim = drain_attached ? !drain_index : append_index;

    drain_attach = 1'b0;
    drain_attach_index = 1'b0;
    drain_start = 1'b0;
    if (!walking && drain_want && !drain_has) begin
      drain_attach = 1'b1;
      if (drain_match[0]) begin
        drain_attach_index = 1'b0;
      end else if (drain_match[1]) begin
        drain_attach_index = 1'b1;
      end else if (loads_idle) begin
        drain_attach_index = drain_victim;
        drain_start = 1'b1;
      end else begin
        drain_attach = 1'b0;
      end
    end

    append_attach = 1'b0;
    append_attach_index = 1'b0;
    append_start = 1'b0;
    if (!walking && append_want && !append_has && !drain_attach) begin
      append_attach = 1'b1;
      if (append_match[0]) begin
        append_attach_index = 1'b0;
      end else if (append_match[1]) begin
        append_attach_index = 1'b1;
      end else if (loads_idle) begin
        append_attach_index = append_victim;
        append_start = 1'b1;
      end else begin
        append_attach = 1'b0;
      end
    end
  end

  always_comb begin
    drain_index_next = drain_index;
    append_index_next = append_index;
    if (!rst_n) begin
      drain_index_next = 1'b0;
      append_index_next = 1'b0;
    end else begin
      if (drain_attach) begin
        drain_index_next = drain_attach_index;
      end
      if (append_attach) begin
        append_index_next = append_attach_index;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_attached <= 1'b0;
      append_attached <= 1'b0;
    end else begin
      if (drain_attach) begin
        drain_attached <= 1'b1;
      end
      if (append_attach) begin
        append_attached <= 1'b1;
      end
    end
    drain_index <= drain_index_next;
    append_index <= append_index_next;
  end

  // Each side gets its own copy of its row's fields, picked from the next values, since the
  // pick after the registers starts the drain's and the allocation's longest paths.
  always_ff @(posedge clk) begin
    drain_head <= row_head_next[drain_index_next];
    drain_length <= row_length_next[drain_index_next];
    append_tail <= row_tail_next[append_index_next];
    append_length <= row_length_next[append_index_next];
  end

  assign drain_ready = drain_has && !row_loading[drain_index];
  assign append_ready = append_has && !row_loading[append_index];

  // The drain reads the slot window of a new row in the cycle that the row arrives. The read is
  // marked for the drain when it is issued, so that the drain's port select starts at a flop.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_capture <= 1'b0;
    end else begin
      drain_capture <= read_now && ((drain_attach && drain_attach_index == read_index)
                                    || (drain_has && drain_index == read_index));
    end
  end

  assign drain_capture_head = memory_rdata[7:0];
  assign drain_capture_length = memory_rdata[24:16];

  // memory port: walk, write-back after a read, then reads (drain first)
  // A load reads in the cycle it starts unless the port is busy, and only one load runs at a
  // time, so a start and a pending read never meet.
  assign write_back = capture && row_back_due[capture_index];
  assign start_any = drain_start || append_start;
  assign start_index = drain_start ? drain_attach_index : append_attach_index;
  assign read_now = !walking && !write_back && (start_any || row_read_due[0] || row_read_due[1]);
  assign read_index = start_any ? start_index : row_read_due[1];
  assign read_qp = drain_start ? drain_qp : (append_start ? append_qp : row_qp[read_index]);

  always_comb begin
    memory_ce = 1'b0;
    memory_we = 1'b0;
    memory_addr = '0;
    memory_wdata = '0;
    if (walking) begin
      memory_ce = 1'b1;
      memory_we = 1'b1;
      memory_addr = walk_row;
    end else if (write_back) begin
      memory_ce = 1'b1;
      memory_we = 1'b1;
      memory_addr = row_back_qp[capture_index];
      memory_wdata[24:0] = {row_length[capture_index], row_tail[capture_index],
                            row_head[capture_index]};
    end else if (read_now) begin
      memory_ce = 1'b1;
      memory_addr = read_qp;
    end
  end

  trf_sram_128x64 u_memory (
    .clk   (clk),
    .ce    (memory_ce),
    .we    (memory_we),
    .addr  (memory_addr),
    .wdata (memory_wdata),
    .rdata (memory_rdata)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture <= 1'b0;
    end else begin
      capture <= read_now;
    end
    if (read_now) begin
      capture_index <= read_index;
    end
  end

  // walk after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walking <= 1'b1;
      walk_done <= 1'b0;
      walk_row <= '0;
    end else if (walking) begin
      walk_row <= walk_row + 7'd1;
      if (walk_row == 7'd127) begin
        walking <= 1'b0;
        walk_done <= 1'b1;
      end
    end
  end

  // row registers
  for (genvar i = 0; i < 2; i++) begin : gen_row
    logic       start;
    logic       append_update;
    logic       drain_update;
    logic [1:0] release_here;
    logic [8:0] length_less_1;
    logic [8:0] length_less_2;
    logic [8:0] length_more_1;
    logic [8:0] updated_length;
    logic       kept_empty;

    assign start = (drain_start && drain_attach_index == 1'(i))
                   || (append_start && append_attach_index == 1'(i));
    assign append_update = append_attached && append_index == 1'(i) && append_valid;
    assign drain_update = drain_attached && drain_index == 1'(i) && drain_release != 2'd0;

    // New length and emptiness from the row alone, picked late by the drain's release count
    // and the append, which both end long paths.
    assign release_here = (drain_attached && drain_index == 1'(i)) ? drain_release : 2'd0;
    assign length_less_1 = row_length[i] - 9'd1;
    assign length_less_2 = row_length[i] - 9'd2;
    assign length_more_1 = row_length[i] + 9'd1;

    always_comb begin
      case (release_here)
        2'd1: updated_length = append_update ? row_length[i] : length_less_1;
        2'd2: updated_length = append_update ? length_less_1 : length_less_2;
        default: updated_length = append_update ? length_more_1 : row_length[i];
      endcase
    end

    assign kept_empty = (release_here == 2'd0 && row_length[i] == 9'd0)
                        || (release_here == 2'd1 && row_length[i] == 9'd1)
                        || (release_here == 2'd2 && row_length[i] == 9'd2);

    // The allocation's QP is compared a cycle early, from the next values of both sides, since
    // the compare otherwise starts the path through the allocation's take into the drain.
    always_comb begin
      row_qp_next[i] = row_qp[i];
      if (rst_n && start) begin
        row_qp_next[i] = (drain_start && drain_attach_index == 1'(i)) ? drain_qp : append_qp;
      end
    end

    always_ff @(posedge clk) begin
      row_append_same[i] <= row_qp_next[i] == append_qp_next;
    end

    always_comb begin
      row_head_next[i] = row_head[i];
      row_tail_next[i] = row_tail[i];
      row_length_next[i] = row_length[i];
      if (rst_n && !start) begin
        if (capture && capture_index == 1'(i)) begin
          row_head_next[i] = memory_rdata[7:0];
          row_tail_next[i] = memory_rdata[15:8];
          row_length_next[i] = memory_rdata[24:16];
        end else if (append_update || drain_update) begin
          row_length_next[i] = updated_length;
          if (append_update) begin
            row_tail_next[i] = append_slot;
          end
          if (append_update && kept_empty) begin
            row_head_next[i] = append_slot;
          end else if (drain_update) begin
            row_head_next[i] = drain_new_head;
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      row_head[i] <= row_head_next[i];
      row_tail[i] <= row_tail_next[i];
      row_length[i] <= row_length_next[i];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        row_valid[i] <= 1'b0;
        row_loading[i] <= 1'b0;
        row_read_due[i] <= 1'b0;
        row_back_due[i] <= 1'b0;
        row_dirty[i] <= 1'b0;
      end else if (start) begin
        row_valid[i] <= 1'b1;
        row_qp[i] <= row_qp_next[i];
        row_loading[i] <= 1'b1;
        row_read_due[i] <= !read_now;
        row_back_due[i] <= row_valid[i] && row_dirty[i];
        row_back_qp[i] <= row_qp[i];
        row_dirty[i] <= 1'b0;
      end else begin
        if (read_now && read_index == 1'(i)) begin
          row_read_due[i] <= 1'b0;
        end
        if (capture && capture_index == 1'(i)) begin
          row_loading[i] <= 1'b0;
          row_back_due[i] <= 1'b0;
        end else if (append_update || drain_update) begin
          row_dirty[i] <= 1'b1;
        end
      end
    end
  end

endmodule
