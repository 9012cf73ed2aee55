// Reset synchronizers of both clocks and the registered slice resets
module trf_top_reset #(
  parameter int NUM_SLICES = trf_pkg::NUM_SLICES
) (
  input  logic                  core_clk,
  input  logic                  fabric_clk,
  input  logic                  core_rst_n,
  input  logic                  fabric_rst_n,
  input  logic                  test_mode,
  output logic                  core_rst_sync_n,
  output logic                  fabric_rst_sync_n,
  output logic                  fabric_rst_early_n,
  output logic                  core_running,
  output logic [NUM_SLICES-1:0] slice_rst_n
);

  logic                  core_sync_n;
  logic                  core_pipe_n;
  logic                  fabric_sync_n;
  logic                  fabric_pipe_n;
  logic [NUM_SLICES-1:0] slice_pipe_n;

  // core domain
  trf_reset_sync u_core_sync (
    .clk         (core_clk),
    .rst_async_n (core_rst_n),
    .test_mode   (test_mode),
    .rst_n       (core_sync_n)
  );

  always_ff @(posedge core_clk) begin
    core_pipe_n <= core_sync_n;
    slice_pipe_n <= {NUM_SLICES{core_pipe_n}};
  end

  // The pipeline flops are scanned too, so test mode is applied again behind them.
  assign core_rst_sync_n = core_pipe_n | test_mode;
  assign slice_rst_n = slice_pipe_n | {NUM_SLICES{test_mode}};

  // fabric domain
  trf_reset_sync u_fabric_sync (
    .clk         (fabric_clk),
    .rst_async_n (fabric_rst_n),
    .test_mode   (test_mode),
    .rst_n       (fabric_sync_n)
  );

  always_ff @(posedge fabric_clk) begin
    fabric_pipe_n <= fabric_sync_n;
  end

  assign fabric_rst_sync_n = fabric_pipe_n | test_mode;
  assign fabric_rst_early_n = fabric_sync_n | test_mode;

  // We take the core reset into the fabric domain from the core's own reset flop, so the
  // slave sees the core leave reset only after every core flop has left it.
  trf_reset_sync u_core_in_fabric (
    .clk         (fabric_clk),
    .rst_async_n (core_pipe_n),
    .test_mode   (test_mode),
    .rst_n       (core_running)
  );

endmodule
