// Slot allocation. A reserved read of n windows takes n free reorder slots, one a cycle, links
// each behind the QP's tail through the QP list manager and writes its sideband (start offset,
// sop, eop, lane of the last byte). We pick slots from the even and the odd half of the free
// bitmap in turn, so each half's find-first has a whole cycle and never offers the slot that
// was taken in the cycle before. Every link and sideband word has its own clock gate, opened
// by its write select, and the drain reads both arrays through one shared port. The last slot
// of each read is marked, which ends the read for the completion write.
module trf_slot_alloc (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        alloc_valid,
  input  logic [6:0]  alloc_qp,
  input  logic [5:0]  alloc_offset,
  input  logic [9:0]  alloc_bytes,
  input  logic [5:0]  alloc_shift,
  input  logic        alloc_sop,
  input  logic        alloc_eop,
  output logic        alloc_done,
  output logic [7:0]  alloc_first_slot,

  output logic        row_want,
  output logic [6:0]  row_qp,
  output logic [6:0]  row_qp_next,
  input  logic        row_ready,
  input  logic [8:0]  row_length,
  input  logic [7:0]  row_tail,

  output logic        append_valid,
  output logic [7:0]  append_slot,
  output logic        append_first,
  output logic        append_second,
  output logic        append_needs_next,

  input  logic [255:0] free_select,

  input  logic [7:0]  link_drain_addr,
  output logic [7:0]  link_drain_data,
  output logic [13:0] side_drain_data,
  input  logic [7:0]  link_fill_addr,
  output logic [7:0]  link_fill_data,
  output logic        last_fill_data,

  output logic        busy
);

  typedef enum logic {
    ALLOC_IDLE,
    ALLOC_TAKE
  } alloc_state_t;

  alloc_state_t state;

  logic [6:0]   request_qp;
  logic [5:0]   request_shift;
  logic         request_sop;
  logic         request_eop;
  logic [5:0]   request_end;
  logic [3:0]   request_windows;
  logic [3:0]   taken;
  logic [7:0]   first_slot;

  logic [255:0] free_map;
  logic [7:0]   link [256];
  logic [13:0]  side [256];
  logic [255:0] last_map;
  logic         link_write;
  logic [255:0] link_select;
  logic [255:0] take_select;
  logic [255:0] side_select;
  logic [13:0]  side_data;
  logic [15:0]  drain_low;
  logic [15:0]  drain_high;
  logic [15:0]  fill_low;
  logic [15:0]  fill_high;
  logic [7:0]   group_link;
  logic [13:0]  group_side;
  logic [7:0]   group_fill;
  logic         group_last;

  // A read stays inside one 512-byte block, so the top bits are always zero.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [10:0]  last_byte;
  /* verilator lint_on UNUSEDSIGNAL */

  logic [127:0] free_even;
  logic [127:0] free_odd;
  logic         even_found;
  logic [6:0]   even_index;
  logic         odd_found;
  logic [6:0]   odd_index;
  logic         even_valid;
  logic [6:0]   even_slot;
  logic         odd_valid;
  logic [6:0]   odd_slot;

  logic         take;
  logic         take_even;
  logic [7:0]   take_slot;
  logic         take_last;
  logic         take_sop;
  logic         take_eop;
  logic [5:0]   take_end;

  // window count and last lane of the request
  assign last_byte = {5'd0, alloc_offset} + {1'b0, alloc_bytes} - 11'd1;

  always_ff @(posedge clk) begin
    if (alloc_valid && state == ALLOC_IDLE) begin
      request_qp <= alloc_qp;
      request_shift <= alloc_shift;
      request_sop <= alloc_sop;
      request_eop <= alloc_eop;
      request_end <= last_byte[5:0];
      request_windows <= {1'b0, last_byte[8:6]} + 4'd1;
    end
  end

  // control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= ALLOC_IDLE;
      taken <= '0;
      alloc_done <= 1'b0;
    end else begin
      alloc_done <= 1'b0;
      case (state)
        ALLOC_IDLE: begin
          taken <= '0;
          if (alloc_valid) begin
            state <= ALLOC_TAKE;
          end
        end
        default: begin
          if (take) begin
            taken <= taken + 4'd1;
            if (take_last) begin
              alloc_done <= 1'b1;
              state <= ALLOC_IDLE;
            end
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (take && taken == 4'd0) begin
      first_slot <= take_slot;
    end
  end

  assign alloc_first_slot = first_slot;

  assign row_want = state == ALLOC_TAKE;
  assign row_qp = request_qp;
  assign row_qp_next = (alloc_valid && state == ALLOC_IDLE) ? alloc_qp : request_qp;

  // free slot candidates, one per half
  always_comb begin
    for (int i = 0; i < 128; i++) begin
      free_even[i] = free_map[2*i];
      free_odd[i] = free_map[2*i+1];
    end
  end

  trf_find_first #(.WIDTH(128)) u_even_first (
    .bits  (free_even),
    .found (even_found),
    .index (even_index)
  );

  trf_find_first #(.WIDTH(128)) u_odd_first (
    .bits  (free_odd),
    .found (odd_found),
    .index (odd_index)
  );

  // A half that gave a slot sits out one cycle, since its candidate was found before the take.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      even_valid <= 1'b0;
      odd_valid <= 1'b0;
    end else begin
      even_valid <= even_found && !(take && take_even);
      odd_valid <= odd_found && !(take && !take_even);
    end
    even_slot <= even_index;
    odd_slot <= odd_index;
  end

  // take one slot a cycle
  assign take = state == ALLOC_TAKE && row_ready && (even_valid || odd_valid);
  assign take_even = even_valid;
  assign take_slot = take_even ? {even_slot, 1'b0} : {odd_slot, 1'b1};
  assign take_last = taken == request_windows - 4'd1;
  assign take_sop = request_sop && taken == 4'd0;
  assign take_eop = request_eop && take_last;
  assign take_end = take_last ? request_end : 6'd63;

  assign append_valid = take;
  assign append_slot = take_slot;
  assign append_first = row_length == 9'd0;
  assign append_second = row_length == 9'd1;
  assign append_needs_next = request_shift != 6'd0 && !take_eop;

  // free bitmap
  assign take_select = take ? 256'(1) << take_slot : '0;

  // Reset frees every slot through the free selects.
  always_ff @(posedge clk) begin
    free_map <= (free_map & ~take_select) | free_select;
  end

  // link and sideband words, one gate per word
  assign link_write = take && row_length != 9'd0;
  assign link_select = link_write ? 256'(1) << row_tail : '0;
  assign side_select = take_select;
  assign side_data = {request_shift, take_sop, take_eop, take_end};

  for (genvar i = 0; i < 256; i++) begin : gen_word
    logic        link_clk;
    logic        side_clk;
    logic [7:0]  link_word;
    logic [13:0] side_word;
    logic        last_word;

    trf_clock_gate u_link_gate (
      .clk       (clk),
      .enable    (link_select[i]),
      .test_mode (test_mode),
      .gclk      (link_clk)
    );

    trf_clock_gate u_side_gate (
      .clk       (clk),
      .enable    (side_select[i]),
      .test_mode (test_mode),
      .gclk      (side_clk)
    );

    always_ff @(posedge link_clk) begin
      link_word <= take_slot;
    end

    always_ff @(posedge side_clk) begin
      side_word <= side_data;
      last_word <= take_last;
    end

    assign link[i] = link_word;
    assign side[i] = side_word;
    assign last_map[i] = last_word;
  end

  // read ports: AND-OR within groups of 16 words, then over the groups
  assign drain_low = 16'(1) << link_drain_addr[3:0];
  assign drain_high = 16'(1) << link_drain_addr[7:4];
  assign fill_low = 16'(1) << link_fill_addr[3:0];
  assign fill_high = 16'(1) << link_fill_addr[7:4];

  always_comb begin
    link_drain_data = '0;
    side_drain_data = '0;
    link_fill_data = '0;
    last_fill_data = 1'b0;
    for (int g = 0; g < 16; g++) begin
      group_link = '0;
      group_side = '0;
      group_fill = '0;
      group_last = 1'b0;
      for (int i = 0; i < 16; i++) begin
        group_link |= link[16*g+i] & {8{drain_low[i]}};
        group_side |= side[16*g+i] & {14{drain_low[i]}};
        group_fill |= link[16*g+i] & {8{fill_low[i]}};
        group_last |= last_map[16*g+i] && fill_low[i];
      end
      link_drain_data |= group_link & {8{drain_high[g]}};
      side_drain_data |= group_side & {14{drain_high[g]}};
      link_fill_data |= group_fill & {8{fill_high[g]}};
      last_fill_data |= group_last && fill_high[g];
    end
  end

  assign busy = state != ALLOC_IDLE || !(&free_map);

endmodule
