// Slot reservation: a read of n windows takes n reorder slots, first from its QP's own
// minimum and then from the shared pool. The decision is one cycle (compare the QP's
// use with its minimum and the pool, select), on operands sampled a cycle or two earlier;
// between decisions slots are only released, so the sample is on the safe side. The
// sample follows the QP that the issue sequence looks up, which is the requesting QP
// while a request is open. The take and every release then pass one read-modify-write
// pipeline over the use table, which counts the exact pool share of each. The sample
// shares the tables' one read port with that pipeline and follows its writes. A request
// on the own minimum alone is refused if it needs the pool. SLOT_MIN accesses are served
// here.
module trf_slot_reservation
  import trf_pkg::*;
(
  input  logic       core_clk,
  input  logic       rst_n,
  input  logic       test_mode,

  input  logic       req,
  input  logic [6:0] req_qp,
  input  logic [3:0] req_windows,
  input  logic       req_own,
  input  logic [6:0] sample_qp,
  output logic       grant,
  output logic       refuse,

  input  logic       release_valid,
  input  logic [6:0] release_qp,
  input  logic [1:0] release_count,

  input  logic       cfg_start,
  input  logic       cfg_write,
  input  logic [6:0] cfg_qp,
  input  logic [3:0] cfg_data,
  output logic       cfg_done,
  output logic       cfg_refused,
  output logic [3:0] cfg_rdata,

  output logic       pool_low,
  output logic [QPS_PER_SLICE-1:0] own_room,

  output logic       busy
);

  typedef enum logic [2:0] {
    IDLE,
    WAIT,
    BUSY,
    ACK,
    CFG_SAMPLE,
    CFG_CHECK,
    CFG_APPLY
  } state_t;

  state_t     state;
  state_t     state_next;

  logic       cfg_pending;
  logic       cfg_is_write;
  logic [6:0] cfg_key;
  logic [3:0] cfg_value;

  logic [8:0] slot_used [QPS_PER_SLICE];
  logic [3:0] slot_min  [QPS_PER_SLICE];
  logic [QPS_PER_SLICE-1:0] port_select;
  logic [QPS_PER_SLICE-1:0] used_select;
  logic [QPS_PER_SLICE-1:0] min_select;
  logic [QPS_PER_SLICE-1:0] used_clk;
  logic [QPS_PER_SLICE-1:0] min_clk;
  logic [8:0] used_data;
  logic [3:0] min_data;
  logic       min_write;
  logic       clear;
  logic [6:0] port_qp;
  logic [8:0] port_used;
  logic [3:0] port_min;
  logic [8:0] pool_free;
  logic [7:0] min_sum;
  logic [7:0] zero_count;

  logic [6:0] wanted_key;
  logic [6:0] sample_key;
  logic [6:0] sample_key_next;
  logic [8:0] sample_used_next;
  logic [3:0] sample_min_next;
  logic [8:0] sample_used;
  logic [3:0] sample_min;
  logic [3:0] pool_estimate;
  logic [6:0] estimate_key;

  logic       decide;
  logic       fire;

  logic       take_valid;
  logic [6:0] take_qp;
  logic [3:0] take_windows;

  logic       rel_valid;
  logic [6:0] rel_qp;
  logic [1:0] rel_count;

  logic       read_valid;
  logic       read_take;
  logic [6:0] read_qp;
  logic [3:0] read_amount;

  logic       update_valid;
  logic       update_take;
  logic [6:0] update_qp;
  logic [3:0] update_amount;
  logic [8:0] update_used;
  logic [3:0] update_min;
  logic [8:0] update_new;
  logic [9:0] update_excess;
  logic [1:0] credit;

  logic       count_valid;
  logic       count_take;
  logic [1:0] count_credit;
  logic [3:0] count_pool;

  logic       check_refused;
  logic [8:0] check_sum;
  logic [7:0] check_zero;
  logic [3:0] check_old;
  logic       apply;
  logic [3:0] apply_old;
  logic [3:0] apply_new;
  logic       adjust_valid;
  logic [3:0] adjust_old;
  logic [3:0] adjust_new;

  logic signed [10:0] pool_delta;

  logic       update_room;
  logic       adjust_changed;
  logic       recent_valid;
  logic [6:0] recent_qp;
  logic       room_refused;
  logic [QPS_PER_SLICE-1:0] refuse_select;

  // own minimum first, then the pool
  function automatic logic [3:0] pool_part(input logic [8:0] used, input logic [3:0] minimum,
                                           input logic [3:0] windows);
    logic [3:0] own_free;
    own_free = (used[8:4] == 5'd0 && used[3:0] < minimum) ? minimum - used[3:0] : 4'd0;
    return (windows > own_free) ? windows - own_free : 4'd0;
  endfunction

  // latched register access
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      cfg_pending <= 1'b0;
    end else if (cfg_start) begin
      cfg_pending <= 1'b1;
    end else if (state == CFG_APPLY) begin
      cfg_pending <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (cfg_start) begin
      cfg_is_write <= cfg_write;
      cfg_key <= cfg_qp;
      cfg_value <= cfg_data;
    end
  end

  // One read port serves the events and the sample, events first. The sample keeps
  // the QP it was read for and follows every write to it, so it is exact while that
  // QP stays selected.
  always_comb begin
    case (state)
      CFG_SAMPLE, CFG_CHECK, CFG_APPLY: wanted_key = cfg_key;
      default: wanted_key = sample_qp;
    endcase
  end

  assign port_qp = read_valid ? read_qp : wanted_key;

  always_comb begin
    port_select = '0;
    port_select[port_qp] = 1'b1;
    port_used = '0;
    port_min = '0;
    for (int q = 0; q < QPS_PER_SLICE; q++) begin
      port_used |= slot_used[q] & {9{port_select[q]}};
      port_min |= slot_min[q] & {4{port_select[q]}};
    end
  end

  always_comb begin
    sample_key_next = sample_key;
    sample_used_next = sample_used;
    sample_min_next = sample_min;
    if (!read_valid) begin
      sample_key_next = wanted_key;
      sample_used_next = port_used;
      sample_min_next = port_min;
    end
    if (update_valid && update_qp == sample_key_next) begin
      sample_used_next = update_new;
    end
    if (min_write && cfg_key == sample_key_next) begin
      sample_min_next = cfg_value;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      sample_key <= '0;
      sample_used <= '0;
      sample_min <= '0;
    end else begin
      sample_key <= sample_key_next;
      sample_used <= sample_used_next;
      sample_min <= sample_min_next;
    end
  end

  // The request's windows are valid a cycle before the request, so the estimate is
  // ready when it comes.
  always_ff @(posedge core_clk) begin
    pool_estimate <= pool_part(sample_used, sample_min, req_windows);
    estimate_key <= sample_key;
  end

  // decision
  assign decide = req && (estimate_key == req_qp)
                  && ((state == IDLE && !cfg_pending) || state == WAIT);
  assign fire = decide && ({5'd0, pool_estimate} <= pool_free) && !(req_own && pool_estimate != 4'd0);

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (cfg_pending) begin
          state_next = CFG_SAMPLE;
        end else if (decide) begin
          state_next = fire ? BUSY : ACK;
        end else if (req) begin
          state_next = WAIT;
        end
      end
      WAIT: begin
        if (decide) begin
          state_next = fire ? BUSY : ACK;
        end
      end
      BUSY: begin
        if (!take_valid && !(update_valid && update_take) && !count_take) begin
          state_next = IDLE;
        end
      end
      ACK: begin
        if (!req) begin
          state_next = IDLE;
        end
      end
      CFG_SAMPLE: begin
        if (sample_key == cfg_key) begin
          state_next = CFG_CHECK;
        end
      end
      CFG_CHECK: begin
        state_next = CFG_APPLY;
      end
      CFG_APPLY: begin
        state_next = IDLE;
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      state <= IDLE;
      grant <= 1'b0;
      refuse <= 1'b0;
    end else begin
      state <= state_next;
      grant <= fire;
      refuse <= decide && !fire;
    end
  end

  // Take and release events share one read-modify-write pipeline over the use
  // table. A release goes first and a take waits in its register.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      take_valid <= 1'b0;
      rel_valid <= 1'b0;
    end else begin
      take_valid <= fire || (take_valid && rel_valid);
      rel_valid <= release_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (fire) begin
      take_qp <= req_qp;
      take_windows <= req_windows;
    end
  end

  always_ff @(posedge core_clk) begin
    rel_qp <= release_qp;
    rel_count <= release_count;
  end

  assign read_valid = rel_valid || take_valid;
  assign read_take = !rel_valid;
  assign read_qp = rel_valid ? rel_qp : take_qp;
  assign read_amount = rel_valid ? {2'd0, rel_count} : take_windows;

  // table read, forwarded from the write in flight
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= read_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    update_take <= read_take;
    update_qp <= read_qp;
    update_amount <= read_amount;
    update_used <= (update_valid && update_qp == read_qp) ? update_new : port_used;
    update_min <= port_min;
  end

  // new use, and the pool share of the event
  assign update_new = update_take ? update_used + {5'd0, update_amount}
                                  : update_used - {5'd0, update_amount};

  assign update_excess = {1'b0, update_used} - {6'd0, update_min};

  always_comb begin
    if (update_used <= {5'd0, update_min}) begin
      credit = 2'd0;
    end else if (update_excess == 10'd1) begin
      credit = 2'd1;
    end else begin
      credit = update_amount[1:0];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      count_valid <= 1'b0;
      count_take <= 1'b0;
      count_credit <= '0;
      count_pool <= '0;
    end else begin
      count_valid <= update_valid;
      count_take <= update_valid && update_take;
      count_credit <= (update_valid && !update_take) ? credit : 2'd0;
      count_pool <= (update_valid && update_take)
                    ? pool_part(update_used, update_min, update_amount) : 4'd0;
    end
  end

  // Each word has its own gate, enabled by the decoded write from registered
  // signals, so the tables need no hold muxes. A registered copy of the reset clears
  // every word, so no word samples rst_n on a gated edge.
  always_ff @(posedge core_clk) begin
    clear <= !rst_n;
  end

  assign used_data = clear ? 9'd0 : update_new;
  assign min_data = clear ? 4'd0 : cfg_value;

  always_comb begin
    used_select = '0;
    used_select[update_qp] = update_valid;
    min_select = '0;
    min_select[cfg_key] = min_write;
  end

  for (genvar q = 0; q < QPS_PER_SLICE; q++) begin : gen_word
    trf_clock_gate u_used_gate (
      .clk       (core_clk),
      .enable    (used_select[q] | clear),
      .test_mode (test_mode),
      .gclk      (used_clk[q])
    );

    trf_clock_gate u_min_gate (
      .clk       (core_clk),
      .enable    (min_select[q] | clear),
      .test_mode (test_mode),
      .gclk      (min_clk[q])
    );

    logic [8:0] used;
    logic [3:0] minimum;

    always_ff @(posedge used_clk[q]) begin
      used <= used_data;
    end

    always_ff @(posedge min_clk[q]) begin
      minimum <= min_data;
    end

    assign slot_used[q] = used;
    assign slot_min[q] = minimum;
  end

  // minimum write checks
  always_ff @(posedge core_clk) begin
    if (state == CFG_CHECK) begin
      check_old <= sample_min;
      check_sum <= {1'b0, min_sum} - {5'd0, sample_min} + {5'd0, cfg_value};
      check_zero <= zero_count - {7'd0, sample_min == 4'd0} + {7'd0, cfg_value == 4'd0};
      check_refused <= ((sample_used != 9'd0) && (cfg_value != sample_min))
                       || ((cfg_value > sample_min)
                           && ({5'd0, 4'(cfg_value - sample_min)} > pool_free));
    end
  end

  assign apply = (state == CFG_APPLY) && cfg_is_write
                 && !check_refused && ({1'b0, check_sum} + {2'd0, check_zero} <= 10'd248);
  assign apply_old = check_old;
  assign apply_new = cfg_value;

  // the minimum reaches its word in the cycle after the check, with the pool
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      min_sum <= '0;
      zero_count <= 8'(QPS_PER_SLICE);
      adjust_valid <= 1'b0;
    end else begin
      adjust_valid <= apply;
      if (apply) begin
        min_sum <= check_sum[7:0];
        zero_count <= check_zero;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    adjust_old <= apply_old;
    adjust_new <= apply_new;
  end

  // shared pool
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      pool_low <= 1'b0;
    end else begin
      pool_low <= pool_free < 9'd8;
    end
  end

  always_comb begin
    pool_delta = signed'({9'd0, count_credit}) - signed'({7'd0, count_pool});
    if (adjust_valid) begin
      pool_delta = pool_delta + signed'({7'd0, adjust_old}) - signed'({7'd0, adjust_new});
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      pool_free <= 9'(NUM_SLOTS);
    end else begin
      pool_free <= 9'(signed'({2'b0, pool_free}) + pool_delta);
    end
  end

  // access response
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      cfg_done <= 1'b0;
      cfg_refused <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_done <= (state == CFG_APPLY);
      cfg_refused <= (state == CFG_APPLY) && cfg_is_write && !apply;
      cfg_rdata <= (state == CFG_APPLY && !cfg_is_write) ? check_old : 4'd0;
    end
  end

  assign min_write = adjust_valid;

  // Own room: the QP has slots of its own minimum free. A refusal on the own minimum
  // clears the flag until the QP's use or minimum changes again. The decision saw the use
  // of two cycles before, so a refusal leaves the flag alone if a write to that QP came
  // since.
  assign update_room = update_new < {5'd0, update_min};
  assign adjust_changed = adjust_old != adjust_new;
  assign room_refused = decide && !fire && req_own
                        && !(recent_valid && recent_qp == req_qp);

  always_ff @(posedge core_clk) begin
    recent_valid <= update_valid;
    recent_qp <= update_qp;
  end

  always_comb begin
    refuse_select = '0;
    refuse_select[req_qp] = room_refused;
  end

  always_ff @(posedge core_clk) begin
    for (int q = 0; q < QPS_PER_SLICE; q++) begin
      if (clear) begin
        own_room[q] <= 1'b0;
      end else if (used_select[q]) begin
        own_room[q] <= update_room;
      end else if (min_select[q] && adjust_changed) begin
        own_room[q] <= adjust_new != 4'd0;
      end else if (refuse_select[q]) begin
        own_room[q] <= 1'b0;
      end
    end
  end

  assign busy = (state != IDLE) || read_valid || update_valid || count_valid || adjust_valid;

endmodule
