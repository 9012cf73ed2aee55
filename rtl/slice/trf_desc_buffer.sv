// Descriptor buffer: 32 descriptors in flops, each linked to the next of its QP.
// A pushed descriptor takes the lowest free entry and is linked behind the tail of
// its QP; the head entry of the served QP is looked up in two registered stages.
// The splitter advances the head entry after each read and retires it after the last.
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
  output logic [63:0]       head_addr,
  output logic [15:0]       head_length,
  output logic [5:0]        head_shift,
  output logic              head_started,

  input  logic              advance_valid,
  input  logic [4:0]        advance_index,
  input  logic [6:0]        advance_qp,
  input  logic [63:0]       advance_addr,
  input  logic [15:0]       advance_length,
  input  logic              advance_last,

  output logic [127:0]      has_work,
  output logic              busy
);

  localparam int ENTRIES = 32;

  logic              in_valid;
  logic [63:0]       in_addr;
  logic [15:0]       in_length;
  logic [6:0]        in_qp;

  logic              adv_valid;
  logic [4:0]        adv_index;
  logic [6:0]        adv_qp;
  logic [63:0]       adv_addr;
  logic [15:0]       adv_length;
  logic              adv_last;

  logic              gate_enable;
  logic              store_clk;

  logic [ENTRIES-1:0] entry_valid;
  logic [ENTRIES-1:0] entry_head;
  logic [ENTRIES-1:0] entry_tail;
  logic [ENTRIES-1:0] entry_started;
  logic [6:0]         entry_qp     [ENTRIES];
  logic [63:0]        entry_addr   [ENTRIES];
  logic [15:0]        entry_length [ENTRIES];
  logic [5:0]         entry_shift  [ENTRIES];
  logic [4:0]         entry_next   [ENTRIES];
  logic [6:0]         free_count;

  logic               append;
  logic [4:0]         free_index;
  logic [ENTRIES-1:0] retire_mask;
  logic [ENTRIES-1:0] tail_match;
  logic               link_found;
  logic               retire;
  logic [6:0]         free_count_next;

  logic [ENTRIES-1:0] match;
  logic [4:0]         match_index;
  logic               found;
  logic [4:0]         found_index;

  // port registers
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= desc_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    in_addr <= desc_data[63:0];
    in_length <= desc_data[79:64];
    in_qp <= desc_data[86:80];
  end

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
    adv_addr <= advance_addr;
    adv_length <= advance_length;
    adv_last <= advance_last;
  end

  // Entry storage only clocks in a cycle with a push or an advance. The enable flop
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

  // free entry and QP tail
  assign append = in_valid && (in_length != 16'd0);
  assign retire = adv_valid && adv_last;

  always_comb begin
    free_index = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (!entry_valid[e]) begin
        free_index = e[4:0];
      end
    end
  end

  always_comb begin
    retire_mask = '0;
    retire_mask[adv_index] = retire;
  end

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

  // entry contents
  always_ff @(posedge store_clk) begin
    if (adv_valid && !adv_last) begin
      entry_addr[adv_index] <= adv_addr;
      entry_length[adv_index] <= adv_length;
      entry_started[adv_index] <= 1'b1;
    end

    if (append) begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (tail_match[e]) begin
          entry_next[e] <= free_index;
        end
      end
      entry_qp[free_index] <= in_qp;
      entry_addr[free_index] <= in_addr;
      entry_length[free_index] <= in_length;
      entry_shift[free_index] <= in_addr[5:0];
      entry_started[free_index] <= 1'b0;
    end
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
      busy <= in_valid || adv_valid || (free_count_next != 7'(ENTRIES));
    end
  end

  // head lookup, stage 1
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      match[e] = entry_valid[e] && entry_head[e] && (entry_qp[e] == lookup_qp);
    end
  end

  always_comb begin
    match_index = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      match_index |= match[e] ? e[4:0] : 5'd0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      found <= 1'b0;
      found_index <= '0;
    end else begin
      found <= |match;
      found_index <= match_index;
    end
  end

  // head lookup, stage 2
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_index <= '0;
      head_addr <= '0;
      head_length <= '0;
      head_shift <= '0;
      head_started <= 1'b0;
    end else begin
      head_valid <= found;
      head_index <= found_index;
      head_addr <= entry_addr[found_index];
      head_length <= entry_length[found_index];
      head_shift <= entry_shift[found_index];
      head_started <= entry_started[found_index];
    end
  end

endmodule
