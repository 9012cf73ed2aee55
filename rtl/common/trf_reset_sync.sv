// Reset synchronizer: two flops, then a synchronous active-low reset.
// The raw reset is sampled as data because ASAP7 scan flops have no asynchronous
// clear. In test mode the output is held inactive so that scan controls every flop.
module trf_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  input  logic test_mode,
  output logic rst_n
);

  logic meta;
  logic sync;

  always_ff @(posedge clk) begin
    meta <= rst_async_n;
    sync <= meta;
  end

  assign rst_n = sync | test_mode;

endmodule
