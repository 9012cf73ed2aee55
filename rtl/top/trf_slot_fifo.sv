// Queue at the end of a slot chain. Each entry has its own clock gate, which is opened one
// cycle ahead from the chain's loading flag and the write pointer, while the owner says that a
// beat may be pushed in the next cycle.
module trf_slot_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8,
  localparam int PTR_W = $clog2(DEPTH),
  localparam int COUNT_W = $clog2(DEPTH + 1)
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic               in_loading,
  input  logic               push_possible,
  input  logic               push,
  input  logic [WIDTH-1:0]   push_data,
  input  logic               pop,
  output logic               empty,
  output logic [COUNT_W-1:0] count_next,
  output logic [WIDTH-1:0]   head
);

  logic [COUNT_W-1:0] count;
  logic [PTR_W-1:0] write_ptr;
  logic [PTR_W-1:0] write_ptr_next;
  logic [PTR_W-1:0] read_ptr;
  logic [DEPTH-1:0] write_enable;
  logic [DEPTH-1:0] entry_clk;
  logic [WIDTH-1:0] entry [DEPTH];

  function automatic logic [PTR_W-1:0] advance(input logic [PTR_W-1:0] ptr);
    return (ptr == PTR_W'(DEPTH - 1)) ? '0 : ptr + 1'b1;
  endfunction

  assign empty = (count == '0);
  assign head = entry[read_ptr];
  assign write_ptr_next = push ? advance(write_ptr) : write_ptr;
  assign count_next = count + COUNT_W'(push) - COUNT_W'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
      write_enable <= '0;
    end else begin
      write_ptr <= write_ptr_next;
      if (pop) begin
        read_ptr <= advance(read_ptr);
      end
      count <= count_next;
      for (int i = 0; i < DEPTH; i++) begin
        write_enable[i] <= in_loading && push_possible && (write_ptr_next == PTR_W'(i));
      end
    end
  end

`ifndef SYNTHESIS
  // The chain cannot stall, so a push into a full queue would lose a beat. The checks wait for
  // a reset of four cycles, since a random start can pass a short false pulse.
  logic reset_seen;

  trf_reset_wait u_reset_wait (
    .clk        (clk),
    .rst_n      (rst_n),
    .reset_seen (reset_seen)
  );

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!push || pop || count != COUNT_W'(DEPTH));
      assert (!push || write_enable[write_ptr]);
    end
  end
`endif

  // entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    trf_clock_gate u_gate (
      .clk       (clk),
      .enable    (write_enable[i]),
      .test_mode (test_mode),
      .gclk      (entry_clk[i])
    );

    logic [WIDTH-1:0] value;

    always_ff @(posedge entry_clk[i]) begin
      value <= push_data;
    end

    assign entry[i] = value;
  end

endmodule
