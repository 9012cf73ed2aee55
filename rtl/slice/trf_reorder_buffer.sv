// Reorder buffer: 256 slots of 64 bytes over four macros, 16 bytes of a slot in each. A beat
// write takes every macro unless the drain reads in its cycle. A held beat from the realigner's
// beat registers is written in a cycle with neither.
module trf_reorder_buffer (
  input  logic         clk,
  input  logic         write_valid,
  input  logic [7:0]   write_slot,
  input  logic [511:0] write_data,
  input  logic         read_valid,
  input  logic [7:0]   read_slot,
  output logic [511:0] read_data,
  input  logic         write_back,
  input  logic [7:0]   write_back_slot,
  input  logic [511:0] write_back_data
);

  logic         port_write;
  logic [7:0]   port_slot;
  logic [511:0] port_data;

  // port: a read wins over a beat, and a held beat takes a cycle without either
  assign port_write = (write_valid && !read_valid) || write_back;
  assign port_slot = read_valid ? read_slot : (write_valid ? write_slot : write_back_slot);
  assign port_data = write_valid ? write_data : write_back_data;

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
