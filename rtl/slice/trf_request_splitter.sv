// Request splitter: cuts the head descriptor of the served QP at the next address that
// is a multiple of MRRS (128, 256 or 512 bytes), which also cuts at every 4 KB. We work
// on 17-bit positions relative to the address bits above 16, where the descriptor ends
// at its stored end. The first stage finds the boundary and both candidate sizes, the
// second checks whether the descriptor ends before the boundary. The entry's own fields
// (index, upper address, start offset) skip the first stage, since the issue sequence uses
// the read only after the lookup has stayed on one entry. The second stage holds its read
// while reservation decides on it.
module trf_request_splitter (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic [1:0]  cfg_mrrs,

  input  logic        head_valid,
  input  logic [4:0]  head_index,
  input  logic [47:0] head_base,
  input  logic [15:0] head_start,
  input  logic [16:0] head_end,
  input  logic [9:0]  head_position,
  input  logic        head_started,
  input  logic        read_hold,

  output logic        read_valid,
  output logic [4:0]  read_index,
  output logic [63:0] read_addr,
  output logic [9:0]  read_bytes,
  output logic [3:0]  read_windows,
  output logic [5:0]  read_shift,
  output logic        read_sop,
  output logic        read_eop,
  output logic [9:0]  next_position,
  output logic [9:0]  next_bytes
);

  logic [1:0]  mrrs;

  logic [16:0] current;
  logic [9:0]  block_bytes;
  logic [8:0]  block_mask;
  logic [8:0]  block_offset;
  logic [3:0]  end_window;

  logic        cut_valid;
  logic [16:0] cut_position;
  logic [16:0] cut_end;
  logic [17:0] cut_boundary;
  logic [9:0]  cut_distance;
  logic [3:0]  cut_windows;
  logic [9:0]  cut_tail_bytes;
  logic [3:0]  cut_tail_windows;
  logic [16:0] cut_after;

  logic        fits;
  logic        read_clk;

  // MRRS register, static between reads
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      mrrs <= 2'd2;
    end else begin
      mrrs <= cfg_mrrs;
    end
  end

  // position of the read; after the first read it is block aligned
  assign current = head_started ? {head_position, 7'd0} : {1'b0, head_start};

  always_comb begin
    case (mrrs)
      2'd0: block_bytes = 10'd128;
      2'd1: block_bytes = 10'd256;
      default: block_bytes = 10'd512;
    endcase
  end

  assign block_mask = 9'(block_bytes - 10'd1);
  assign block_offset = current[8:0] & block_mask;
  assign end_window = head_end[9:6] - {3'd0, head_end[5:0] == 6'd0};

  // stage 1
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      cut_valid <= 1'b0;
    end else begin
      cut_valid <= head_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    cut_position <= current;
    cut_end <= head_end;
    cut_boundary <= {1'b0, current | {8'd0, block_mask}} + 18'd1;
    cut_distance <= block_bytes - {1'b0, block_offset};
    cut_windows <= 4'(block_bytes[9:6] - {1'b0, block_offset[8:6]});
    cut_tail_bytes <= head_end[9:0] - current[9:0];
    cut_tail_windows <= end_window - current[9:6] + 4'd1;
    cut_after <= head_end + ~(current | {8'd0, block_mask});
  end

  // the descriptor ends at or before the boundary
  assign fits = ({1'b0, cut_end} <= cut_boundary);

  // stage 2
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else if (!read_hold) begin
      read_valid <= cut_valid;
    end
  end

  trf_clock_gate u_read_gate (
    .clk       (core_clk),
    .enable    (!read_hold),
    .test_mode (test_mode),
    .gclk      (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_index <= head_index;
    read_addr <= {head_base + {47'd0, cut_position[16]}, cut_position[15:0]};
    read_bytes <= fits ? cut_tail_bytes : cut_distance;
    read_windows <= fits ? cut_tail_windows : cut_windows;
    read_shift <= head_start[5:0];
    read_sop <= !head_started;
    read_eop <= fits;
    next_position <= cut_boundary[16:7];
    next_bytes <= (cut_after[16:10] != 7'd0 || cut_after[9:0] >= block_bytes) ? block_bytes
                                                                         : cut_after[9:0];
  end

endmodule
