// Fetcher top level: the slices in two rows along the spine, and the top's own units between
// them and the ports. Slice s sits in column s/2, counted from the west, in the north row when
// s is even. Every signal into or out of a slice passes a register in its column, except the
// payload: columns 0 and 1 share the first stage of the payload merge, in column 1, and the
// last column's beats go straight into the payload port register.
module trf_top #(
  parameter int NUM_SLICES = trf_pkg::NUM_SLICES
) (
  input  logic                       core_clk,
  input  logic                       fabric_clk,
  input  logic                       core_rst_n,
  input  logic                       fabric_rst_n,
  input  logic                       test_mode,
  input  logic                       scan_en,
  input  logic [trf_pkg::TOP_SCAN_CHAINS-1:0] scan_in,
  output logic [trf_pkg::TOP_SCAN_CHAINS-1:0] scan_out,

  input  logic                       cpl_valid,
  input  logic [31:0]                cpl_hdr,
  input  logic [511:0]               cpl_data,

  output logic                       rreq_valid,
  output logic [95:0]                rreq_data,
  input  logic                       rreq_ready,

  input  logic                       desc_valid,
  input  logic [127:0]               desc_data,
  output logic                       desc_ready,

  output logic                       pay_valid,
  output logic [511:0]               pay_data,
  output logic [9:0]                 pay_qp,
  output logic                       pay_sop,
  output logic                       pay_eop,
  output logic [6:0]                 pay_bytes,
  output logic                       pay_err,
  input  logic                       pay_ready,

  input  logic [543:0]               dma_in,
  output logic [543:0]               dma_out,

  input  logic                       ahb_hsel,
  input  logic [15:0]                ahb_haddr,
  input  logic [1:0]                 ahb_htrans,
  input  logic                       ahb_hwrite,
  input  logic [2:0]                 ahb_hsize,
  input  logic [31:0]                ahb_hwdata,
  input  logic                       ahb_hready,
  output logic                       ahb_hreadyout,
  output logic                       ahb_hresp,
  output logic [31:0]                ahb_hrdata
);

  localparam int NUM_COLUMNS = NUM_SLICES / 2;
  localparam int PAY_STAGES = NUM_COLUMNS - 1;
  localparam int LATE_FIRST = 6;
  localparam int LATE_SLICES = NUM_SLICES - LATE_FIRST;
  localparam int AHEAD_W = 4;
  localparam int ACTIVE_HOLD = 16;
  // edges from a ready window flop to the landing of the slice's push; the slice registers
  // pay_ready before it steers its output queue, so payload lands one edge later than requests
  localparam int PAY_LANDING_DELAY = 3;
  localparam int RREQ_LANDING_DELAY = 2;

  // resets and clocks
  logic                  active_rst_n;
  logic                  regs_rst_n;
  logic                  rreq_port_rst_n;
  logic                  tag_pool_rst_n;
  logic                  cpl_steer_rst_n;
  logic                  pay_port_rst_n;
  logic                  desc_steer_rst_n;
  logic [NUM_COLUMNS-1:0] io_rst_n;
  logic [NUM_COLUMNS-1:0] rreq_merge_rst_n;
  logic [PAY_STAGES-1:0] pay_merge_rst_n;
  logic [NUM_SLICES-1:0] clock_rst_n;
  logic                  fabric_rst_sync_n;
  logic                  fabric_rst_early_n;
  logic                  core_running;
  logic [NUM_SLICES-1:0] slice_rst_n;
  logic [NUM_SLICES-1:0] slice_clk;
  logic [NUM_SLICES-1:0] slice_busy;
  logic [NUM_SLICES-1:0] slice_send;
  logic                  active;
  logic [4:0]            active_hold;
  logic                  active_trigger;
  logic                  active_enable;
  logic                  clk;

  // slice ports
  logic [NUM_SLICES-1:0] s_desc_valid;
  logic [trf_pkg::DESC_W-1:0]     s_desc_data [NUM_SLICES];
  logic [NUM_SLICES-1:0] s_desc_ready;
  logic [NUM_SLICES-1:0] s_desc_busy;
  logic [NUM_SLICES-1:0] s_rreq_valid;
  logic [trf_pkg::RREQ_W-1:0]     s_rreq_data [NUM_SLICES];
  logic [NUM_SLICES-1:0] s_rreq_ready;
  logic [NUM_SLICES-1:0] s_rreq_gnt;
  logic [7:0]            s_rreq_tag [NUM_SLICES];
  logic [NUM_SLICES-1:0] s_cpl_valid;
  logic [8:0]            s_cpl_hdr [NUM_SLICES];
  logic [511:0]          s_cpl_data [NUM_SLICES];
  logic [NUM_SLICES-1:0] s_tagfree_valid;
  logic [7:0]            s_tagfree_tag [NUM_SLICES];
  logic [NUM_SLICES-1:0] s_pay_valid;
  logic [511:0]          s_pay_data [NUM_SLICES];
  logic [6:0]            s_pay_qp [NUM_SLICES];
  logic [NUM_SLICES-1:0] s_pay_sop;
  logic [NUM_SLICES-1:0] s_pay_eop;
  logic [6:0]            s_pay_bytes [NUM_SLICES];
  logic [NUM_SLICES-1:0] s_pay_err;
  logic [NUM_SLICES-1:0] s_pay_ready;
  logic [NUM_SLICES-1:0] s_cfg_valid;
  logic                  s_cfg_write [NUM_SLICES];
  logic [8:0]            s_cfg_addr [NUM_SLICES];
  logic [15:0]           s_cfg_wdata [NUM_SLICES];
  logic [1:0]            s_cfg_mrrs [NUM_SLICES];
  logic [NUM_SLICES-1:0] s_cfg_ack;
  logic [NUM_SLICES-1:0] s_cfg_err;
  logic [15:0]           s_cfg_rdata [NUM_SLICES];
  logic [trf_pkg::SLICE_SCAN_CHAINS-1:0] s_scan_out [NUM_SLICES];

  // slot chains
  logic [AHEAD_W-1:0]    column_busy [NUM_COLUMNS];
  logic [AHEAD_W-1:0]    west_busy [NUM_COLUMNS];
  logic [NUM_SLICES-1:0] cpl_sent;
  logic [NUM_SLICES-1:0] slot_cpl;
  logic [NUM_SLICES-1:0] slot_turn;
  logic [NUM_SLICES-1:0] slot_fresh;
  logic [NUM_SLICES-1:0] slot_offer;
  logic [NUM_SLICES-1:0] pay_offer [PAY_STAGES];
  logic [NUM_SLICES-1:0] stage_offer [PAY_STAGES];
  logic [AHEAD_W-1:0]    pay_east [PAY_STAGES];
  logic [NUM_SLICES-1:0] window_sent [2];
  logic [NUM_SLICES-1:0] dry;
  logic [4:0]            dry_age [NUM_SLICES];
  logic                  pay_stop;
  logic                  pay_pending;
  logic [PAY_STAGES:0]   pay_blocked;
  logic [PAY_STAGES:0]   pay_reserved;
  logic [PAY_STAGES:0]   pay_loading;
  logic [PAY_STAGES:0]   pay_chain_valid;
  logic [trf_pkg::PAY_BUS_W-1:0]  pay_chain_data [PAY_STAGES+1];
  logic [trf_pkg::PAY_BUS_W-1:0]  pay_local [NUM_SLICES];
  logic                  rreq_stop;
  logic                  rreq_pending;
  logic [NUM_COLUMNS:0]  rreq_blocked;
  logic [NUM_COLUMNS:0]  rreq_reserved;
  logic [NUM_COLUMNS:0]  rreq_loading;
  logic [NUM_COLUMNS:0]  rreq_chain_valid;
  logic [trf_pkg::RREQ_BUS_W-1:0] rreq_chain_data [NUM_COLUMNS+1];
  logic [trf_pkg::RREQ_BUS_W-1:0] rreq_local [NUM_SLICES];

  // tags and grants
  logic                  want_tag;
  logic                  request_waiting_next;
  logic [2:0]            take_slice;
  logic                  tag_available;
  logic [7:0]            free_tag;
  logic                  quarantine_done;
  logic [8:0]            tags_in_use;
  logic                  tags_active;
  logic                  grant_valid;
  logic [2:0]            grant_slice;
  logic [7:0]            grant_tag;
  logic                  return_coming;
  logic [NUM_SLICES-1:0] return_valid;
  logic [7:0]            return_tag [NUM_SLICES];

  // completions and descriptors
  logic [7:0]            lookup_tag;
  logic                  lookup_in_use;
  logic [2:0]            lookup_slice;
  logic                  cpl_port_valid;
  logic [31:0]           cpl_dropped;
  logic [31:0]           cpl_errors;
  logic [NUM_SLICES-1:0] desc_target;
  logic [31:0]           desc_dropped;

  // registers
  logic                  reg_req;
  logic [15:0]           reg_addr;
  logic                  reg_write;
  logic [31:0]           reg_wdata;
  logic                  reg_ack;
  logic                  reg_active;
  logic [31:0]           reg_rdata;
  logic                  reg_err;
  logic                  cfg_issue;
  logic [2:0]            cfg_slice;
  logic                  cfg_write;
  logic [8:0]            cfg_addr;
  logic [15:0]           cfg_wdata;
  logic [NUM_SLICES-1:0] cfg_pending;
  logic [NUM_COLUMNS-1:0] cfg_done;
  logic [NUM_COLUMNS-1:0] cfg_done_err;
  logic [15:0]           cfg_done_rdata [NUM_COLUMNS];
  logic                  cfg_any_done;
  logic                  cfg_any_err;
  logic [15:0]           cfg_any_rdata;
  logic [1:0]            mrrs;
  logic [15:0]           quarantine;

  logic                  unused;

  // scan chains are stitched in the flow
  assign scan_out = '0;

  // resets
  trf_top_reset #(
    .NUM_SLICES (NUM_SLICES)
  ) u_reset (
    .core_clk           (core_clk),
    .fabric_clk         (fabric_clk),
    .core_rst_n         (core_rst_n),
    .fabric_rst_n       (fabric_rst_n),
    .test_mode          (test_mode),
    .active_rst_n       (active_rst_n),
    .regs_rst_n         (regs_rst_n),
    .rreq_port_rst_n    (rreq_port_rst_n),
    .tag_pool_rst_n     (tag_pool_rst_n),
    .cpl_steer_rst_n    (cpl_steer_rst_n),
    .pay_port_rst_n     (pay_port_rst_n),
    .desc_steer_rst_n   (desc_steer_rst_n),
    .io_rst_n           (io_rst_n),
    .rreq_merge_rst_n   (rreq_merge_rst_n),
    .pay_merge_rst_n    (pay_merge_rst_n),
    .clock_rst_n        (clock_rst_n),
    .slice_rst_n        (slice_rst_n),
    .fabric_rst_sync_n  (fabric_rst_sync_n),
    .fabric_rst_early_n (fabric_rst_early_n),
    .core_running       (core_running)
  );

  // Clock of the top's control logic. It runs in reset, while a slice is busy or a tag is in
  // use, from the edge that takes a completion beat, while a port holds a beat, and for
  // ACTIVE_HOLD cycles after that so the slot chains drain. The completion port's valid flop
  // opens the gate itself in the cycle after it takes a beat, so cpl_valid does not have to
  // reach the active flop across the spine in its own cycle.
  assign active_trigger = (|slice_busy) || tags_active || cpl_port_valid || pay_pending
                          || rreq_pending;
  assign active_enable = active || cpl_port_valid;

  always_ff @(posedge core_clk) begin
    if (!active_rst_n) begin
      active <= 1'b1;
      active_hold <= 5'(ACTIVE_HOLD);
    end else begin
      if (active_trigger) begin
        active_hold <= 5'(ACTIVE_HOLD);
      end else if (active_hold != 5'd0) begin
        active_hold <= active_hold - 1'b1;
      end
      active <= active_trigger || (active_hold != 5'd0);
    end
  end

  trf_clock_gate u_active_gate (
    .clk       (core_clk),
    .enable    (active_enable),
    .test_mode (test_mode),
    .gclk      (clk)
  );

  // receive DMA bus
  trf_dma_pipe u_dma (
    .core_clk (core_clk),
    .dma_in   (dma_in),
    .dma_out  (dma_out)
  );

  // busy slices per column, and those west of each column
  always_comb begin
    for (int c = 0; c < NUM_COLUMNS; c++) begin
      column_busy[c] = AHEAD_W'(slice_busy[2 * c]) + AHEAD_W'(slice_busy[2 * c + 1]);
    end
    for (int c = 0; c < NUM_COLUMNS; c++) begin
      west_busy[c] = '0;
      for (int other = 0; other < c; other++) begin
        west_busy[c] = west_busy[c] + column_busy[other];
      end
    end
  end

  // Payload offers. A completion beat writes its slice's reorder buffer two cycles after the
  // slice's cpl_valid, and the drain reads nothing in that cycle, so a window decided then
  // would find no new beat. The merge therefore passes that slice's turn to the other busy
  // slices. We decide the offers of every slice for one slot at once, with the completion two
  // cycles ahead of the decision of the slice's own stage, and the slot's vector then moves east
  // with it, a cycle a stage. Otherwise a slice passed for a slot in the first stage and one
  // passed for it a cycle later in the second can leave the slot to nobody, which happened at
  // every switch of the host's bursts from a west to an east slice.
  always_comb begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      if (s < 4) begin
        slot_cpl[s] = cpl_sent[s];
      end else if (s < 6) begin
        slot_cpl[s] = s_cpl_valid[s];
      end else begin
        slot_cpl[s] = 1'b0;
      end
    end
  end

  assign slot_turn = slice_busy & ~slot_cpl;

  // A slice whose window came back empty has no beat ready, and it is left out of the offers
  // for up to 31 cycles or until it pushes a beat, as long as another slice is offered.
  always_ff @(posedge clk) begin
    window_sent[0] <= s_pay_ready;
    window_sent[1] <= window_sent[0];
  end

  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_dry
    always_ff @(posedge clk) begin
      if (!pay_port_rst_n) begin
        dry[s] <= 1'b0;
      end else if (window_sent[1][s] && !s_pay_valid[s]) begin
        dry[s] <= 1'b1;
      end else if (s_pay_valid[s] || dry_age[s] == 5'd31) begin
        dry[s] <= 1'b0;
      end
    end

    // The age is cleared while the slice is not dry, not held. A held age synthesized to reset
    // logic in which a flop's output and its inverse cancel, which four-state simulation cannot
    // resolve, and the unknown age reached pay_valid after reset.
    always_ff @(posedge clk) begin
      if (!pay_port_rst_n || !dry[s] || window_sent[1][s]) begin
        dry_age[s] <= '0;
      end else begin
        dry_age[s] <= dry_age[s] + 1'b1;
      end
    end
  end

  assign slot_fresh = slot_turn & ~dry;
  assign slot_offer = (|slot_fresh) ? slot_fresh : ((|slot_turn) ? slot_turn : slice_busy);

  // With eight slices the vector is formed a cycle before the cpl_valid of the third stage's
  // slices, when their completion is only the tag lookup's result, late in its cycle at the west
  // end. We register the vector also as it would be with each of those slices passed, and the
  // slice's cpl_valid, which is that result registered, picks one in the first stage's cycle.
  if (LATE_SLICES > 0) begin : g_late
    logic [NUM_SLICES-1:0] late_offer [LATE_SLICES];

    for (genvar i = 0; i < LATE_SLICES; i++) begin : g_case
      logic [NUM_SLICES-1:0] turn;
      logic [NUM_SLICES-1:0] fresh;
      logic [NUM_SLICES-1:0] offer;

      assign turn = slot_turn & ~(NUM_SLICES'(1) << (LATE_FIRST + i));
      assign fresh = turn & ~dry;
      assign offer = (|fresh) ? fresh : ((|turn) ? turn : slice_busy);

      always_ff @(posedge clk) begin
        if (!pay_port_rst_n) begin
          late_offer[i] <= '1;
        end else begin
          late_offer[i] <= offer;
        end
      end
    end

    always_comb begin
      stage_offer[0] = pay_offer[0];
      for (int i = 0; i < LATE_SLICES; i++) begin
        if (s_cpl_valid[LATE_FIRST + i]) begin
          stage_offer[0] = late_offer[i];
        end
      end
    end
  end else begin : g_early
    assign stage_offer[0] = pay_offer[0];
  end

  for (genvar k = 1; k < PAY_STAGES; k++) begin : g_stage_offer
    assign stage_offer[k] = pay_offer[k];
  end

  always_ff @(posedge clk) begin
    if (!pay_port_rst_n) begin
      cpl_sent <= '0;
      for (int k = 0; k < PAY_STAGES; k++) begin
        pay_offer[k] <= '1;
      end
    end else begin
      cpl_sent <= s_cpl_valid;
      pay_offer[0] <= slot_offer;
      for (int k = 1; k < PAY_STAGES; k++) begin
        pay_offer[k] <= stage_offer[k - 1];
      end
    end
  end

  // offered slices east of each stage
  always_comb begin
    for (int k = 0; k < PAY_STAGES; k++) begin
      pay_east[k] = '0;
      for (int s = 2 * k + 4; s < NUM_SLICES; s++) begin
        pay_east[k] = pay_east[k] + AHEAD_W'(stage_offer[k][s]);
      end
    end
  end

  // Payload merge, west to east. The first stage takes the four slices of columns 0 and 1, and
  // the last one feeds the port register without a register of its own.
  assign pay_blocked[0] = pay_stop;
  assign pay_reserved[0] = 1'b0;
  assign pay_loading[0] = 1'b0;
  assign pay_chain_valid[0] = 1'b0;
  assign pay_chain_data[0] = '0;

  for (genvar k = 0; k < PAY_STAGES; k++) begin : g_pay_merge
    localparam int FIRST = (k == 0) ? 0 : 2 * k + 2;
    localparam int LOCALS = (k == 0) ? 4 : 2;

    logic [trf_pkg::PAY_BUS_W-1:0] local_data [LOCALS];

    for (genvar i = 0; i < LOCALS; i++) begin : g_local
      assign local_data[i] = pay_local[FIRST + i];
    end

    trf_slot_merge #(
      .WIDTH         (trf_pkg::PAY_BUS_W),
      .AHEAD_W       (AHEAD_W),
      .LANDING_DELAY (PAY_LANDING_DELAY),
      .LOCALS        (LOCALS),
      .OUT_REGISTER  (k < PAY_STAGES - 1)
    ) u_merge (
      .clk            (clk),
      .rst_n          (pay_merge_rst_n[k]),
      .test_mode      (test_mode),
      .local_busy     (stage_offer[k][FIRST +: LOCALS]),
      .ahead_busy     (pay_east[k]),
      .chain_blocked  (pay_blocked[k]),
      .chain_reserved (pay_reserved[k]),
      .chain_valid    (pay_chain_valid[k]),
      .chain_data     (pay_chain_data[k]),
      .window         (s_pay_ready[FIRST +: LOCALS]),
      .local_valid    (s_pay_valid[FIRST +: LOCALS]),
      .local_data     (local_data),
      .out_blocked    (pay_blocked[k + 1]),
      .out_reserved   (pay_reserved[k + 1]),
      .out_loading    (pay_loading[k + 1]),
      .out_valid      (pay_chain_valid[k + 1]),
      .out_data       (pay_chain_data[k + 1])
    );
  end

  trf_pay_port #(
    .CHAIN_REGISTERS (PAY_STAGES - 1),
    .LANDING_DELAY   (PAY_LANDING_DELAY)
  ) u_pay_port (
    .clk        (clk),
    .rst_n      (pay_port_rst_n),
    .test_mode  (test_mode),
    .in_loading (pay_loading[PAY_STAGES]),
    .in_valid   (pay_chain_valid[PAY_STAGES]),
    .in_data    (pay_chain_data[PAY_STAGES]),
    .stop       (pay_stop),
    .pending    (pay_pending),
    .pay_valid  (pay_valid),
    .pay_data   (pay_data),
    .pay_qp     (pay_qp),
    .pay_sop    (pay_sop),
    .pay_eop    (pay_eop),
    .pay_bytes  (pay_bytes),
    .pay_err    (pay_err),
    .pay_ready  (pay_ready)
  );

  // read-request merge, east to west
  assign rreq_blocked[NUM_COLUMNS] = rreq_stop;
  assign rreq_reserved[NUM_COLUMNS] = 1'b0;
  assign rreq_loading[NUM_COLUMNS] = 1'b0;
  assign rreq_chain_valid[NUM_COLUMNS] = 1'b0;
  assign rreq_chain_data[NUM_COLUMNS] = '0;

  for (genvar c = 0; c < NUM_COLUMNS; c++) begin : g_rreq_merge
    trf_slot_merge #(
      .WIDTH         (trf_pkg::RREQ_BUS_W),
      .AHEAD_W       (AHEAD_W),
      .LANDING_DELAY (RREQ_LANDING_DELAY)
    ) u_merge (
      .clk            (clk),
      .rst_n          (rreq_merge_rst_n[c]),
      .test_mode      (test_mode),
      .local_busy     (slice_busy[2 * c +: 2]),
      .ahead_busy     (west_busy[c]),
      .chain_blocked  (rreq_blocked[c + 1]),
      .chain_reserved (rreq_reserved[c + 1]),
      .chain_valid    (rreq_chain_valid[c + 1]),
      .chain_data     (rreq_chain_data[c + 1]),
      .window         (s_rreq_ready[2 * c +: 2]),
      .local_valid    (s_rreq_valid[2 * c +: 2]),
      .local_data     ('{rreq_local[2 * c], rreq_local[2 * c + 1]}),
      .out_blocked    (rreq_blocked[c]),
      .out_reserved   (rreq_reserved[c]),
      .out_loading    (rreq_loading[c]),
      .out_valid      (rreq_chain_valid[c]),
      .out_data       (rreq_chain_data[c])
    );
  end

  trf_rreq_port #(
    .NUM_COLUMNS   (NUM_COLUMNS),
    .LANDING_DELAY (RREQ_LANDING_DELAY)
  ) u_rreq_port (
    .clk             (clk),
    .rst_n           (rreq_port_rst_n),
    .test_mode       (test_mode),
    .in_loading      (rreq_loading[0]),
    .in_valid        (rreq_chain_valid[0]),
    .in_data         (rreq_chain_data[0]),
    .stop            (rreq_stop),
    .pending         (rreq_pending),
    .waiting_next    (request_waiting_next),
    .tag_available   (tag_available),
    .tag             (free_tag),
    .quarantine_done (quarantine_done),
    .want_tag        (want_tag),
    .take_slice      (take_slice),
    .grant_valid     (grant_valid),
    .grant_slice     (grant_slice),
    .grant_tag       (grant_tag),
    .rreq_valid      (rreq_valid),
    .rreq_data       (rreq_data),
    .rreq_ready      (rreq_ready)
  );

  // tag pool
  assign return_coming = |s_tagfree_valid;

  trf_tag_pool #(
    .NUM_SLICES (NUM_SLICES)
  ) u_tag_pool (
    .clk             (clk),
    .core_clk        (core_clk),
    .rst_n           (tag_pool_rst_n),
    .test_mode       (test_mode),
    .want            (want_tag),
    .waiting_next    (request_waiting_next),
    .take_slice      (take_slice),
    .tag_available   (tag_available),
    .tag             (free_tag),
    .return_coming   (return_coming),
    .return_valid    (return_valid),
    .return_tag      (return_tag),
    .lookup_tag      (lookup_tag),
    .lookup_in_use   (lookup_in_use),
    .lookup_slice    (lookup_slice),
    .quarantine      (quarantine),
    .quarantine_done (quarantine_done),
    .tags_in_use     (tags_in_use),
    .tags_active     (tags_active)
  );

  // completion steering
  trf_cpl_steer #(
    .NUM_SLICES (NUM_SLICES)
  ) u_cpl_steer (
    .core_clk      (core_clk),
    .clk           (clk),
    .rst_n         (cpl_steer_rst_n),
    .test_mode     (test_mode),
    .cpl_valid     (cpl_valid),
    .cpl_hdr       (cpl_hdr[8:0]),
    .cpl_data      (cpl_data),
    .tags_active   (tags_active),
    .lookup_tag    (lookup_tag),
    .lookup_in_use (lookup_in_use),
    .lookup_slice  (lookup_slice),
    .port_valid    (cpl_port_valid),
    .slice_valid   (s_cpl_valid),
    .slice_hdr     (s_cpl_hdr),
    .slice_data    (s_cpl_data),
    .dropped       (cpl_dropped),
    .errors        (cpl_errors)
  );

  // descriptor steering
  trf_desc_steer #(
    .NUM_SLICES (NUM_SLICES)
  ) u_desc_steer (
    .core_clk    (core_clk),
    .rst_n       (desc_steer_rst_n),
    .test_mode   (test_mode),
    .desc_valid  (desc_valid),
    .desc_data   (desc_data[89:0]),
    .desc_ready  (desc_ready),
    .slice_ready (s_desc_ready),
    .slice_valid (s_desc_valid),
    .slice_data  (s_desc_data),
    .target      (desc_target),
    .dropped     (desc_dropped)
  );

  // registers
  trf_ahb_slave u_ahb (
    .fabric_clk    (fabric_clk),
    .rst_n         (fabric_rst_sync_n),
    .rst_early_n   (fabric_rst_early_n),
    .core_running  (core_running),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .req           (reg_req),
    .req_addr      (reg_addr),
    .req_write     (reg_write),
    .req_wdata     (reg_wdata),
    .ack           (reg_ack),
    .active        (reg_active),
    .ack_rdata     (reg_rdata),
    .ack_err       (reg_err)
  );

  assign cfg_any_done = |cfg_done;
  assign cfg_any_err = |cfg_done_err;

  always_comb begin
    cfg_any_rdata = '0;
    for (int c = 0; c < NUM_COLUMNS; c++) begin
      cfg_any_rdata = cfg_any_rdata | cfg_done_rdata[c];
    end
  end

  trf_regs #(
    .NUM_SLICES (NUM_SLICES)
  ) u_regs (
    .core_clk       (core_clk),
    .rst_n          (regs_rst_n),
    .req            (reg_req),
    .req_addr       (reg_addr),
    .req_write      (reg_write),
    .req_wdata      (reg_wdata),
    .ack            (reg_ack),
    .active         (reg_active),
    .ack_rdata      (reg_rdata),
    .ack_err        (reg_err),
    .cfg_issue      (cfg_issue),
    .cfg_slice      (cfg_slice),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_pending    (cfg_pending),
    .cfg_done       (cfg_any_done),
    .cfg_done_err   (cfg_any_err),
    .cfg_done_rdata (cfg_any_rdata),
    .dropped        (cpl_dropped),
    .cpl_errors     (cpl_errors),
    .desc_dropped   (desc_dropped),
    .tags_in_use    (tags_in_use),
    .mrrs           (mrrs),
    .quarantine     (quarantine)
  );

  // columns and slices
  for (genvar c = 0; c < NUM_COLUMNS; c++) begin : g_column
    logic [1:0]  gnt;
    logic [7:0]  tag;
    logic [1:0]  cfg_valid;
    logic        cfg_write_col;
    logic [8:0]  cfg_addr_col;
    logic [15:0] cfg_wdata_col;
    logic [1:0]  mrrs_col;
    logic [1:0]  back_valid;
    logic [7:0]  back_tag [2];

    trf_column_io #(
      .COLUMN (c)
    ) u_io (
      .core_clk        (core_clk),
      .clk             (clk),
      .rst_n           (io_rst_n[c]),
      .grant_valid     (grant_valid),
      .grant_slice     (grant_slice),
      .grant_tag       (grant_tag),
      .slice_gnt       (gnt),
      .slice_tag       (tag),
      .tagfree_valid   (s_tagfree_valid[2 * c +: 2]),
      .tagfree_tag     ('{s_tagfree_tag[2 * c], s_tagfree_tag[2 * c + 1]}),
      .return_valid    (back_valid),
      .return_tag      (back_tag),
      .cfg_issue       (cfg_issue),
      .cfg_slice       (cfg_slice),
      .cfg_write       (cfg_write),
      .cfg_addr        (cfg_addr),
      .cfg_wdata       (cfg_wdata),
      .mrrs            (mrrs),
      .slice_cfg_valid (cfg_valid),
      .slice_cfg_write (cfg_write_col),
      .slice_cfg_addr  (cfg_addr_col),
      .slice_cfg_wdata (cfg_wdata_col),
      .slice_mrrs      (mrrs_col),
      .cfg_ack         (s_cfg_ack[2 * c +: 2]),
      .cfg_err         (s_cfg_err[2 * c +: 2]),
      .cfg_rdata       ('{s_cfg_rdata[2 * c], s_cfg_rdata[2 * c + 1]}),
      .done            (cfg_done[c]),
      .done_err        (cfg_done_err[c]),
      .done_rdata      (cfg_done_rdata[c])
    );

    for (genvar i = 0; i < 2; i++) begin : g_row
      assign s_rreq_gnt[2 * c + i] = gnt[i];
      assign s_rreq_tag[2 * c + i] = tag;
      assign return_valid[2 * c + i] = back_valid[i];
      assign return_tag[2 * c + i] = back_tag[i];
      assign s_cfg_valid[2 * c + i] = cfg_valid[i];
      assign s_cfg_write[2 * c + i] = cfg_write_col;
      assign s_cfg_addr[2 * c + i] = cfg_addr_col;
      assign s_cfg_wdata[2 * c + i] = cfg_wdata_col;
      assign s_cfg_mrrs[2 * c + i] = mrrs_col;
    end
  end

  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_slice
    assign slice_send[s] = desc_target[s] || cfg_pending[s]
                           || (grant_valid && (grant_slice == 3'(s)));

    trf_slice_clock u_clock (
      .core_clk   (core_clk),
      .rst_n      (clock_rst_n[s]),
      .test_mode  (test_mode),
      .slice_busy (s_desc_busy[s]),
      .send       (slice_send[s]),
      .send_late  (s_cpl_valid[s]),
      .busy       (slice_busy[s]),
      .slice_clk  (slice_clk[s])
    );

    assign pay_local[s] = {3'(s), s_pay_qp[s], s_pay_sop[s], s_pay_eop[s], s_pay_bytes[s],
                           s_pay_err[s], s_pay_data[s]};
    assign rreq_local[s] = {3'(s), s_rreq_data[s]};

    trf_slice u_slice (
      .core_clk      (slice_clk[s]),
      .rst_n         (slice_rst_n[s]),
      .test_mode     (test_mode),
      .scan_en       (scan_en),
      .scan_in       (scan_in[s * trf_pkg::SLICE_SCAN_CHAINS +: trf_pkg::SLICE_SCAN_CHAINS]),
      .scan_out      (s_scan_out[s]),
      .desc_valid    (s_desc_valid[s]),
      .desc_data     (s_desc_data[s]),
      .desc_ready    (s_desc_ready[s]),
      .desc_busy     (s_desc_busy[s]),
      .rreq_valid    (s_rreq_valid[s]),
      .rreq_data     (s_rreq_data[s]),
      .rreq_ready    (s_rreq_ready[s]),
      .rreq_gnt      (s_rreq_gnt[s]),
      .rreq_tag      (s_rreq_tag[s]),
      .cpl_valid     (s_cpl_valid[s]),
      .cpl_hdr       (s_cpl_hdr[s]),
      .cpl_data      (s_cpl_data[s]),
      .tagfree_valid (s_tagfree_valid[s]),
      .tagfree_tag   (s_tagfree_tag[s]),
      .pay_valid     (s_pay_valid[s]),
      .pay_data      (s_pay_data[s]),
      .pay_qp        (s_pay_qp[s]),
      .pay_sop       (s_pay_sop[s]),
      .pay_eop       (s_pay_eop[s]),
      .pay_bytes     (s_pay_bytes[s]),
      .pay_err       (s_pay_err[s]),
      .pay_ready     (s_pay_ready[s]),
      .cfg_valid     (s_cfg_valid[s]),
      .cfg_write     (s_cfg_write[s]),
      .cfg_addr      (s_cfg_addr[s]),
      .cfg_wdata     (s_cfg_wdata[s]),
      .cfg_mrrs      (s_cfg_mrrs[s]),
      .cfg_ack       (s_cfg_ack[s]),
      .cfg_err       (s_cfg_err[s]),
      .cfg_rdata     (s_cfg_rdata[s])
    );
  end

  // Reserved port bits, the top's own scan inputs and the slices' chain outputs have no
  // function until the flow stitches the chains.
  always_comb begin
    unused = ^{desc_data[127:90], cpl_hdr[31:9], scan_in, pay_blocked[PAY_STAGES],
               pay_reserved[PAY_STAGES], pay_loading[PAY_STAGES-1:0], rreq_blocked[0],
               rreq_reserved[0], rreq_loading[NUM_COLUMNS:1]};
    for (int s = 0; s < NUM_SLICES; s++) begin
      unused = unused ^ (^s_scan_out[s]);
    end
  end

endmodule
