// Receive DMA bus: two stages through the spine, neither reset nor gated
module trf_dma_pipe (
  input  logic         core_clk,
  input  logic [543:0] dma_in,
  output logic [543:0] dma_out
);

  logic [543:0] stage_west;

  always_ff @(posedge core_clk) begin
    stage_west <= dma_in;
    dma_out <= stage_west;
  end

endmodule
