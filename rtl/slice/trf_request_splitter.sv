// Request splitter: cuts the head descriptor of the served QP at the next address that
// is a multiple of MRRS (128, 256 or 512 bytes), which also cuts at every 4 KB. The
// first stage finds the distance to that boundary and the address after it, the second
// takes the shorter of distance and remaining length and counts the 64-byte windows.
module trf_request_splitter (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic [1:0]  cfg_mrrs,

  input  logic        head_valid,
  input  logic [4:0]  head_index,
  input  logic [63:0] head_addr,
  input  logic [15:0] head_length,
  input  logic [5:0]  head_shift,
  input  logic        head_started,

  output logic        read_valid,
  output logic [4:0]  read_index,
  output logic [63:0] read_addr,
  output logic [9:0]  read_bytes,
  output logic [3:0]  read_windows,
  output logic [5:0]  read_shift,
  output logic        read_sop,
  output logic        read_eop,
  output logic [63:0] next_addr,
  output logic [15:0] next_length
);

  logic [1:0]  mrrs;

  logic [9:0]  block_bytes;
  logic [8:0]  block_mask;
  logic [8:0]  block_offset;
  logic [54:0] upper_next;
  logic [63:0] boundary_addr;

  logic        cut_valid;
  logic [4:0]  cut_index;
  logic [63:0] cut_addr;
  logic [15:0] cut_length;
  logic [5:0]  cut_shift;
  logic        cut_started;
  logic [9:0]  cut_distance;
  logic [3:0]  cut_windows;
  logic [63:0] cut_boundary;

  logic        fits;
  logic [3:0]  tail_windows;

  // MRRS register, static between reads
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      mrrs <= 2'd2;
    end else begin
      mrrs <= cfg_mrrs;
    end
  end

  // distance to the next MRRS boundary
  always_comb begin
    case (mrrs)
      2'd0: block_bytes = 10'd128;
      2'd1: block_bytes = 10'd256;
      default: block_bytes = 10'd512;
    endcase
  end

  assign block_mask = 9'(block_bytes - 10'd1);
  assign block_offset = head_addr[8:0] & block_mask;
  assign upper_next = head_addr[63:9] + 55'd1;

  always_comb begin
    boundary_addr = {upper_next, 9'd0};
    case (mrrs)
      2'd0: begin
        if (head_addr[8:7] != 2'b11) begin
          boundary_addr = {head_addr[63:9], 2'(head_addr[8:7] + 2'd1), 7'd0};
        end
      end
      2'd1: begin
        if (!head_addr[8]) begin
          boundary_addr = {head_addr[63:9], 1'b1, 8'd0};
        end
      end
      default: ;
    endcase
  end

  // stage 1
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      cut_valid <= 1'b0;
      cut_index <= '0;
      cut_addr <= '0;
      cut_length <= '0;
      cut_shift <= '0;
      cut_started <= 1'b0;
      cut_distance <= '0;
      cut_windows <= '0;
      cut_boundary <= '0;
    end else begin
      cut_valid <= head_valid;
      cut_index <= head_index;
      cut_addr <= head_addr;
      cut_length <= head_length;
      cut_shift <= head_shift;
      cut_started <= head_started;
      cut_distance <= block_bytes - {1'b0, block_offset};
      cut_windows <= 4'(block_bytes[9:6] - {1'b0, block_offset[8:6]});
      cut_boundary <= boundary_addr;
    end
  end

  // shorter of boundary distance and remaining length
  assign fits = (cut_length[15:10] == 6'd0) && (cut_length[9:0] <= cut_distance);
  assign tail_windows = 4'(({4'd0, cut_addr[5:0]} + cut_length[9:0] + 10'd63) >> 6);

  // stage 2
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_index <= '0;
      read_addr <= '0;
      read_bytes <= '0;
      read_windows <= '0;
      read_shift <= '0;
      read_sop <= 1'b0;
      read_eop <= 1'b0;
      next_addr <= '0;
      next_length <= '0;
    end else begin
      read_valid <= cut_valid;
      read_index <= cut_index;
      read_addr <= cut_addr;
      read_bytes <= fits ? cut_length[9:0] : cut_distance;
      read_windows <= fits ? tail_windows : cut_windows;
      read_shift <= cut_shift;
      read_sop <= !cut_started;
      read_eop <= fits;
      next_addr <= cut_boundary;
      next_length <= cut_length - {6'd0, cut_distance};
    end
  end

endmodule
