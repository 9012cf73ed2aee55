// Clock gate of one slice at its branch. The branch runs in reset, while the registered
// desc_busy is high, and while the top has anything on its way to the slice. After the last
// send it runs on for HOLD cycles, which covers the slice's input register and the two
// registers on its desc_busy before the copy here goes high.
module trf_slice_clock (
  input  logic core_clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic slice_busy,
  input  logic send,
  output logic busy,
  output logic slice_clk
);

  localparam int HOLD = 12;

  logic [3:0] hold;
  logic       enable;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      busy <= 1'b1;
      hold <= 4'(HOLD);
      enable <= 1'b1;
    end else begin
      busy <= slice_busy;
      if (send) begin
        hold <= 4'(HOLD);
      end else if (hold != 4'd0) begin
        hold <= hold - 1'b1;
      end
      enable <= slice_busy || send || (hold != 4'd0);
    end
  end

  trf_clock_gate u_gate (
    .clk       (core_clk),
    .enable    (enable),
    .test_mode (test_mode),
    .gclk      (slice_clk)
  );

endmodule
