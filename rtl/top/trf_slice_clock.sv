// Clock gate of one slice at its branch. The branch runs in reset, while the registered
// desc_busy is high, and while the top has anything on its way to the slice. After the last
// send it runs on for HOLD cycles, which covers the slice's input register and the two
// registers on its desc_busy before the copy here goes high. A completion is announced by the
// slice's own valid register instead (send_late), which opens the gate directly one cycle
// later, so the tag lookup behind it does not have to cross the spine in the same cycle.
module trf_slice_clock (
  input  logic core_clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic slice_busy,
  input  logic send,
  input  logic send_late,
  output logic busy,
  output logic slice_clk
);

  localparam int HOLD = 12;

  logic [3:0] hold;
  logic       enable;
  logic       gate_enable;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      busy <= 1'b1;
      hold <= 4'(HOLD);
      enable <= 1'b1;
    end else begin
      busy <= slice_busy;
      if (send || send_late) begin
        hold <= 4'(HOLD);
      end else if (hold != 4'd0) begin
        hold <= hold - 1'b1;
      end
      enable <= slice_busy || send || send_late || (hold != 4'd0);
    end
  end

  assign gate_enable = enable || send_late;

  trf_clock_gate u_gate (
    .clk       (core_clk),
    .enable    (gate_enable),
    .test_mode (test_mode),
    .gclk      (slice_clk)
  );

endmodule
