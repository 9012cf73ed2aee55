// Registered busy of the return path; it is set in reset
module trf_return_busy (
  input  logic clk,
  input  logic rst_n,
  input  logic walking,
  input  logic alloc_busy,
  input  logic table_busy,
  input  logic cpl_busy,
  input  logic realign_busy,
  input  logic output_busy,
  output logic busy
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b1;
    end else begin
      busy <= walking || alloc_busy || table_busy || cpl_busy || realign_busy || output_busy;
    end
  end

endmodule
