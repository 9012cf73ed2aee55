// Single-port 256x128 SRAM. Read data appears one cycle after a read and is
// undefined after any cycle without one, so callers capture it in that cycle.
module trf_sram_256x128 (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0] addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  fakeram_256x128 u_macro (
    .clk    (clk),
    .ce_in  (ce),
    .we_in  (we),
    .addr_in(addr),
    .wd_in  (wdata),
    .rd_out (rdata)
  );

endmodule
