// One column of a chained merge. Slots move along the chain one column a cycle, and a
// reservation bit for each slot runs LANDING_DELAY cycles ahead of it. A column that claims a free
// reservation opens one of its slices' ready windows for a single cycle, and the slice's push
// lands in this column's register exactly as the free slot passes, so the chain never stalls
// and no beat waits in the column. Of every (local + ahead) free slots the column claims as many
// as it has busy slices and passes the rest to the busy slices ahead of it, which gives every
// busy slice the same share when the port at the end of the chain throttles. The port stops
// the chain only at its head, by marking new slots blocked, so every column sees the same
// sequence of free slots.
module trf_slot_merge #(
  parameter int WIDTH = 8,
  parameter int AHEAD_W = 4,
  parameter int LANDING_DELAY = 2
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,

  input  logic [1:0]         local_busy,
  input  logic [AHEAD_W-1:0] ahead_busy,

  input  logic               chain_blocked,
  input  logic               chain_reserved,
  input  logic               chain_valid,
  input  logic [WIDTH-1:0]   chain_data,

  output logic [1:0]         window,
  input  logic               north_valid,
  input  logic [WIDTH-1:0]   north_data,
  input  logic               south_valid,
  input  logic [WIDTH-1:0]   south_data,

  output logic               out_blocked,
  output logic               out_reserved,
  output logic               out_loading,
  output logic               out_valid,
  output logic [WIDTH-1:0]   out_data
);

  logic [1:0]       local_count;
  logic [AHEAD_W:0] share;
  logic [AHEAD_W:0] turn;
  logic [AHEAD_W:0] turn_now;
  logic [AHEAD_W:0] turn_next;
  logic             free_slot;
  logic             claim;
  logic             pick;
  logic [LANDING_DELAY-1:0] claim_pipe;
  logic [LANDING_DELAY-1:0] pick_pipe;
  logic [LANDING_DELAY-2:0] loading_pipe;
  logic             arrive_claim;
  logic             arrive_pick;
  logic             data_clk;

  // weighted turn over free slots
  assign local_count = {1'b0, local_busy[0]} + {1'b0, local_busy[1]};
  assign share = {{(AHEAD_W - 1){1'b0}}, local_count} + {1'b0, ahead_busy};
  assign turn_now = (turn < share) ? turn : '0;
  assign turn_next = turn_now + 1'b1;
  assign free_slot = !chain_blocked && !chain_reserved && (local_count != 2'd0);
  assign claim = free_slot && (turn_now < {{(AHEAD_W - 1){1'b0}}, local_count});
  assign pick = (local_count == 2'd2) ? turn_now[0] : local_busy[1];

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
  assign arrive_claim = claim_pipe[LANDING_DELAY-1];
  assign arrive_pick = pick_pipe[LANDING_DELAY-1];
  assign out_loading = loading_pipe[LANDING_DELAY-2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window <= '0;
      out_blocked <= 1'b0;
      out_reserved <= 1'b0;
      loading_pipe <= '0;
      claim_pipe <= '0;
      pick_pipe <= '0;
      out_valid <= 1'b0;
    end else begin
      window[0] <= claim && !pick;
      window[1] <= claim && pick;
      out_blocked <= chain_blocked;
      out_reserved <= chain_reserved || claim;
      loading_pipe[0] <= out_reserved;
      claim_pipe[0] <= claim;
      pick_pipe[0] <= pick;
      for (int i = 1; i < LANDING_DELAY - 1; i++) begin
        loading_pipe[i] <= loading_pipe[i - 1];
      end
      for (int i = 1; i < LANDING_DELAY; i++) begin
        claim_pipe[i] <= claim_pipe[i - 1];
        pick_pipe[i] <= pick_pipe[i - 1];
      end
      if (arrive_claim) begin
        out_valid <= arrive_pick ? south_valid : north_valid;
      end else begin
        out_valid <= chain_valid;
      end
    end
  end

  // A push outside its window, or a claimed slot that arrives full, would lose a beat.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!north_valid || (arrive_claim && !arrive_pick));
      assert (!south_valid || (arrive_claim && arrive_pick));
      assert (!arrive_claim || !chain_valid);
    end
  end

  // stage register
  trf_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (out_loading),
    .test_mode (test_mode),
    .gclk      (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (arrive_claim) begin
      out_data <= arrive_pick ? south_data : north_data;
    end else begin
      out_data <= chain_data;
    end
  end

endmodule
