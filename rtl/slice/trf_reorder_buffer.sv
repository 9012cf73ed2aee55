// Reorder buffer: 256 slots of 64 bytes over four macros, 16 bytes of a slot in each. A beat
// write takes every macro, and the drain reads in cycles without one. A beat whose write cycle the
// drain takes for a read waits in the hold register and is written in the next cycle without a
// beat.
module trf_reorder_buffer (
  input  logic         clk,
  input  logic         test_mode,
  input  logic         write_valid,
  input  logic [7:0]   write_slot,
  input  logic [511:0] write_data,
  input  logic         read_valid,
  input  logic [7:0]   read_slot,
  output logic [511:0] read_data,
  input  logic         hold_load,
  input  logic         hold_write,
  input  logic [7:0]   hold_slot
);

  logic         hold_clk;
  logic [511:0] hold_data;
  logic         port_write;
  logic [7:0]   port_slot;
  logic [511:0] port_data;

  // write hold
  trf_clock_gate u_hold_gate (
    .clk       (clk),
    .enable    (hold_load),
    .test_mode (test_mode),
    .gclk      (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_data <= write_data;
  end

  // port: a read wins over a beat, which then goes to the hold register
  assign port_write = (write_valid && !read_valid) || hold_write;
  assign port_slot = read_valid ? read_slot : (write_valid ? write_slot : hold_slot);
  assign port_data = write_valid ? write_data : hold_data;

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
