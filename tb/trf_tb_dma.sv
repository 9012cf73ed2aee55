// Receive DMA bus: random data every cycle, checked two cycles later
module trf_tb_dma
  import trf_tb_pkg::*;
(
  input  logic         core_clk,
  output logic [543:0] dma_in,
  input  logic [543:0] dma_out
);

  logic [543:0] sampled [0:2];
  int warmup;
  longint checked;

  initial begin
    dma_in = '0;
    for (int i = 0; i < 3; i++) begin
      sampled[i] = '0;
    end
    warmup = 0;
    checked = 0;
  end

  // The bus is neither reset nor gated, so it is checked through every reset too. The first cycles
  // are skipped because the pipeline starts from an unknown state.
  always @(posedge core_clk) begin
    logic [543:0] next;

    if (warmup >= 3) begin
      checked++;
      if (dma_out !== sampled[1]) begin
        fail("dma", $sformatf("dma_out differs from dma_in two cycles earlier (bits 31:0 0x%08h, expected 0x%08h)",
                              dma_out[31:0], sampled[1][31:0]));
      end
    end else begin
      warmup++;
    end
    sampled[1] = sampled[0];
    sampled[0] = dma_in;

    for (int i = 0; i < 17; i++) begin
      next[32*i +: 32] = $urandom;
    end
    dma_in <= next;
  end

endmodule
