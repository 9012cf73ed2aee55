// Slot allocation. A reserved read of n windows takes n free reorder slots, one a cycle, links
// each behind the QP's tail through the QP list manager and writes its sideband (start offset,
// sop, eop, lane of the last byte). We pick slots from the even and the odd half of the free
// bitmap in turn, so each half's find-first has a whole cycle and never offers the slot that
// was taken in the cycle before.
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
  input  logic        row_ready,
  input  logic [8:0]  row_length,
  input  logic [7:0]  row_tail,

  output logic        append_valid,
  output logic [7:0]  append_slot,
  output logic        append_first,
  output logic        append_second,
  output logic        append_needs_next,

  input  logic [1:0]  free_valid,
  input  logic [7:0]  free_slot0,
  input  logic [7:0]  free_slot1,

  input  logic [7:0]  link_head_addr,
  output logic [7:0]  link_head_data,
  input  logic [7:0]  link_next_addr,
  output logic [7:0]  link_next_data,
  input  logic [7:0]  link_fill_addr,
  output logic [7:0]  link_fill_data,
  output logic [13:0] side_head_data,
  output logic [6:0]  side_next_data,

  output logic        busy
);

  typedef enum logic [1:0] {
    ALLOC_IDLE,
    ALLOC_TAKE,
    ALLOC_DONE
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
  logic         array_enable;
  logic         array_clk;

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
        ALLOC_TAKE: begin
          if (take) begin
            taken <= taken + 4'd1;
            if (take_last) begin
              state <= ALLOC_DONE;
            end
          end
        end
        default: begin
          alloc_done <= 1'b1;
          state <= ALLOC_IDLE;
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
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_map <= '1;
    end else begin
      if (take) begin
        free_map[take_slot] <= 1'b0;
      end
      if (free_valid[0]) begin
        free_map[free_slot0] <= 1'b1;
      end
      if (free_valid[1]) begin
        free_map[free_slot1] <= 1'b1;
      end
    end
  end

  // Links and sideband change only while slots are taken, so their clock runs only then.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      array_enable <= 1'b0;
    end else begin
      array_enable <= (state == ALLOC_IDLE && alloc_valid)
                      || (state == ALLOC_TAKE && !(take && take_last));
    end
  end

  trf_clock_gate u_array_gate (
    .clk       (clk),
    .enable    (array_enable),
    .test_mode (test_mode),
    .gclk      (array_clk)
  );

  always_ff @(posedge array_clk) begin
    if (take) begin
      side[take_slot] <= {request_shift, take_sop, take_eop, take_end};
      if (row_length != 9'd0) begin
        link[row_tail] <= take_slot;
      end
    end
  end

  assign link_head_data = link[link_head_addr];
  assign link_next_data = link[link_next_addr];
  assign link_fill_data = link[link_fill_addr];
  assign side_head_data = side[link_head_addr];
  assign side_next_data = side[link_next_addr][6:0];

  assign busy = state != ALLOC_IDLE || !(&free_map);

endmodule
