// Reset synchronizers of both clocks, and the registered tree that carries the core reset to
// every unit, column and slice. The synchronized core reset is registered once, then once per
// region (each column, and the west, east and middle groups of the spine), then once per unit, so
// every top unit leaves reset in the same cycle and no flop drives more than one unit. Each slice
// takes one more register, as it did behind a single pipeline flop, and registers it again at
// its boundary.
module trf_top_reset #(
  parameter int NUM_SLICES = trf_pkg::NUM_SLICES
) (
  input  logic                    core_clk,
  input  logic                    fabric_clk,
  input  logic                    core_rst_n,
  input  logic                    fabric_rst_n,
  input  logic                    test_mode,

  output logic                    active_rst_n,
  output logic                    regs_rst_n,
  output logic                    rreq_port_rst_n,
  output logic                    tag_pool_rst_n,
  output logic                    cpl_steer_rst_n,
  output logic                    pay_port_rst_n,
  output logic                    desc_steer_rst_n,
  output logic [NUM_SLICES/2-1:0] io_rst_n,
  output logic [NUM_SLICES/2-1:0] rreq_merge_rst_n,
  output logic [NUM_SLICES/2-2:0] pay_merge_rst_n,
  output logic [NUM_SLICES-1:0]   clock_rst_n,
  output logic [NUM_SLICES-1:0]   slice_rst_n,

  output logic                    fabric_rst_sync_n,
  output logic                    fabric_rst_early_n,
  output logic                    core_running
);

  localparam int NUM_COLUMNS = NUM_SLICES / 2;

  logic                   core_sync_n;
  logic                   core_pipe_n;
  logic                   middle_n;
  logic                   west_n;
  logic                   east_n;
  logic [NUM_COLUMNS-1:0] column_n;
  logic                   active_n;
  logic                   regs_n;
  logic                   running_n;
  logic                   rreq_port_n;
  logic                   tag_pool_n;
  logic                   cpl_steer_n;
  logic                   pay_port_n;
  logic                   desc_steer_n;
  logic [NUM_COLUMNS-1:0] io_n;
  logic [NUM_COLUMNS-1:0] rreq_merge_n;
  logic [NUM_COLUMNS-2:0] pay_merge_n;
  logic [NUM_SLICES-1:0]  clock_n;
  logic [NUM_SLICES-1:0]  slice_mid_n;
  logic [NUM_SLICES-1:0]  slice_pipe_n;
  logic                   fabric_sync_n;
  logic                   fabric_pipe_n;

  // core domain
  trf_reset_sync u_core_sync (
    .clk         (core_clk),
    .rst_async_n (core_rst_n),
    .test_mode   (test_mode),
    .rst_n       (core_sync_n)
  );

  always_ff @(posedge core_clk) begin
    core_pipe_n <= core_sync_n;
  end

  // Every copy has its own process with a keep attribute. Synthesis would otherwise merge
  // flops that share a D input back into one and rebuild the die-wide net.

  // regions
  (* keep *) always_ff @(posedge core_clk) begin
    middle_n <= core_pipe_n;
  end

  (* keep *) always_ff @(posedge core_clk) begin
    west_n <= core_pipe_n;
  end

  (* keep *) always_ff @(posedge core_clk) begin
    east_n <= core_pipe_n;
  end

  for (genvar c = 0; c < NUM_COLUMNS; c++) begin : g_column
    (* keep *) always_ff @(posedge core_clk) begin
      column_n[c] <= core_pipe_n;
    end
  end

  // units of the middle
  (* keep *) always_ff @(posedge core_clk) begin
    active_n <= middle_n;
  end

  (* keep *) always_ff @(posedge core_clk) begin
    regs_n <= middle_n;
  end

  (* keep *) always_ff @(posedge core_clk) begin
    running_n <= middle_n;
  end

  // units of the west end
  (* keep *) always_ff @(posedge core_clk) begin
    rreq_port_n <= west_n;
  end

  (* keep *) always_ff @(posedge core_clk) begin
    tag_pool_n <= west_n;
  end

  (* keep *) always_ff @(posedge core_clk) begin
    cpl_steer_n <= west_n;
  end

  // units of the east end
  (* keep *) always_ff @(posedge core_clk) begin
    pay_port_n <= east_n;
  end

  (* keep *) always_ff @(posedge core_clk) begin
    desc_steer_n <= east_n;
  end

  // units of each column; payload merge stage k sits in column k + 1
  for (genvar c = 0; c < NUM_COLUMNS; c++) begin : g_column_unit
    (* keep *) always_ff @(posedge core_clk) begin
      io_n[c] <= column_n[c];
    end

    (* keep *) always_ff @(posedge core_clk) begin
      rreq_merge_n[c] <= column_n[c];
    end
  end

  for (genvar k = 0; k < NUM_COLUMNS - 1; k++) begin : g_pay_stage
    (* keep *) always_ff @(posedge core_clk) begin
      pay_merge_n[k] <= column_n[k + 1];
    end
  end

  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_slice
    (* keep *) always_ff @(posedge core_clk) begin
      clock_n[s] <= column_n[s / 2];
    end

    (* keep *) always_ff @(posedge core_clk) begin
      slice_mid_n[s] <= column_n[s / 2];
    end

    (* keep *) always_ff @(posedge core_clk) begin
      slice_pipe_n[s] <= slice_mid_n[s];
    end
  end

  // The tree's flops are scanned too, so test mode is applied again behind them.
  assign active_rst_n = active_n | test_mode;
  assign regs_rst_n = regs_n | test_mode;
  assign rreq_port_rst_n = rreq_port_n | test_mode;
  assign tag_pool_rst_n = tag_pool_n | test_mode;
  assign cpl_steer_rst_n = cpl_steer_n | test_mode;
  assign pay_port_rst_n = pay_port_n | test_mode;
  assign desc_steer_rst_n = desc_steer_n | test_mode;
  assign io_rst_n = io_n | {NUM_COLUMNS{test_mode}};
  assign rreq_merge_rst_n = rreq_merge_n | {NUM_COLUMNS{test_mode}};
  assign pay_merge_rst_n = pay_merge_n | {(NUM_COLUMNS - 1){test_mode}};
  assign clock_rst_n = clock_n | {NUM_SLICES{test_mode}};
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

  // We take the core reset into the fabric domain from a leaf of the tree, in step with the
  // units' own copies, so the slave sees the core leave reset only after every top flop has.
  trf_reset_sync u_core_in_fabric (
    .clk         (fabric_clk),
    .rst_async_n (running_n),
    .test_mode   (test_mode),
    .rst_n       (core_running)
  );

endmodule
