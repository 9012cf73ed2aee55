// Simulation only: the design's assertions start once a reset has held for four cycles
`ifndef SYNTHESIS
module trf_reset_wait (
  input  logic clk,
  input  logic rst_n,
  output logic reset_seen
);

  // From a random start, a short false pulse on rst_n does not count.
  logic [2:0] reset_cycles;

  initial begin
    reset_cycles = '0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_cycles <= (reset_cycles == 3'd4) ? 3'd4 : reset_cycles + 1'b1;
    end else if (reset_cycles != 3'd4) begin
      reset_cycles <= '0;
    end
  end

  assign reset_seen = reset_cycles == 3'd4;

  // Once it has acted, the reset is never unknown.
  always_ff @(posedge clk) begin
    if (reset_seen) begin
      assert (!$isunknown(rst_n));
    end
  end

endmodule
`endif
