// Reorder buffer: 256 slots of 64 bytes over four macros, 16 bytes of a slot in each. A beat
// write takes every macro; the drain reads only in cycles without one.
module trf_reorder_buffer (
  input  logic         clk,
  input  logic         write_valid,
  input  logic [7:0]   write_slot,
  input  logic [511:0] write_data,
  input  logic         read_valid,
  input  logic [7:0]   read_slot,
  output logic [511:0] read_data
);

  for (genvar bank = 0; bank < 4; bank++) begin : gen_bank
    trf_sram_256x128 u_bank (
      .clk   (clk),
      .ce    (write_valid || read_valid),
      .we    (write_valid),
      .addr  (write_valid ? write_slot : read_slot),
      .wdata (write_data[128*bank +: 128]),
      .rdata (read_data[128*bank +: 128])
    );
  end

endmodule
