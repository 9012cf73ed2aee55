// Descriptor buffer: 32 descriptors in flops, each linked to the next of its QP.
// A push takes the lowest free entry and is linked behind the tail of its QP. The
// pushed address and end stay as written; a read only moves the entry's position,
// kept in 128-byte units relative to the address bits above 16. Each entry's fields
// are clocked by their own gates, so the stored words need no hold muxes. The head
// entry of the looked-up QP is read in two registered stages, and a step of that entry
// is forwarded into the second stage in the cycle it is written.
module trf_desc_buffer
  import trf_pkg::*;
(
  input  logic              core_clk,
  input  logic              rst_n,
  input  logic              test_mode,

  input  logic              desc_valid,
  input  logic [DESC_W-1:0] desc_data,
  output logic              desc_ready,
  input  logic              open,

  input  logic [6:0]        lookup_qp,
  output logic              head_valid,
  output logic [4:0]        head_index,
  output logic [47:0]       head_base,
  output logic [15:0]       head_start,
  output logic [16:0]       head_end,
  output logic [9:0]        head_position,
  output logic              head_started,

  input  logic              advance_valid,
  input  logic [4:0]        advance_index,
  input  logic [6:0]        advance_qp,
  input  logic [9:0]        advance_position,
  input  logic              advance_last,

  output logic [127:0]      has_work,
  output logic              busy
);

  localparam int ENTRIES = 32;

  logic              in_push;
  logic [63:0]       in_addr;
  logic [15:0]       in_length;
  logic [6:0]        in_qp;
  logic [16:0]       in_end;

  logic              adv_valid;
  logic [4:0]        adv_index;
  logic [6:0]        adv_qp;
  logic [9:0]        adv_position;
  logic              adv_last;

  logic              gate_enable;
  logic              store_clk;

  logic [ENTRIES-1:0] entry_valid;
  logic [ENTRIES-1:0] entry_head;
  logic [ENTRIES-1:0] entry_tail;
  logic [4:0]         entry_next     [ENTRIES];
  logic [6:0]         entry_qp       [ENTRIES];
  logic [47:0]        entry_base     [ENTRIES];
  logic [15:0]        entry_start    [ENTRIES];
  logic [16:0]        entry_end      [ENTRIES];
  logic [9:0]         entry_position [ENTRIES];
  logic [ENTRIES-1:0] entry_started;
  logic [ENTRIES-1:0] push_clk;
  logic [ENTRIES-1:0] step_clk;
  logic [6:0]         free_count;

  logic               append;
  logic [4:0]         free_index;
  logic [ENTRIES-1:0] push_select;
  logic [ENTRIES-1:0] step_select;
  logic [ENTRIES-1:0] retire_mask;
  logic [ENTRIES-1:0] valid_next;
  logic [4:0]         free_next;
  logic [ENTRIES-1:0] tail_match;
  logic               link_found;
  logic               retire;
  logic [6:0]         free_count_next;

  logic [ENTRIES-1:0] match;
  logic [ENTRIES-1:0] found;

  // port registers; a descriptor of length 0 is dropped here
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      in_push <= 1'b0;
    end else begin
      in_push <= desc_valid && (desc_data[79:64] != 16'd0);
    end
  end

  always_ff @(posedge core_clk) begin
    in_addr <= desc_data[63:0];
    in_length <= desc_data[79:64];
    in_qp <= desc_data[86:80];
  end

  assign in_end = {1'b0, in_addr[15:0]} + {1'b0, in_length};

  // advance request, one cycle before it is applied
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      adv_valid <= 1'b0;
    end else begin
      adv_valid <= advance_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    adv_index <= advance_index;
    adv_qp <= advance_qp;
    adv_position <= advance_position;
    adv_last <= advance_last;
  end

  // write selects from the registered index and valid
  assign append = in_push;
  assign retire = adv_valid && adv_last;

  always_comb begin
    push_select = '0;
    push_select[free_index] = append;
    step_select = '0;
    step_select[adv_index] = adv_valid && !adv_last;
    retire_mask = '0;
    retire_mask[adv_index] = retire;
  end

  // lowest free entry for the next push
  assign valid_next = (entry_valid & ~retire_mask) | push_select;

  always_comb begin
    free_next = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (!valid_next[e]) begin
        free_next = e[4:0];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      free_index <= '0;
    end else begin
      free_index <= free_next;
    end
  end

  // Flags and links clock only in a cycle with a push or an advance. The enable flop
  // sees both requests one cycle ahead, as their own registers do; reset forces it.
  always_ff @(posedge core_clk) begin
    gate_enable <= desc_valid | advance_valid | !rst_n;
  end

  trf_clock_gate u_store_gate (
    .clk       (core_clk),
    .enable    (gate_enable),
    .test_mode (test_mode),
    .gclk      (store_clk)
  );

  // QP tail
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      tail_match[e] = entry_valid[e] && entry_tail[e] && !retire_mask[e]
                      && (entry_qp[e] == in_qp);
    end
  end

  assign link_found = |tail_match;

  // entry flags and links
  always_ff @(posedge store_clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_head <= '0;
      entry_tail <= '0;
      has_work <= '0;
    end else begin
      if (retire) begin
        entry_valid[adv_index] <= 1'b0;
        entry_head[adv_index] <= 1'b0;
        entry_tail[adv_index] <= 1'b0;
        if (entry_tail[adv_index]) begin
          has_work[adv_qp] <= 1'b0;
        end else begin
          entry_head[entry_next[adv_index]] <= 1'b1;
        end
      end

      if (append) begin
        for (int e = 0; e < ENTRIES; e++) begin
          if (tail_match[e]) begin
            entry_tail[e] <= 1'b0;
          end
        end
        entry_valid[free_index] <= 1'b1;
        entry_head[free_index] <= !link_found;
        entry_tail[free_index] <= 1'b1;
        has_work[in_qp] <= 1'b1;
      end
    end
  end

  always_ff @(posedge store_clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (append && tail_match[e]) begin
        entry_next[e] <= free_index;
      end
    end
  end

  // entry words, one gate for the pushed fields and one for the position
  for (genvar e = 0; e < ENTRIES; e++) begin : gen_entry
    trf_clock_gate u_push_gate (
      .clk       (core_clk),
      .enable    (push_select[e]),
      .test_mode (test_mode),
      .gclk      (push_clk[e])
    );

    trf_clock_gate u_step_gate (
      .clk       (core_clk),
      .enable    (push_select[e] | step_select[e]),
      .test_mode (test_mode),
      .gclk      (step_clk[e])
    );

    logic [6:0]  qp;
    logic [47:0] base;
    logic [15:0] start;
    logic [16:0] end_byte;
    logic [9:0]  position;
    logic        started;

    always_ff @(posedge push_clk[e]) begin
      qp <= in_qp;
      base <= in_addr[63:16];
      start <= in_addr[15:0];
      end_byte <= in_end;
    end

    // a push clears the started flag, an advance sets it with the new position
    always_ff @(posedge step_clk[e]) begin
      started <= !push_select[e];
      position <= adv_position;
    end

    assign entry_qp[e] = qp;
    assign entry_base[e] = base;
    assign entry_start[e] = start;
    assign entry_end[e] = end_byte;
    assign entry_position[e] = position;
    assign entry_started[e] = started;
  end

  // free count and push window
  assign free_count_next = free_count - {6'd0, append} + {6'd0, retire};

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      free_count <= 7'(ENTRIES);
      desc_ready <= 1'b0;
      busy <= 1'b0;
    end else begin
      free_count <= free_count_next;
      desc_ready <= open && (free_count_next >= 7'd4);
      busy <= in_push || adv_valid || (free_count_next != 7'(ENTRIES));
    end
  end

  // head lookup, stage 1
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      match[e] = entry_valid[e] && entry_head[e] && (entry_qp[e] == lookup_qp);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      found <= '0;
    end else begin
      found <= match;
    end
  end

  // head lookup, stage 2, an AND-OR read with the one-hot match
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= |found;
    end
  end

  always_ff @(posedge core_clk) begin
    logic [4:0]  index;
    logic [47:0] base;
    logic [15:0] start;
    logic [16:0] end_byte;
    logic [9:0]  position;
    logic        started;
    logic        forward;
    index = '0;
    base = '0;
    start = '0;
    end_byte = '0;
    position = '0;
    started = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      index |= found[e] ? e[4:0] : 5'd0;
      base |= entry_base[e] & {48{found[e]}};
      start |= entry_start[e] & {16{found[e]}};
      end_byte |= entry_end[e] & {17{found[e]}};
      position |= entry_position[e] & {10{found[e]}};
      started |= entry_started[e] & found[e];
    end
    forward = adv_valid && !adv_last && (index == adv_index) && (found != '0);
    head_index <= index;
    head_base <= base;
    head_start <= start;
    head_end <= end_byte;
    head_position <= forward ? adv_position : position;
    head_started <= forward || started;
  end

endmodule
