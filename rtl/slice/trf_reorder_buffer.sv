// Reorder buffer: 256 slots of 64 bytes over four macros, 16 bytes of a slot in each. A beat
// write takes every macro unless the drain reads in its cycle or the beat stays in one of the
// realigner's beat registers. A held beat from those registers is written in a cycle with neither
// a read nor a beat write.
module trf_reorder_buffer (
  input  logic         clk,
  input  logic         write_valid,
  input  logic         write_kept,
  input  logic [7:0]   write_slot,
  input  logic [511:0] write_data,
  input  logic         read_valid,
  input  logic [7:0]   read_slot,
  output logic [511:0] read_data,
  input  logic         write_back,
  input  logic [7:0]   write_back_slot,
  input  logic [511:0] write_back_data
);

  logic         beat_write;
  logic         port_write;
  logic [7:0]   port_slot;
  logic [511:0] port_data;

  // port: a read wins over a beat, and a held beat takes a cycle without either
  assign beat_write = write_valid && !write_kept;
  assign port_write = (beat_write && !read_valid) || write_back;
  assign port_slot = read_valid ? read_slot : (beat_write ? write_slot : write_back_slot);
  assign port_data = beat_write ? write_data : write_back_data;

  for (genvar bank = 0; bank < 4; bank++) begin : gen_bank
    trf_sram_256x128 u_bank (
      .clk   (clk),
      .ce    (port_write || read_valid),
      .we    (port_write),
      .addr  (port_slot),
      .wdata (port_data[128*bank +: 128]),
      .rdata (read_data[128*bank +: 128])
    );
  end

endmodule
