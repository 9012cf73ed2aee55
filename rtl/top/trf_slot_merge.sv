// One stage of a chained merge. Slots move along the chain one stage a cycle, and a
// reservation bit for each slot runs LANDING_DELAY cycles ahead of it. A stage that claims a free
// reservation opens one of its slices' ready windows for a single cycle, and the slice's push
// lands in this stage exactly as the free slot passes, so the chain never stalls and no beat
// waits in the stage. Of every (local + ahead) free slots the stage claims as many as it has
// busy slices and passes the rest to the busy slices ahead of it, which gives every busy slice
// the same share when the port at the end of the chain throttles. The port stops the chain only
// at its head, by marking new slots blocked, so every stage sees the same sequence of free
// slots. A stage serves two or four slices, and the last stage of a chain may leave its output
// unregistered for the port register to take.
module trf_slot_merge #(
  parameter int WIDTH = 8,
  parameter int AHEAD_W = 4,
  parameter int LANDING_DELAY = 2,
  parameter int LOCALS = 2,
  parameter bit OUT_REGISTER = 1'b1
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,

  input  logic [LOCALS-1:0]  local_busy,
  input  logic [AHEAD_W-1:0] ahead_busy,

  input  logic               chain_blocked,
  input  logic               chain_reserved,
  input  logic               chain_valid,
  input  logic [WIDTH-1:0]   chain_data,

  output logic [LOCALS-1:0]  window,
  input  logic [LOCALS-1:0]  local_valid,
  input  logic [WIDTH-1:0]   local_data [LOCALS],

  output logic               out_blocked,
  output logic               out_reserved,
  output logic               out_loading,
  output logic               out_valid,
  output logic [WIDTH-1:0]   out_data
);

  localparam int COUNT_W = $clog2(LOCALS + 1);
  localparam int LOADING_STAGES = OUT_REGISTER ? LANDING_DELAY - 1 : LANDING_DELAY - 2;

  logic [COUNT_W-1:0]   local_count;
  logic [AHEAD_W:0]     share;
  logic [AHEAD_W:0]     turn;
  logic [AHEAD_W:0]     turn_now;
  logic [AHEAD_W:0]     turn_next;
  logic                 free_slot;
  logic                 claim;
  logic [LOCALS-1:0]    pick;
  logic [LOCALS-1:0]    arrive_pipe [LANDING_DELAY];
  logic [LOADING_STAGES-1:0] loading_pipe;
  logic [LOCALS-1:0]    arrive;
  logic                 arrive_claim;
  logic                 arrive_valid;
  logic [WIDTH-1:0]     arrive_data;

  if (LOADING_STAGES < 1) begin : g_check
    $error("an unregistered stage needs a landing delay of 3 or more");
  end

  // weighted turn over free slots
  always_comb begin
    local_count = '0;
    for (int i = 0; i < LOCALS; i++) begin
      local_count = local_count + COUNT_W'(local_busy[i]);
    end
  end

  assign share = (AHEAD_W + 1)'(local_count) + {1'b0, ahead_busy};
  assign turn_now = (turn < share) ? turn : '0;
  assign turn_next = turn_now + 1'b1;
  assign free_slot = !chain_blocked && !chain_reserved && (local_count != '0);
  assign claim = free_slot && (turn_now < (AHEAD_W + 1)'(local_count));

  // the busy slice whose turn it is, counted among the busy ones from slice 0
  always_comb begin
    logic [COUNT_W-1:0] earlier;
    pick = '0;
    earlier = '0;
    for (int i = 0; i < LOCALS; i++) begin
      pick[i] = claim && local_busy[i] && ((AHEAD_W + 1)'(earlier) == turn_now);
      earlier = earlier + COUNT_W'(local_busy[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn <= '0;
    end else if (free_slot) begin
      turn <= (turn_next >= share) ? '0 : turn_next;
    end
  end

  // Reservation, window and landing. A window flop set at edge t lets the slice push in the
  // cycle after it, so the beat lands at edge t + LANDING_DELAY, which is 2 for a slice that
  // follows the push rule exactly.
  assign arrive = arrive_pipe[LANDING_DELAY-1];
  assign arrive_claim = |arrive;

  // Loading runs a cycle ahead of the stage's output. Without the output register the next
  // register takes the landing in its own cycle, so it is told one cycle earlier still.
  assign out_loading = loading_pipe[LOADING_STAGES-1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window <= '0;
      out_blocked <= 1'b0;
      out_reserved <= 1'b0;
      loading_pipe <= '0;
      for (int i = 0; i < LANDING_DELAY; i++) begin
        arrive_pipe[i] <= '0;
      end
    end else begin
      window <= pick;
      out_blocked <= chain_blocked;
      out_reserved <= chain_reserved || claim;
      loading_pipe[0] <= out_reserved;
      arrive_pipe[0] <= pick;
      for (int i = 1; i < LOADING_STAGES; i++) begin
        loading_pipe[i] <= loading_pipe[i - 1];
      end
      for (int i = 1; i < LANDING_DELAY; i++) begin
        arrive_pipe[i] <= arrive_pipe[i - 1];
      end
    end
  end

  // landing: a one-hot AND-OR of the arriving slice, or the chain
  always_comb begin
    arrive_valid = |(arrive & local_valid);
    arrive_data = chain_data & {WIDTH{!arrive_claim}};
    for (int i = 0; i < LOCALS; i++) begin
      arrive_data = arrive_data | (local_data[i] & {WIDTH{arrive[i]}});
    end
  end

`ifndef SYNTHESIS
  // A push outside its window, or a claimed slot that arrives full, would lose a beat. From a
  // random start these flops and the slices' hold anything until a reset has reached them, and
  // the synchronizer's start state can pass a short false pulse, so the checks wait for a reset
  // of four cycles at least.
  logic reset_seen;

  trf_reset_wait u_reset_wait (
    .clk        (clk),
    .rst_n      (rst_n),
    .reset_seen (reset_seen)
  );

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert ((local_valid & ~arrive) == '0);
      assert (!arrive_claim || !chain_valid);
    end
  end
`endif

  if (OUT_REGISTER) begin : g_register
    logic data_clk;
    logic landing_valid;

    assign landing_valid = arrive_claim ? arrive_valid : chain_valid;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        out_valid <= 1'b0;
      end else begin
        out_valid <= landing_valid;
      end
    end

    // A claimed slot often lands empty, when the slice had no beat for its window. The register
    // then keeps its beat, because the stale output of that slice would otherwise run down the
    // spine in every such cycle. The landing's valid comes late from the slice, so it goes into
    // the gate enable, which reaches a few gate copies, rather than into a load enable on every
    // data flop.
    trf_clock_gate u_data_gate (
      .clk       (clk),
      .enable    (out_loading && landing_valid),
      .test_mode (test_mode),
      .gclk      (data_clk)
    );

    always_ff @(posedge data_clk) begin
      out_data <= arrive_data;
    end
  end else begin : g_through
    logic unused;

    assign unused = test_mode;
    assign out_valid = arrive_claim ? arrive_valid : chain_valid;
    assign out_data = arrive_data;
  end

endmodule
