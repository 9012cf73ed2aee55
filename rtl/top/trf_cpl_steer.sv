// Completion steering. The west port register takes every beat, the tag is looked up in the
// pool, and beats of unused tags are dropped and counted. The header and the per-slice valids go
// out on the broadcast bus one cycle ahead of the data: the header is registered once, at the
// spine stage of the slice's half of the block, and the data once more, in the data register
// beside it.
module trf_cpl_steer #(
  parameter int NUM_SLICES = trf_pkg::NUM_SLICES
) (
  input  logic                  core_clk,
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,

  input  logic                  cpl_valid,
  input  logic [8:0]            cpl_hdr,
  input  logic [511:0]          cpl_data,

  input  logic                  tags_active,
  output logic [7:0]            lookup_tag,
  input  logic                  lookup_in_use,
  input  logic [2:0]            lookup_slice,

  output logic                  port_valid,
  output logic [NUM_SLICES-1:0] slice_valid,
  output logic [8:0]            slice_hdr [NUM_SLICES],
  output logic [511:0]          slice_data [NUM_SLICES],

  output logic [31:0]           dropped,
  output logic [31:0]           errors
);

  localparam int NUM_COLUMNS = NUM_SLICES / 2;
  localparam int WEST_COLUMNS = (NUM_COLUMNS + 1) / 2;

  logic [NUM_SLICES-1:0] target;
  logic [8:0]            port_hdr;
  logic [511:0]          port_data;
  logic                  port_clk;
  logic [NUM_SLICES-1:0] level_member [2];
  logic [8:0]            level_hdr [2];
  logic [1:0]            level_any;
  logic [511:0]          data_hold [2];
  logic                  count_clk;

  // west port register
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= cpl_valid;
    end
  end

  // The header flops stay on the free clock, because a beat can arrive at any time and a
  // beat for an unused tag must still be counted.
  always_ff @(posedge core_clk) begin
    port_hdr <= cpl_hdr;
  end

  trf_clock_gate u_port_gate (
    .clk       (core_clk),
    .enable    (tags_active),
    .test_mode (test_mode),
    .gclk      (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_data <= cpl_data;
  end

  // tag lookup
  assign lookup_tag = port_hdr[7:0];

  always_comb begin
    target = '0;
    if (port_valid && lookup_in_use) begin
      target[lookup_slice] = 1'b1;
    end
  end

  // spine stages
  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_member
    assign level_member[0][s] = (s / 2) < WEST_COLUMNS;
    assign level_member[1][s] = (s / 2) >= WEST_COLUMNS;
  end

  for (genvar level = 0; level < 2; level++) begin : g_level
    logic [511:0] level_data;
    logic         level_clk;
    logic         hold_clk;
    logic [511:0] hold;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        level_any[level] <= 1'b0;
      end else begin
        level_any[level] <= |(target & level_member[level]);
      end
    end

    always_ff @(posedge clk) begin
      level_hdr[level] <= port_hdr;
    end

    trf_clock_gate u_level_gate (
      .clk       (clk),
      .enable    (port_valid),
      .test_mode (test_mode),
      .gclk      (level_clk)
    );

    always_ff @(posedge level_clk) begin
      level_data <= port_data;
    end

    trf_clock_gate u_hold_gate (
      .clk       (clk),
      .enable    (level_any[level]),
      .test_mode (test_mode),
      .gclk      (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      hold <= level_data;
    end

    assign data_hold[level] = hold;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_valid <= '0;
    end else begin
      slice_valid <= target;
    end
  end

  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_slice_bus
    localparam int LEVEL = ((s / 2) < WEST_COLUMNS) ? 0 : 1;
    assign slice_hdr[s] = level_hdr[LEVEL];
    assign slice_data[s] = data_hold[LEVEL];
  end

  // DROPPED and CPL_ERRORS, both saturating
  trf_clock_gate u_count_gate (
    .clk       (core_clk),
    .enable    (port_valid || !rst_n),
    .test_mode (test_mode),
    .gclk      (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!rst_n) begin
      dropped <= '0;
      errors <= '0;
    end else if (port_valid) begin
      if (!lookup_in_use && dropped != '1) begin
        dropped <= dropped + 1'b1;
      end
      if (port_hdr[8] && errors != '1) begin
        errors <= errors + 1'b1;
      end
    end
  end

endmodule
