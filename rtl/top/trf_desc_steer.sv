// Descriptor steering. The east port register takes one descriptor at a time and drops those
// of length 0 or out-of-range QPs. Otherwise qp[9:7] picks the slice, and the descriptor moves
// to its column's holding register and from there into the slice. Following the push rule, the
// push flop is set only with the slice's desc_ready of the same edge, which is also what our
// registered copy of it would hold.
module trf_desc_steer #(
  parameter int NUM_SLICES = trf_pkg::NUM_SLICES
) (
  input  logic                  core_clk,
  input  logic                  rst_n,
  input  logic                  test_mode,

  input  logic                  desc_valid,
  input  logic [89:0]           desc_data,
  output logic                  desc_ready,

  input  logic [NUM_SLICES-1:0] slice_ready,
  output logic [NUM_SLICES-1:0] slice_valid,
  output logic [trf_pkg::DESC_W-1:0]     slice_data [NUM_SLICES],

  output logic [NUM_SLICES-1:0] target,
  output logic [31:0]           dropped
);

  localparam int NUM_COLUMNS = NUM_SLICES / 2;

  logic                     port_valid;
  logic                     port_valid_next;
  logic                     port_drop;
  logic [2:0]               port_slice;
  logic [NUM_COLUMNS-1:0]   port_column;
  logic [trf_pkg::DESC_W-1:0]        port_data;
  logic                     port_clk;
  logic                     port_leaves;
  logic [NUM_COLUMNS-1:0]   hold_valid;
  logic [NUM_COLUMNS-1:0]   hold_south;
  logic [trf_pkg::DESC_W-1:0]        hold_data [NUM_COLUMNS];
  logic [NUM_COLUMNS-1:0]   hold_load;
  logic [NUM_COLUMNS-1:0]   hold_push;
  logic [NUM_COLUMNS-1:0]   hold_clk;
  logic [NUM_COLUMNS-1:0]   push_clk;
  logic [trf_pkg::DESC_W-1:0]        push_data [NUM_COLUMNS];
  logic                     count_clk;

  // east port register
  assign port_leaves = port_valid && (port_drop || |(hold_load));
  assign port_valid_next = (desc_valid && desc_ready) || (port_valid && !port_leaves);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      desc_ready <= 1'b0;
    end else begin
      port_valid <= port_valid_next;
      desc_ready <= !port_valid_next;
    end
  end

  // While desc_ready is low the port register holds, so its gate is simply desc_ready.
  trf_clock_gate u_port_gate (
    .clk       (core_clk),
    .enable    (desc_ready),
    .test_mode (test_mode),
    .gclk      (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_data <= {desc_data[86:80], desc_data[79:0]};
    port_slice <= desc_data[89:87];
    port_drop <= (desc_data[79:64] == 16'd0) || ({1'b0, desc_data[89:87]} >= 4'(NUM_SLICES));
    for (int c = 0; c < NUM_COLUMNS; c++) begin
      port_column[c] <= desc_data[89:88] == 2'(c);
    end
  end

  // column holding and push registers
  for (genvar c = 0; c < NUM_COLUMNS; c++) begin : g_column
    assign hold_load[c] = port_valid && !port_drop && port_column[c] && !hold_valid[c];
    assign hold_push[c] = hold_valid[c] && slice_ready[2 * c + 32'(hold_south[c])];

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        hold_valid[c] <= 1'b0;
        slice_valid[2 * c] <= 1'b0;
        slice_valid[2 * c + 1] <= 1'b0;
      end else begin
        hold_valid[c] <= hold_load[c] || (hold_valid[c] && !hold_push[c]);
        slice_valid[2 * c] <= hold_push[c] && !hold_south[c];
        slice_valid[2 * c + 1] <= hold_push[c] && hold_south[c];
      end
    end

    trf_clock_gate u_hold_gate (
      .clk       (core_clk),
      .enable    (hold_load[c]),
      .test_mode (test_mode),
      .gclk      (hold_clk[c])
    );

    logic [trf_pkg::DESC_W-1:0] data;
    logic                       south;

    always_ff @(posedge hold_clk[c]) begin
      data <= port_data;
      south <= port_slice[0];
    end

    assign hold_data[c] = data;
    assign hold_south[c] = south;

    trf_clock_gate u_push_gate (
      .clk       (core_clk),
      .enable    (hold_valid[c]),
      .test_mode (test_mode),
      .gclk      (push_clk[c])
    );

    logic [trf_pkg::DESC_W-1:0] pushed;

    always_ff @(posedge push_clk[c]) begin
      pushed <= hold_data[c];
    end

    assign push_data[c] = pushed;

    assign slice_data[2 * c] = push_data[c];
    assign slice_data[2 * c + 1] = push_data[c];
  end

  // slices with a descriptor on its way
  always_comb begin
    target = '0;
    if (port_valid && !port_drop) begin
      target[port_slice] = 1'b1;
    end
    for (int c = 0; c < NUM_COLUMNS; c++) begin
      if (hold_valid[c]) begin
        target[2 * c + 32'(hold_south[c])] = 1'b1;
      end
    end
  end

  // DESC_DROPPED, saturating
  trf_clock_gate u_count_gate (
    .clk       (core_clk),
    .enable    (port_valid || !rst_n),
    .test_mode (test_mode),
    .gclk      (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!rst_n) begin
      dropped <= '0;
    end else if (port_valid && port_drop && dropped != '1) begin
      dropped <= dropped + 1'b1;
    end
  end

endmodule
