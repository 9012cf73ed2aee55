// Self-checking testbench of the tag-recycling read fetcher

// wait for a condition of the bench's own state, polled every core cycle
`define TRF_TB_WAIT(condition, limit, what) \
  begin \
    longint wait_start; \
    wait_start = cycle; \
    while (!(condition)) begin \
      if (cycle - wait_start > longint'(limit)) begin \
        fail("timeout", what); \
        break; \
      end \
      @(posedge core_clk); \
    end \
  end

module trf_tb;
  import trf_tb_pkg::*;

  // minimum reset lengths
  parameter int CORE_RESET_CYCLES = 256;
  parameter int FABRIC_RESET_CYCLES = 128;

  // outputs may still move this many cycles after a core reset is applied
  localparam int RESET_GREY_CYCLES = 12;

  // register map
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CONFIG = 16'h0004;
  localparam logic [15:0] REG_MRRS = 16'h0008;
  localparam logic [15:0] REG_QUARANTINE = 16'h000C;
  localparam logic [15:0] REG_DROPPED = 16'h0010;
  localparam logic [15:0] REG_CPL_ERRORS = 16'h0014;
  localparam logic [15:0] REG_MIN_REFUSED = 16'h0018;
  localparam logic [15:0] REG_DESC_DROPPED = 16'h001C;
  localparam logic [15:0] REG_TAGS_IN_USE = 16'h0020;
  localparam int QUANTUM = 0;
  localparam int TAG_QUOTA = 1;
  localparam int SLOT_MIN = 2;
  localparam logic [31:0] ID_VALUE = 32'h5452_4601;
  localparam logic [2:0] WORD = 3'b010;

  // clocks and resets
  logic core_clk;
  logic fabric_clk;
  logic core_rst_n;
  logic fabric_rst_n;
  real core_period_ns;
  real fabric_period_ns;

  // ports
  logic         cpl_valid;
  logic [31:0]  cpl_hdr;
  logic [511:0] cpl_data;
  logic         rreq_valid;
  logic [95:0]  rreq_data;
  logic         rreq_ready;
  logic         desc_valid;
  logic [127:0] desc_data;
  logic         desc_ready;
  logic         pay_valid;
  logic [511:0] pay_data;
  logic [9:0]   pay_qp;
  logic         pay_sop;
  logic         pay_eop;
  logic [6:0]   pay_bytes;
  logic         pay_err;
  logic         pay_ready;
  logic [543:0] dma_in;
  logic [543:0] dma_out;
  logic         ahb_hsel;
  logic [15:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;

  trf_top dut (
    .core_clk      (core_clk),
    .fabric_clk    (fabric_clk),
    .core_rst_n    (core_rst_n),
    .fabric_rst_n  (fabric_rst_n),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      (),
    .cpl_valid     (cpl_valid),
    .cpl_hdr       (cpl_hdr),
    .cpl_data      (cpl_data),
    .rreq_valid    (rreq_valid),
    .rreq_data     (rreq_data),
    .rreq_ready    (rreq_ready),
    .desc_valid    (desc_valid),
    .desc_data     (desc_data),
    .desc_ready    (desc_ready),
    .pay_valid     (pay_valid),
    .pay_data      (pay_data),
    .pay_qp        (pay_qp),
    .pay_sop       (pay_sop),
    .pay_eop       (pay_eop),
    .pay_bytes     (pay_bytes),
    .pay_err       (pay_err),
    .pay_ready     (pay_ready),
    .dma_in        (dma_in),
    .dma_out       (dma_out),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata)
  );

  trf_tb_ahb u_ahb (
    .fabric_clk   (fabric_clk),
    .fabric_rst_n (fabric_rst_n),
    .hsel         (ahb_hsel),
    .haddr        (ahb_haddr),
    .htrans       (ahb_htrans),
    .hwrite       (ahb_hwrite),
    .hsize        (ahb_hsize),
    .hwdata       (ahb_hwdata),
    .hready       (ahb_hready),
    .hreadyout    (ahb_hreadyout),
    .hresp        (ahb_hresp),
    .hrdata       (ahb_hrdata)
  );

  trf_tb_dma u_dma (
    .core_clk (core_clk),
    .dma_in   (dma_in),
    .dma_out  (dma_out)
  );

  trf_model model;
  string test;
  int seed;
  int status_interval;
  int warmup_cycles;
  int window_cycles;
  int oldest_percent;
  real latency_ns;
  int num_slices;
  longint cycle;
  longint max_cycles;
  longint stall_cycles;
  bit watchdog_paused;

  // core reset state as the bench applied it
  bit core_resetting;
  longint core_reset_cycle;
  int min_refused_expected;

  // descriptor source
  typedef struct {
    logic [127:0] data;
    longint not_before;
    int slice;
  } send_entry_t;

  send_entry_t send_queue[$];
  int queued_for_slice[MAX_SLICES];
  longint queued_bytes_qp[MAX_QPS];

  // traffic generator
  bit gen_on;
  bit gen_slice[MAX_SLICES];
  int gen_qps;
  int gen_qp_base;
  int gen_backlog;
  int gen_qp_backlog_bytes;
  int gen_len_min;
  int gen_len_max;
  int gen_len_step;
  int gen_align;
  int gen_interval;
  longint gen_next_cycle;
  int gen_next_slice;
  longint gen_count;

  // port throttles, in percent of cycles ready
  int pay_ready_percent;
  int rreq_ready_percent;

  // QPs of the read requests and payload beats in port order, while tracing
  bit rreq_tracing;
  int rreq_trace[$];
  bit pay_tracing;
  int pay_trace[$];

  // handshake hold checks
  bit rreq_waiting;
  logic [95:0] rreq_waiting_data;
  bit pay_waiting;
  logic [511:0] pay_waiting_data;
  logic [20:0] pay_waiting_side;
  longint first_pay_cycle;

  // clocks
  initial begin
    core_clk = 1'b0;
    fabric_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 1.25;
    end
    if (!$value$plusargs("fabric_ns=%f", fabric_period_ns)) begin
      fabric_period_ns = 2.0 * core_period_ns;
    end

    // Each fabric edge is moved to the core_clk falling edge of the core cycle in which it falls.
    // The logic samples on rising edges only, so the order of the two clocks' edges, which is all
    // that a zero-delay simulation sees, stays that of the stated period, and no flop samples in
    // the time step in which the other clock launches. The simulation then has two time steps a
    // core cycle instead of up to four, which halves the time of a run at an odd fabric period.
    fork
      forever begin
        #(core_period_ns / 2.0);
        core_clk = ~core_clk;
      end
      begin
        real ideal_ns;
        real edge_ns;
        real last_ns;
        ideal_ns = 0.0;
        last_ns = 0.0;
        forever begin
          ideal_ns += fabric_period_ns / 2.0;
          edge_ns = core_period_ns * $floor((ideal_ns - core_period_ns / 2.0) / core_period_ns + 1.0);
          if (edge_ns <= last_ns) begin
            edge_ns = last_ns + core_period_ns;
          end
          last_ns = edge_ns;
          #(edge_ns - $realtime);
          fabric_clk = ~fabric_clk;
          if (fabric_clk) begin
            fabric_rise_ns = $realtime;
          end
        end
      end
    join_none
  end

  // settings
  initial begin
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    if (!$value$plusargs("latency_ns=%f", latency_ns)) begin
      latency_ns = -1.0;
    end
    if (!$value$plusargs("warmup=%d", warmup_cycles)) begin
      warmup_cycles = 2500;
    end
    if (!$value$plusargs("window=%d", window_cycles)) begin
      window_cycles = 2500;
    end
    if (!$value$plusargs("oldest=%d", oldest_percent)) begin
      oldest_percent = 85;
    end
    if (!$value$plusargs("status=%d", status_interval)) begin
      status_interval = 0;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    model = new();
    cycle = 0;
    current_cycle = 0;
    max_cycles = 400_000;
    stall_cycles = 6000;
    watchdog_paused = 1'b0;
    core_resetting = 1'b1;
    core_reset_cycle = 0;
    min_refused_expected = 0;
    gen_on = 1'b0;
    gen_qps = 4;
    gen_qp_base = 0;
    gen_backlog = 8;
    gen_qp_backlog_bytes = 0;
    gen_len_min = 512;
    gen_len_max = 4096;
    gen_len_step = 64;
    gen_align = 64;
    gen_interval = 0;
    gen_next_cycle = 0;
    gen_next_slice = 0;
    gen_count = 0;
    for (int s = 0; s < MAX_SLICES; s++) begin
      gen_slice[s] = 1'b0;
      queued_for_slice[s] = 0;
    end
    pay_ready_percent = 100;
    rreq_ready_percent = 100;
    rreq_tracing = 1'b0;
    pay_tracing = 1'b0;
    rreq_waiting = 1'b0;
    pay_waiting = 1'b0;
    rreq_waiting_data = '0;
    pay_waiting_data = '0;
    pay_waiting_side = '0;
    first_pay_cycle = -1;
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    cpl_valid = 1'b0;
    cpl_hdr = '0;
    cpl_data = '0;
    rreq_ready = 1'b1;
    desc_valid = 1'b0;
    desc_data = '0;
    pay_ready = 1'b1;
  end

  // per-cycle monitors and drivers

  function automatic logic [127:0] make_descriptor(int qp, logic [63:0] address, int length);
    logic [127:0] data;
    data = '0;
    data[63:0] = address;
    data[79:64] = 16'(length);
    data[89:80] = 10'(qp);
    data[127:90] = {6'($urandom), 32'($urandom)};
    return data;
  endfunction

  function automatic logic [63:0] random_address(int align);
    logic [63:0] address;
    address = {1'b0, 31'($urandom), 32'($urandom)};
    if (align > 1) begin
      address = address & ~(64'(align) - 64'd1);
    end
    return address;
  endfunction

  function automatic void send(int qp, logic [63:0] address, int length, longint not_before);
    send_entry_t entry;
    entry.data = make_descriptor(qp, address, length);
    entry.not_before = not_before;
    entry.slice = (qp / QPS_PER_SLICE) % MAX_SLICES;
    send_queue.push_back(entry);
    queued_for_slice[entry.slice]++;
    queued_bytes_qp[qp % MAX_QPS] += length;
  endfunction

  // bytes of a QP that are queued or taken but not yet read
  function automatic longint backlog_bytes(int qp);
    return model.unissued_bytes[qp] + queued_bytes_qp[qp];
  endfunction

  function automatic void generate_traffic();
    int slice;
    int qp;
    int length;
    int steps;
    if (!gen_on || send_queue.size() >= 2 || cycle < gen_next_cycle) begin
      return;
    end
    for (int i = 0; i < MAX_SLICES; i++) begin
      slice = (gen_next_slice + i) % MAX_SLICES;
      if (!gen_slice[slice] || slice >= num_slices) begin
        continue;
      end

      // With a per-QP backlog the QP with the fewest bytes not yet read is fed, and a slice's
      // open descriptors are not capped. Otherwise the QP with the fewest open descriptors is.
      qp = slice * QPS_PER_SLICE + gen_qp_base + int'($urandom_range(gen_qps - 1));
      for (int k = 0; k < gen_qps; k++) begin
        int candidate;
        candidate = slice * QPS_PER_SLICE + gen_qp_base + k;
        if (gen_qp_backlog_bytes > 0 ? backlog_bytes(candidate) < backlog_bytes(qp)
                                     : model.payload_queue[candidate].size() < model.payload_queue[qp].size()) begin
          qp = candidate;
        end
      end
      if (gen_qp_backlog_bytes > 0 ? backlog_bytes(qp) < longint'(gen_qp_backlog_bytes)
                                   : model.open_descriptors(slice) + queued_for_slice[slice] < gen_backlog) begin
        gen_next_slice = (slice + 1) % MAX_SLICES;
        steps = (gen_len_max - gen_len_min) / gen_len_step;
        length = gen_len_min + gen_len_step * int'($urandom_range(steps));
        send(qp, random_address(gen_align), length, cycle);
        gen_count++;
        gen_next_cycle = cycle + gen_interval;
        return;
      end
    end
  endfunction

  always @(posedge core_clk) begin
    bit grey;
    bit host_valid;
    logic [31:0] host_header;
    logic [511:0] host_data;

    cycle++;
    current_cycle = cycle;
    grey = core_resetting && cycle <= core_reset_cycle + RESET_GREY_CYCLES;

    // descriptor port
    if (desc_valid && desc_ready) begin
      send_entry_t entry;
      entry = send_queue.pop_front();
      queued_for_slice[entry.slice]--;
      queued_bytes_qp[int'(entry.data[89:80])] -= longint'(entry.data[79:64]);
      if (desc_data != entry.data) begin
        fail("bench", "descriptor port out of step with the send queue");
      end
      if (core_resetting) begin
        if (!grey) begin
          fail("reset", "descriptor taken while the core is in reset");
        end
      end else begin
        model.accept_descriptor(desc_data, cycle);
      end
    end

    // read request port
    if (rreq_valid && rreq_ready) begin
      if (core_resetting) begin
        if (!grey) begin
          fail("reset", "read request while the core is in reset");
        end
        model.accept_read(rreq_data, cycle, 1'b1);
      end else begin
        model.accept_read(rreq_data, cycle, 1'b0);
        if (rreq_tracing) begin
          rreq_trace.push_back(int'(rreq_data[91:82]));
        end
      end
    end
    if (!core_resetting && rreq_waiting && (!rreq_valid || rreq_data != rreq_waiting_data)) begin
      fail("rreq", "request changed or withdrawn before it was taken");
    end
    rreq_waiting = rreq_valid && !rreq_ready && !core_resetting;
    rreq_waiting_data = rreq_data;

    // payload port
    if (pay_valid && pay_ready) begin
      if (first_pay_cycle < 0) begin
        first_pay_cycle = cycle;
      end
      if (core_resetting) begin
        if (!grey) begin
          fail("reset", "payload beat while the core is in reset");
        end
      end else begin
        model.accept_payload(int'(pay_qp), pay_data, pay_sop, pay_eop, int'(pay_bytes), pay_err, cycle);
        if (pay_tracing) begin
          pay_trace.push_back(int'(pay_qp));
        end
      end
    end
    if (!core_resetting && pay_waiting
        && (!pay_valid || pay_data != pay_waiting_data
            || {pay_qp, pay_sop, pay_eop, pay_bytes, pay_err, 1'b0} != pay_waiting_side)) begin
      fail("payload", "beat changed or withdrawn before it was taken");
    end
    pay_waiting = pay_valid && !pay_ready && !core_resetting;
    pay_waiting_data = pay_data;
    pay_waiting_side = {pay_qp, pay_sop, pay_eop, pay_bytes, pay_err, 1'b0};

    // no port moves while the core is in reset
    if (core_resetting && !grey && (desc_ready || rreq_valid || pay_valid)) begin
      fail("reset", $sformatf("desc_ready %0b rreq_valid %0b pay_valid %0b in core reset", desc_ready,
                              rreq_valid, pay_valid));
    end

    // watchdogs
    if (cycle > max_cycles) begin
      fail("watchdog", $sformatf("run passed %0d cycles", max_cycles));
      finish_run();
    end
    if (!watchdog_paused && !core_resetting && !model.idle()
        && cycle - model.last_progress_cycle > stall_cycles) begin
      fail("watchdog", $sformatf("no descriptor, read, completion or payload for %0d cycles", stall_cycles));
      report_open();
      finish_run();
    end
    if (failures > failure_limit) begin
      finish_run();
    end

    // optional status line
    if (status_interval > 0 && cycle % status_interval == 0) begin
      string line;
      line = "";
      for (int s = 0; s < num_slices; s++) begin
        line = {line, $sformatf(" %0d/%0d", model.windows_held[s], model.descriptors_open[s])};
      end
      $display("cycle %0d: %0d tags open, slots/descriptors per slice%s", cycle, model.tags_outstanding, line);
    end

    // drive descriptors
    generate_traffic();
    if (send_queue.size() != 0 && send_queue[0].not_before <= cycle) begin
      desc_valid <= 1'b1;
      desc_data <= send_queue[0].data;
    end else begin
      desc_valid <= 1'b0;
    end

    // drive completions
    host_valid = 1'b0;
    host_header = '0;
    host_data = cpl_data;
    if (!core_resetting) begin
      model.host_beat(cycle, host_valid, host_header, host_data);
    end
    cpl_valid <= host_valid;
    cpl_hdr <= host_header;
    cpl_data <= host_data;

    // throttles
    pay_ready <= pay_ready_percent >= 100 ? 1'b1 : 1'(percent(pay_ready_percent));
    rreq_ready <= rreq_ready_percent >= 100 ? 1'b1 : 1'(percent(rreq_ready_percent));
  end

  // helpers

  task automatic phase(string name);
    $display("%0.3f ns (cycle %0d): %s", $realtime, cycle, name);
  endtask

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  function automatic logic [15:0] qp_register(int qp, int index);
    return 16'h4000 + 16'(16 * qp) + 16'(4 * index);
  endfunction

  task automatic reg_access(logic [15:0] address, logic write, logic [31:0] wdata, logic [2:0] size,
                            output logic [31:0] rdata, output ahb_result_t result);
    u_ahb.access(address, write, wdata, size, rdata, result);
  endtask

  function automatic string result_name(ahb_result_t result);
    case (result)
      AHB_OKAY: return "OKAY";
      AHB_ERROR: return "ERROR";
      AHB_ABORTED: return "aborted";
      default: return "timeout";
    endcase
  endfunction

  task automatic reg_write(logic [15:0] address, logic [31:0] data, ahb_result_t expected = AHB_OKAY);
    logic [31:0] rdata;
    ahb_result_t result;
    if (expected == AHB_OKAY) begin
      relax_checks(address, data);
    end
    reg_access(address, 1'b1, data, WORD, rdata, result);
    if (result != expected) begin
      fail("registers", $sformatf("write 0x%08h to 0x%04h: %s, expected %s", data, address,
                                  result_name(result), result_name(expected)));
    end
    if (result == AHB_OKAY) begin
      note_write(address, data);
    end
  endtask

  task automatic reg_read(logic [15:0] address, output logic [31:0] data,
                          input ahb_result_t expected = AHB_OKAY);
    ahb_result_t result;
    reg_access(address, 1'b0, '0, WORD, data, result);
    if (result != expected) begin
      fail("registers", $sformatf("read of 0x%04h: %s, expected %s", address, result_name(result),
                                  result_name(expected)));
    end
  endtask

  task automatic reg_check(logic [15:0] address, logic [31:0] expected, string name);
    logic [31:0] data;
    reg_read(address, data);
    if (data != expected) begin
      fail("registers", $sformatf("%s (0x%04h) reads 0x%08h, expected 0x%08h", name, address, data, expected));
    end
  endtask

  // A write can take effect in the core before its response returns, so the checks take a laxer
  // setting when the access starts and a stricter one only after it has been answered.
  function automatic void relax_checks(logic [15:0] address, logic [31:0] data);
    int qp;
    int quota;
    if (address == REG_QUARANTINE && int'(data[15:0]) < model.quarantine_cycles) begin
      model.quarantine_cycles = int'(data[15:0]);
    end else if (address >= 16'h4000 && address[3:2] == 2'(TAG_QUOTA)) begin
      qp = int'((address - 16'h4000) >> 4);
      quota = data[7:0] == 8'd0 ? 1 : int'(data[7:0]);
      if (qp < MAX_QPS && quota > model.quota_check[qp]) begin
        model.quota_check[qp] = quota;
      end
    end
  endfunction

  // the bench's copy of the settings that its checks use
  task automatic note_write(logic [15:0] address, logic [31:0] data);
    int qp;
    int quota;
    if (address == REG_MRRS) begin
      model.mrrs_bytes = data[1:0] == 2'd0 ? 128 : data[1:0] == 2'd1 ? 256 : 512;
    end else if (address == REG_QUARANTINE) begin
      model.quarantine_cycles = int'(data[15:0]);
    end else if (address >= 16'h4000) begin
      qp = int'((address - 16'h4000) >> 4);
      if (address[3:2] == 2'(TAG_QUOTA)) begin
        quota = data[7:0] == 8'd0 ? 1 : int'(data[7:0]);
        model.quota_register[qp] = quota;
        if (quota >= model.quota_check[qp]) begin
          model.quota_check[qp] = quota;
        end else begin
          lower_quota_later(qp, quota);
        end
      end else if (address[3:2] == 2'(SLOT_MIN)) begin
        model.slot_min[qp] = int'(data[3:0]);
      end
    end
  endtask

  // Requests already past the scheduler leave under the old quota, so the check takes a lower
  // quota only after they have gone.
  task automatic lower_quota_later(int qp, int quota);
    fork
      begin
        wait_cycles(300);
        if (model.quota_register[qp] == quota) begin
          model.quota_check[qp] = quota;
        end
      end
    join_none
  endtask

  task automatic set_quota(int qp, int quota);
    reg_write(qp_register(qp, TAG_QUOTA), 32'(quota));
  endtask

  // core reset, applied at a random point of the cycle
  task automatic core_reset_assert();
    #(core_period_ns * real'($urandom_range(99)) / 100.0);
    core_rst_n = 1'b0;
    core_resetting = 1'b1;
    core_reset_cycle = cycle;
    min_refused_expected = 0;
    model.core_reset(cycle);
  endtask

  task automatic core_reset_release();
    core_rst_n = 1'b1;
    core_resetting = 1'b0;
    model.release_cycle = cycle;
    rreq_waiting = 1'b0;
    pay_waiting = 1'b0;
  endtask

  task automatic core_reset_pulse(int cycles = CORE_RESET_CYCLES);
    core_reset_assert();
    #(core_period_ns * real'(cycles));
    core_reset_release();
  endtask

  task automatic fabric_reset_pulse(int cycles = FABRIC_RESET_CYCLES);
    #(fabric_period_ns * real'($urandom_range(99)) / 100.0);
    fabric_rst_n = 1'b0;
    #(fabric_period_ns * real'(cycles));
    fabric_rst_n = 1'b1;
  endtask

  task automatic both_reset_pulse();
    #(core_period_ns * real'($urandom_range(99)) / 100.0);
    fabric_rst_n = 1'b0;
    core_reset_assert();
    fork
      begin
        #(core_period_ns * real'(CORE_RESET_CYCLES));
        core_reset_release();
      end
      begin
        #(fabric_period_ns * real'(FABRIC_RESET_CYCLES));
        fabric_rst_n = 1'b1;
      end
    join
  endtask

  // Until the fabric side sees the core out of reset every access gets ERROR, so retry a few times.
  task automatic read_after_core_reset(logic [15:0] address, output logic [31:0] data);
    ahb_result_t result;
    for (int tries = 0; tries < 40; tries++) begin
      reg_access(address, 1'b0, '0, WORD, data, result);
      if (result == AHB_OKAY) begin
        return;
      end
    end
    fail("registers", $sformatf("read of 0x%04h still refused 40 accesses after core reset", address));
  endtask

  task automatic write_after_core_reset(logic [15:0] address, logic [31:0] wdata);
    ahb_result_t result;
    logic [31:0] rdata;
    for (int tries = 0; tries < 40; tries++) begin
      if (address == REG_QUARANTINE) begin
        model.quarantine_cycles = int'(wdata[15:0]);
      end
      reg_access(address, 1'b1, wdata, WORD, rdata, result);
      if (result == AHB_OKAY) begin
        note_write(address, wdata);
        return;
      end
    end
    fail("registers", $sformatf("write to 0x%04h still refused 40 accesses after core reset", address));
  endtask

  // after every core reset: a short quarantine so that traffic can start
  task automatic core_setup(int quarantine = 32);
    write_after_core_reset(REG_QUARANTINE, 32'(quarantine));
  endtask

  task automatic bring_up(int quarantine = 32);
    logic [31:0] data;
    fabric_rst_n = 1'b0;
    core_reset_assert();
    if (core_period_ns * real'(CORE_RESET_CYCLES) > fabric_period_ns * real'(FABRIC_RESET_CYCLES)) begin
      #(core_period_ns * real'(CORE_RESET_CYCLES));
    end else begin
      #(fabric_period_ns * real'(FABRIC_RESET_CYCLES));
    end
    fabric_rst_n = 1'b1;
    #(core_period_ns * real'($urandom_range(7)));
    core_reset_release();
    read_after_core_reset(REG_ID, data);
    if (data != ID_VALUE) begin
      fail("registers", $sformatf("ID reads 0x%08h", data));
    end
    reg_read(REG_CONFIG, data);
    num_slices = int'(data[3:0]);
    if ((num_slices != 6 && num_slices != 8) || data[24:16] != 9'd256 || data[15:4] != 0 || data[31:25] != 0) begin
      fail("registers", $sformatf("CONFIG reads 0x%08h", data));
      num_slices = 8;
    end
    model.num_slices = num_slices;
    core_setup(quarantine);
  endtask

  task automatic wait_drained(int timeout = 60000);
    longint start;
    start = cycle;
    while (cycle - start < timeout) begin
      if (!gen_on && send_queue.size() == 0 && model.idle()) begin
        wait_cycles(20);
        return;
      end
      wait_cycles(1);
    end
    fail("drain", $sformatf("traffic still open after %0d cycles", timeout));
    report_open();
  endtask

  task automatic gen_start(int slices_mask, int qps, int backlog, int len_min, int len_max, int len_step,
                           int align, int interval = 0, int qp_base = 0);
    for (int s = 0; s < MAX_SLICES; s++) begin
      gen_slice[s] = slices_mask[s];
    end
    void'($value$plusargs("qps=%d", qps));
    void'($value$plusargs("backlog=%d", backlog));
    void'($value$plusargs("len_min=%d", len_min));
    void'($value$plusargs("len_max=%d", len_max));
    void'($value$plusargs("align=%d", align));
    gen_qps = qps;
    gen_qp_base = qp_base;
    gen_backlog = backlog;
    gen_len_min = len_min;
    gen_len_max = len_max;
    gen_len_step = len_step;
    gen_align = align;
    gen_interval = interval;
    gen_next_cycle = cycle;
    gen_on = 1'b1;
  endtask

  task automatic gen_stop();
    gen_on = 1'b0;
    gen_qp_backlog_bytes = 0;
  endtask

  function automatic int all_slices();
    return (1 << num_slices) - 1;
  endfunction

  function automatic int latency_from_ns(real ns);
    return int'(ns / core_period_ns + 0.5);
  endfunction

  task automatic host_latency(real ns, int jitter = 4);
    if (latency_ns >= 0.0) begin
      ns = latency_ns;
    end
    model.latency_cycles = latency_from_ns(ns);
    model.jitter_cycles = jitter;
  endtask

  // counters against the reference model
  task automatic check_counters();
    reg_check(REG_DROPPED, 32'(model.dropped_expected), "DROPPED");
    reg_check(REG_CPL_ERRORS, 32'(model.cpl_errors_expected), "CPL_ERRORS");
    reg_check(REG_DESC_DROPPED, 32'(model.desc_dropped_expected), "DESC_DROPPED");
    reg_check(REG_MIN_REFUSED, 32'(min_refused_expected), "MIN_REFUSED");
    reg_check(REG_TAGS_IN_USE, 32'(model.tags_outstanding), "TAGS_IN_USE");
  endtask

  function automatic longint mbps(longint beats, longint cycles);
    return longint'(real'(beats) * 512.0 * 1000.0 / (real'(cycles) * core_period_ns));
  endfunction

  // open work per QP, printed when traffic stops
  function automatic void report_open();
    int shown;
    shown = 0;
    for (int q = 0; q < MAX_QPS && shown < 16; q++) begin
      if (model.payload_queue[q].size() != 0 || model.expected_reads[q].size() != 0 || model.outstanding[q] != 0) begin
        $display("  QP %0d: %0d descriptors open, %0d reads not issued, %0d reads at the host, %0d beats of the oldest sent",
                 q, model.payload_queue[q].size(), model.expected_reads[q].size(), model.outstanding[q],
                 model.payload_queue[q].size() != 0 ? model.payload_queue[q][0].beats_out : 0);
        shown++;
      end
    end
    $display("  %0d descriptors queued at the port, %0d tags open", send_queue.size(), model.tags_outstanding);
  endfunction

  task automatic finish_run();
    $display("run %s: %0d descriptors generated, %0d reads, %0d completion beats, %0d payload beats, %0d cycles",
             test, gen_count, model.rreq_total, model.cpl_beats_total, model.pay_beats_total, cycle);
    $display("since the last core reset: %0d beats dropped, %0d error beats, %0d descriptors dropped, %0d SLOT_MIN writes refused",
             model.dropped_expected, model.cpl_errors_expected, model.desc_dropped_expected, min_refused_expected);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d failed checks", failures);
    end
    $finish;
  endtask

  // runs

  // line rate over a set of slices, measured over a steady window
  task automatic line_rate(int slices_mask, int qps, int backlog, string figure);
    longint start;
    longint completions;
    longint open_sum;
    longint beats;
    longint window_start;
    int jitter;
    int split;
    int floor_mbps;
    jitter = 4;
    split = 25;
    floor_mbps = 0;
    void'($value$plusargs("jitter=%d", jitter));
    void'($value$plusargs("split=%d", split));
    void'($value$plusargs("min_mbps=%d", floor_mbps));
    host_latency(200.0, jitter);
    model.oldest_first_percent = oldest_percent;
    model.split_percent = split;
    gen_start(slices_mask, qps, backlog, 512, 4096, 64, 64);
    void'($value$plusargs("qp_backlog=%d", gen_qp_backlog_bytes));

    // The host answers 200 ns after a request, well inside what the slots and tags of two slices
    // cover. The source offers more than line rate, so reads also queue at the completion port
    // until the tags or slots run out, and the buffers take about 2,500 cycles to settle. The window
    // opens 2,500 cycles after the first payload beat (+warmup) and lasts 2,500 (+window).
    `TRF_TB_WAIT(first_pay_cycle >= 0, 5000, "first payload beat")
    wait_cycles(warmup_cycles);
    window_start = cycle;
    start = model.pay_beats_total;
    completions = model.cpl_beats_total;
    open_sum = 0;
    $display("FIGURE %s_start_ns %0d", figure, longint'($realtime));
    repeat (window_cycles) begin
      wait_cycles(1);
      open_sum += model.tags_outstanding;
    end
    beats = model.pay_beats_total - start;
    $display("window of %0d cycles: %0d completion beats, %0d payload beats, %0.1f reads open on average",
             cycle - window_start, model.cpl_beats_total - completions, beats, real'(open_sum) / real'(window_cycles));
    $display("FIGURE %s_end_ns %0d", figure, longint'($realtime));
    $display("FIGURE %s %0d", figure, mbps(beats, cycle - window_start));
    if (mbps(beats, cycle - window_start) < longint'(floor_mbps)) begin
      fail("throughput", $sformatf("%0d Mb/s on slices 0x%0h, at least %0d expected", mbps(beats, cycle - window_start),
                                   slices_mask, floor_mbps));
    end
    gen_stop();
    wait_drained();
    check_counters();
  endtask

  task automatic run_workload();
    bring_up();
    line_rate(all_slices(), 4, 12, "payload_mbps");
  endtask

  task automatic run_two_slice();
    int mask;
    if (!$value$plusargs("slices=%h", mask)) begin
      mask = 8'b0010_0100;
    end
    bring_up();
    line_rate(mask, 8, 24, "two_slice_payload_mbps");
  endtask

  // a quarter of line rate on two slices: one 512-byte descriptor every 32 cycles, measured over
  // 40 of them
  task automatic run_partial();
    longint start;
    longint window_start;
    bring_up();
    host_latency(200.0, 4);
    gen_start(8'b0000_1001, 4, 16, 512, 512, 64, 64, 32);
    `TRF_TB_WAIT(first_pay_cycle >= 0, 5000, "first payload beat")
    wait_cycles(500);
    window_start = cycle;
    start = model.pay_beats_total;
    wait_cycles(1280);
    $display("FIGURE partial_payload_mbps %0d", mbps(model.pay_beats_total - start, cycle - window_start));
    gen_stop();
    wait_drained();
    check_counters();
  endtask

  task automatic run_idle();
    bring_up();
    wait_cycles(1500);
    if (model.rreq_total != 0 || model.pay_beats_total != 0) begin
      fail("idle", "reads or payload with no descriptor");
    end
  endtask

  // cut points of every MRRS with unaligned starts and ends
  task automatic cuts_phase(int mrrs_code, int descriptors);
    int qp;
    int length;
    logic [63:0] address;
    reg_write(REG_MRRS, 32'(mrrs_code));
    reg_check(REG_MRRS, 32'(mrrs_code), "MRRS");
    for (int i = 0; i < descriptors; i++) begin
      qp = int'($urandom_range(num_slices * QPS_PER_SLICE - 1));
      case ($urandom_range(3))
        0: begin
          length = 1 + (i % 64);
          address = random_address(1);
        end
        1: begin
          length = 2 * int'($urandom_range(1000)) + 1;
          address = random_address(1);
        end
        2: begin
          length = 64 + int'($urandom_range(1500));
          address = random_address(4096) - 64'($urandom_range(1, 700));
        end
        default: begin
          length = 1 + int'($urandom_range(4200));
          address = random_address(1);
        end
      endcase
      send(qp, address, length, cycle);
      if (send_queue.size() > 8) begin
        `TRF_TB_WAIT(send_queue.size() <= 4, 20000, "descriptor port")
      end
    end
    wait_drained();
  endtask

  // Grant write held behind completions case. QP A's sixteen 512-byte reads are held while QP C's
  // reads take the next tags and return them. A's reads then come back as one burst of 128 beats
  // into the slice, and during it QP B's single-window reads are granted C's old tags and answered
  // in the cycle after their requests.
  task automatic cuts_reused_tag();
    int base;
    int qp_a;
    int qp_b;
    int qp_c;
    int reached;
    base = QPS_PER_SLICE;
    qp_a = base + 10;
    qp_b = base + 20;
    qp_c = base + 30;
    host_latency(0.0, 0);
    model.oldest_first_percent = 100;
    model.split_percent = 0;
    model.hold_qp[qp_a] = 1'b1;
    watchdog_paused = 1'b1;
    for (int i = 0; i < 16; i++) begin
      send(qp_a, random_address(512), 512, cycle);
    end
    `TRF_TB_WAIT(model.outstanding[qp_a] == 16, 2000, "reads of QP A")
    for (int i = 0; i < 4; i++) begin
      send(qp_c, random_address(512), 512, cycle);
    end
    `TRF_TB_WAIT(model.payload_queue[qp_c].size() == 0, 2000, "payload of QP C")
    wait_cycles(20);

    model.watch_qp = qp_b;
    model.watched_reads.delete();
    model.answer_at_once = 1'b1;
    model.fresh_missed = 0;
    model.hold_qp[qp_a] = 1'b0;
    for (int i = 0; i < 4; i++) begin
      int offset;
      offset = int'($urandom_range(63));
      send(qp_b, random_address(64) + 64'(offset), 1 + int'($urandom_range(63 - offset)), cycle);
    end
    wait_drained();
    watchdog_paused = 1'b0;
    model.watch_qp = -1;

    // the case needs a read of B on a tag of another QP of the slice, inside a burst of 20 beats
    reached = 0;
    foreach (model.watched_reads[i]) begin
      read_rec read;
      read = model.watched_reads[i];
      $display("QP %0d read on tag %0d, last held by QP %0d, granted after %0d beats in a row with %0d waiting",
               qp_b, read.tag, read.previous_qp, read.streak_at_grant, read.beats_waiting_at_grant);
      if (read.previous_qp >= base && read.previous_qp < base + QPS_PER_SLICE && read.previous_qp != qp_b
          && read.streak_at_grant >= 10 && read.beats_waiting_at_grant >= 10) begin
        reached++;
      end
    end
    if (reached == 0) begin
      fail("bench", "no read took a reused tag inside a completion burst");
    end
    if (model.fresh_missed != 0) begin
      fail("bench", $sformatf("%0d reads were not answered in the cycle after their request", model.fresh_missed));
    end
    model.answer_at_once = 1'b0;
  endtask

  task automatic run_cuts();
    bring_up();
    phase("reused tag during a completion burst");
    cuts_reused_tag();

    // Grant and first header case: every read is answered in the cycle after its request, among
    // the beats of other reads, for the two smaller MRRS settings.
    phase("cut points");
    host_latency(3.0, 3);
    model.oldest_first_percent = 30;
    model.split_percent = 60;
    model.answer_at_once = 1'b1;
    model.fresh_missed = 0;
    model.fresh_answered = 0;
    cuts_phase(0, 32);
    cuts_phase(1, 32);
    model.answer_at_once = 1'b0;
    if (model.fresh_missed != 0 || model.fresh_answered == 0) begin
      fail("bench", $sformatf("%0d reads answered in the cycle after their request, %0d not", model.fresh_answered,
                              model.fresh_missed));
    end
    cuts_phase(2, 32);
    cuts_phase(3, 16);

    // every length from 1 to 64, at a random start and ending on a window boundary
    reg_write(REG_MRRS, 32'd2);
    for (int length = 1; length <= 64; length++) begin
      send(int'($urandom_range(num_slices * QPS_PER_SLICE - 1)), random_address(1), length, cycle);
      send(int'($urandom_range(num_slices * QPS_PER_SLICE - 1)), random_address(64) + 64'(64 - length),
           length, cycle);
      if (send_queue.size() > 8) begin
        `TRF_TB_WAIT(send_queue.size() <= 4, 20000, "descriptor port")
      end
    end
    wait_drained();
    check_counters();
  endtask

  // a case's worst figure against the specification's 18 cycles
  function automatic void check_latency(int worst, string path);
    if (worst > 18) begin
      fail("latency", $sformatf("%0d cycles from %s, limit 18", worst, path));
    end
  endfunction

  // One read answered at line rate, from completion beat to payload beat. The first read of each
  // slice after reset is for its first QP row, which the drain has not yet served.
  task automatic latency_pass(real host_ns);
    host_latency(host_ns, 0);
    model.latency_worst = 0;
    for (int s = 0; s < MAX_SLICES; s++) begin
      model.latency_worst_slice[s] = 0;
    end
    for (int s = 0; s < num_slices; s++) begin
      send(s * QPS_PER_SLICE, random_address(512), 512, cycle);
      wait_drained();
      send(s * QPS_PER_SLICE + 6, random_address(512) + 64'd17, 400, cycle);
      wait_drained();
      send(s * QPS_PER_SLICE + 7, random_address(512) + 64'd100, 300, cycle);
      wait_drained();
    end
    for (int s = 0; s < num_slices; s++) begin
      $display("host latency %0.1f ns, slice %0d: at most %0d cycles from completion beat to payload beat",
               host_ns, s, model.latency_worst_slice[s]);
    end
    check_latency(model.latency_worst,
                  $sformatf("completion beat to payload beat with the host at %0.1f ns", host_ns));
  endtask

  // A misaligned descriptor over three reads, in a QP that the drain already holds. The first
  // read ends on a slot that the realigner keeps until the second read's first window arrives,
  // a few cycles after the first read's last one with no completion between them. With nothing
  // else in flight the first read takes tag 0, which is also the tag of the bench's idle
  // completion header, so the slice looks up that tag's retired state while it waits.
  task automatic latency_kept_slot();
    int qp;
    host_latency(60.0, 0);
    model.latency_worst = 0;
    for (int s = 0; s < MAX_SLICES; s++) begin
      model.latency_worst_slice[s] = 0;
    end
    for (int s = 0; s < num_slices; s++) begin
      qp = s * QPS_PER_SLICE + 30;
      send(qp, random_address(512), 64, cycle);
      wait_drained();
      send(qp, random_address(512) + 64'd32, 1000, cycle);
      wait_drained();
    end
    for (int s = 0; s < num_slices; s++) begin
      $display("kept slot, slice %0d: at most %0d cycles from completion beat to payload beat", s,
               model.latency_worst_slice[s]);
    end
    check_latency(model.latency_worst, "completion beat to payload beat across a kept slot");
  endtask

  // A misaligned descriptor whose first read is a single window, 480 bytes above a 512-byte
  // boundary, in a QP that the drain has not entered. Its first output beat needs the second
  // read's first window, which makes the QP ready, so the drain enters it only then.
  task automatic latency_entry(real host_ns);
    int qp;
    host_latency(host_ns, 0);
    model.latency_worst = 0;
    for (int s = 0; s < MAX_SLICES; s++) begin
      model.latency_worst_slice[s] = 0;
    end
    for (int s = 0; s < num_slices; s++) begin
      qp = s * QPS_PER_SLICE + 40;
      send(qp, random_address(512) + 64'd480, 80, cycle);
      wait_drained();
      send(qp + 1, random_address(512) + 64'd480, 32 + 512 + 100, cycle);
      wait_drained();
    end
    for (int s = 0; s < num_slices; s++) begin
      $display("entry on a misaligned read, host latency %0.1f ns, slice %0d: at most %0d cycles from completion beat to payload beat",
               host_ns, s, model.latency_worst_slice[s]);
    end
    check_latency(model.latency_worst,
                  $sformatf("completion beat to payload beat on entry to a misaligned QP with the host at %0.1f ns", host_ns));
  endtask

  // A QP that expects beats keeps the drain while another QP's misaligned head waits for its
  // next slot. The drain stays parked on the first QP, so that QP's two reads, answered back to
  // back, leave on the bypass.
  task automatic latency_parked();
    int qp;
    int waiting;
    host_latency(60.0, 0);
    model.latency_worst = 0;
    for (int s = 0; s < MAX_SLICES; s++) begin
      model.latency_worst_slice[s] = 0;
    end
    for (int s = 0; s < num_slices; s++) begin
      qp = s * QPS_PER_SLICE + 48;
      waiting = qp + 1;
      send(qp, random_address(64), 64, cycle);
      wait_drained();

      model.hold_qp[qp] = 1'b1;
      send(qp, random_address(512), 1024, cycle);
      `TRF_TB_WAIT(model.outstanding[qp] == 2, 2000, "reads of the parked QP")
      send(waiting, random_address(512) + 64'd480, 80, cycle);
      `TRF_TB_WAIT(model.payload_queue[waiting].size() != 0
                   && model.payload_queue[waiting][0].window_arrival[0] != 0, 2000, "first read of the waiting QP")
      model.hold_qp[waiting] = 1'b1;
      wait_cycles(30);

      model.hold_qp[qp] = 1'b0;
      `TRF_TB_WAIT(model.payload_queue[qp].size() == 0, 2000, "payload of the parked QP")
      model.hold_qp[waiting] = 1'b0;
      wait_drained();
    end
    for (int s = 0; s < num_slices; s++) begin
      $display("parked QP beside a waiting head, slice %0d: at most %0d cycles from completion beat to payload beat", s,
               model.latency_worst_slice[s]);
    end
    check_latency(model.latency_worst, "completion beat to payload beat in a parked QP beside a waiting head");
  endtask

  // Head slot filled during a burst. After the drain has served row 37 of the slice, row 40
  // posts one descriptor of several 512-byte reads at TAG_QUOTA 255. All of them are granted
  // before the host answers, and their beats then arrive on consecutive cycles, so every cycle
  // after the head beat writes the reorder buffer. Only the head beat is timed here, since the
  // later beats do not fill the head slot.
  task automatic latency_burst(int reads);
    int served;
    int qp;
    host_latency(0.0, 0);
    model.latency_worst = 0;
    for (int s = 0; s < MAX_SLICES; s++) begin
      model.latency_worst_slice[s] = 0;
    end
    for (int s = 0; s < num_slices; s++) begin
      served = s * QPS_PER_SLICE + 37;
      qp = s * QPS_PER_SLICE + 40;
      set_quota(qp, 255);
      send(served, random_address(512), 64, cycle);
      wait_drained();

      model.hold_qp[qp] = 1'b1;
      send(qp, random_address(4096), 512 * reads, cycle);
      `TRF_TB_WAIT(model.outstanding[qp] == reads, 2000, "reads of the burst")
      wait_cycles(20);
      model.latency_head_only = 1'b1;
      model.hold_qp[qp] = 1'b0;
      wait_drained();
      model.latency_head_only = 1'b0;
      set_quota(qp, 16);
    end
    for (int s = 0; s < num_slices; s++) begin
      $display("burst of %0d reads on a QP the drain has not entered, slice %0d: %0d cycles from head beat to pay_sop",
               reads, s, model.latency_worst_slice[s]);
    end
    check_latency(model.latency_worst,
                  $sformatf("head beat to pay_sop in a burst of %0d reads on a QP the drain has not entered", reads));
  endtask

  // Rows 12, 42 and 72 of the slice post in turn one misaligned descriptor each, 480 bytes above
  // a 4 KB boundary, so that the first read is a single window and the first output beat needs
  // the next read. The host answers every first read at once and holds the rest, which leaves
  // three kept heads waiting. The second QP's held reads then arrive on consecutive cycles, and
  // its pay_sop is timed from the burst's first beat, the one that completes the output beat.
  task automatic latency_kept_head();
    int rows[3] = '{12, 42, 72};
    int bursts[3] = '{1, 2, 8};
    int qps[3];
    int figure[3][MAX_SLICES];
    longint paid;
    host_latency(0.0, 0);
    model.latency_worst = 0;
    for (int s = 0; s < num_slices; s++) begin
      foreach (rows[i]) begin
        qps[i] = s * QPS_PER_SLICE + rows[i];
        set_quota(qps[i], 255);
      end

      foreach (bursts[b]) begin
        model.latency_worst_slice[s] = 0;
        foreach (qps[i]) begin
          model.hold_later_reads[qps[i]] = 1'b1;
          send(qps[i], random_address(4096) + 64'd480, 32 + 512 * bursts[b], cycle);
          `TRF_TB_WAIT(model.expected_reads[qps[i]].size() == 0 && model.outstanding[qps[i]] == bursts[b],
                       2000, "reads of a kept head")
          wait_cycles(60);
        end

        // only the burst QP's first beat is timed
        paid = model.paid_beats_qp[qps[1]];
        model.latency_head_only = 1'b1;
        model.hold_later_reads[qps[1]] = 1'b0;
        `TRF_TB_WAIT(model.paid_beats_qp[qps[1]] != paid, 2000, "first payload beat after the burst")
        model.measure_latency = 1'b0;
        model.latency_head_only = 1'b0;
        foreach (qps[i]) begin
          model.hold_later_reads[qps[i]] = 1'b0;
        end
        wait_drained();
        model.measure_latency = 1'b1;
        figure[b][s] = model.latency_worst_slice[s];
      end

      foreach (qps[i]) begin
        set_quota(qps[i], 16);
      end
    end

    foreach (bursts[b]) begin
      int worst;
      worst = 0;
      for (int s = 0; s < num_slices; s++) begin
        $display("kept head of the second of three waiting QPs, answered by %0d beats in a row, slice %0d: %0d cycles from completing beat to pay_sop",
                 8 * bursts[b], s, figure[b][s]);
        if (figure[b][s] > worst) begin
          worst = figure[b][s];
        end
      end
      check_latency(worst,
                    $sformatf("completing beat to pay_sop of a kept head answered by %0d beats in a row", 8 * bursts[b]));
    end
  endtask

  // A misaligned descriptor 480 bytes above a 4 KB boundary whose first read, a single window, is
  // answered alone. The drain primes the first such head while it has nothing else to send, and
  // the later heads wait in the beat registers.
  task automatic post_kept_head(int qp, int length);
    model.hold_later_reads[qp] = 1'b1;
    send(qp, random_address(4096) + 64'd480, length, cycle);
    `TRF_TB_WAIT(model.payload_queue[qp].size() != 0 && model.payload_queue[qp][0].window_arrival[0] != 0,
                 2000, "first read of a kept head")
  endtask

  task automatic wait_granted(int qps[$], int reads[$]);
    foreach (qps[i]) begin
      `TRF_TB_WAIT(model.expected_reads[qps[i]].size() == 0 && model.outstanding[qps[i]] == reads[i], 2000,
                   "reads granted")
    end
  endtask

  // Releases a held QP and returns the latency of its first payload beat on its slice.
  task automatic time_first_beat(int qp, output int latency);
    longint paid;
    model.latency_worst_slice[model.slice_of(qp)] = 0;
    paid = model.paid_beats_qp[qp];
    model.hold_qp[qp] = 1'b0;
    model.hold_later_reads[qp] = 1'b0;
    `TRF_TB_WAIT(model.paid_beats_qp[qp] != paid, 2000, "first payload beat of a released QP")
    latency = model.latency_worst_slice[model.slice_of(qp)];
  endtask

  // A filler QP's descriptor of 512-byte reads, all held until its burst
  task automatic post_filler(int qp, int length, int offset = 0);
    model.hold_qp[qp] = 1'b1;
    model.hold_first_read[qp] = 1'b1;
    send(qp, random_address(4096) + 64'(offset), length, cycle);
  endtask

  task automatic release_all(int qps[$]);
    model.measure_latency = 1'b0;
    model.latency_head_only = 1'b0;
    foreach (qps[i]) begin
      model.hold_qp[qps[i]] = 1'b0;
      model.hold_later_reads[qps[i]] = 1'b0;
      model.hold_first_read[qps[i]] = 1'b0;
      model.filler_qp[qps[i]] = 1'b0;
      model.beats_limited[qps[i]] = 1'b0;
    end
    foreach (qps[i]) begin
      `TRF_TB_WAIT(model.payload_queue[qps[i]].size() == 0 && model.outstanding[qps[i]] == 0, 2000,
                   "payload of the released QPs")
    end
    wait_cycles(20);
    model.measure_latency = 1'b1;
  endtask

  // "a, b and c"
  function automatic string list_text(int values[$]);
    string text;
    text = "";
    foreach (values[i]) begin
      text = {text, i == 0 ? "" : (i == values.size() - 1 ? " and " : ", "), $sformatf("%0d", values[i])};
    end
    return text;
  endfunction

  // The kept heads of a burst-entry case, posted in turn behind a filler whose reads are posted
  // already, each the given number of cycles after the last one's head arrived. The filler's
  // burst starts once every read is granted.
  task automatic open_entry_burst(int qps[$], int lengths[$], int reads[$], int spacing = 0);
    int filler;
    filler = qps[$];
    foreach (lengths[i]) begin
      post_kept_head(qps[i], lengths[i]);
      wait_cycles(spacing);
    end
    wait_granted(qps, reads);
    model.filler_qp[filler] = 1'b1;
    model.hold_qp[filler] = 1'b0;
    `TRF_TB_WAIT(model.payload_queue[filler][0].window_arrival[8] != 0, 2000, "burst of the filler QP")
  endtask

  // The first kept rows of the list below each keep a misaligned head, posted in that order, and
  // the drain primes the first one's. A filler QP has its 512-byte reads granted, the first held
  // so that it has nothing to send, and its later reads fill every completion cycle that no other
  // read takes. Inside that burst the held reads of the oldest rows arrive one row after another
  // in each given order, each once the previous row's first payload beat has left, so the drain
  // enters that many QPs in one burst. The last row of an order has one, two or eight 512-byte
  // reads held, the others a single window.
  task automatic latency_burst_entries(int kept, int entered, int orders[$], int filler_reads);
    int rows[7] = '{12, 42, 72, 22, 52, 62, 82};
    int last_reads[3] = '{1, 2, 8};
    int figure[3][6][MAX_SLICES][4];
    int order[$];
    int qps[$];
    int lengths[$];
    int reads[$];
    int filler;
    model.latency_worst = 0;
    for (int s = 0; s < num_slices; s++) begin

      // The filler rows 102 and 112 take turns, so that the next filler's reads are granted
      // while the last one drains, and never on the row that the drain has just left.
      filler = s * QPS_PER_SLICE + 102;
      post_filler(filler, 512 * filler_reads);
      foreach (last_reads[k]) begin
        for (int o = 0; o < orders.size() / entered; o++) begin
          order = orders[o * entered : o * entered + entered - 1];
          qps.delete();
          lengths.delete();
          reads.delete();
          for (int i = 0; i < kept; i++) begin
            qps.push_back(s * QPS_PER_SLICE + rows[i]);
            lengths.push_back(i == order[entered - 1] ? 32 + 512 * last_reads[k] : 64);
            reads.push_back(i == order[entered - 1] ? last_reads[k] : 1);
          end
          qps.push_back(filler);
          reads.push_back(filler_reads);
          open_entry_burst(qps, lengths, reads);
          model.latency_head_only = 1'b1;
          foreach (order[p]) begin
            time_first_beat(qps[order[p]], figure[k][o][s][p]);
          end

          filler = filler % QPS_PER_SLICE == 102 ? filler + 10 : filler - 10;
          if (k != $high(last_reads) || o != orders.size() / entered - 1) begin
            post_filler(filler, 512 * filler_reads);
          end
          release_all(qps);
        end
      end
    end

    foreach (last_reads[k]) begin
      int worst;
      worst = 0;
      for (int o = 0; o < orders.size() / entered; o++) begin
        int order_rows[$];
        int order_figures[$];
        order_rows.delete();
        for (int p = 0; p < entered; p++) begin
          order_rows.push_back(rows[orders[o * entered + p]]);
        end
        for (int s = 0; s < num_slices; s++) begin
          order_figures.delete();
          for (int p = 0; p < entered; p++) begin
            order_figures.push_back(figure[k][o][s][p]);
            worst = figure[k][o][s][p] > worst ? figure[k][o][s][p] : worst;
          end
          $display("%0d of %0d kept heads entered in one burst, rows %s in turn, the last answered by %0d beats, slice %0d: %s cycles from completing beat to pay_sop",
                   entered, kept, list_text(order_rows), 8 * last_reads[k], s, list_text(order_figures));
        end
      end
      check_latency(worst,
                    $sformatf("completing beat to pay_sop of %0d QPs with kept heads entered in one burst, the last answered by %0d beats",
                              entered, 8 * last_reads[k]));
    end
  endtask

  // Rows 12 and 42 of the slice keep misaligned heads, and the drain primes row 12's. The single
  // later window of row 42 opens a burst, followed at once by the heads of rows 72 and 82, whose
  // second reads stay held, and by the five later reads of row 102, whose first read stays held.
  // The two new heads take the beat registers from row 42's head and second slot.
  task automatic latency_displaced_slot();
    int qps[$];
    int reads[$] = '{1, 1, 2, 2, 6};
    int figure[MAX_SLICES];
    model.latency_worst = 0;
    for (int s = 0; s < num_slices; s++) begin
      qps = '{s * QPS_PER_SLICE + 12, s * QPS_PER_SLICE + 42, s * QPS_PER_SLICE + 72, s * QPS_PER_SLICE + 82,
              s * QPS_PER_SLICE + 102};
      post_kept_head(qps[0], 64);
      post_kept_head(qps[1], 64);
      for (int i = 2; i < 4; i++) begin
        model.hold_qp[qps[i]] = 1'b1;
        model.hold_later_reads[qps[i]] = 1'b1;
        send(qps[i], random_address(4096) + 64'd480, 544, cycle);
      end
      post_filler(qps[4], 3072);
      wait_granted(qps, reads);

      model.latency_head_only = 1'b1;
      model.filler_qp[qps[4]] = 1'b1;
      model.hold_qp[qps[2]] = 1'b0;
      model.hold_qp[qps[3]] = 1'b0;
      model.hold_qp[qps[4]] = 1'b0;
      time_first_beat(qps[1], figure[s]);
      release_all(qps);
    end
    for (int s = 0; s < num_slices; s++) begin
      $display("kept head whose next slot left the beat registers, slice %0d: %0d cycles from completing beat to pay_sop",
               s, figure[s]);
    end
    check_latency(model.latency_worst,
                  "completing beat to pay_sop of a kept head whose next slot left the beat registers");
  endtask

  // Row 12 of the slice posts 160 bytes 416 bytes above a 4 KB boundary, so that its first read
  // holds the head and the slot that completes the first output beat, and its second read the
  // slot after. Rows 42, 72, 22 and 52 each post a misaligned head, 64 bytes 480 bytes above a
  // 4 KB boundary, with both reads held. The first read of row 12 and the four heads open the
  // burst of a filler QP, so the four heads push row 12's slots out of the beat registers before
  // the drain enters it. Row 12 then waits for its second read while row 42 is served, and its
  // second output beat comes from the kept slot, read again after the burst. Only the payload is
  // checked here.
  task automatic burst_entry_left_slot();
    int qps[$];
    int reads[$] = '{2, 2, 2, 2, 2, 6};
    longint paid;
    for (int s = 0; s < num_slices; s++) begin
      model.measure_latency = 1'b0;
      qps = '{s * QPS_PER_SLICE + 12, s * QPS_PER_SLICE + 42, s * QPS_PER_SLICE + 72, s * QPS_PER_SLICE + 22,
              s * QPS_PER_SLICE + 52, s * QPS_PER_SLICE + 102};
      for (int i = 0; i < 5; i++) begin
        model.hold_qp[qps[i]] = 1'b1;
        model.hold_later_reads[qps[i]] = 1'b1;
        send(qps[i], random_address(4096) + (i == 0 ? 64'd416 : 64'd480), i == 0 ? 160 : 64, cycle);
      end
      post_filler(qps[5], 3072);
      wait_granted(qps, reads);

      paid = model.paid_beats_qp[qps[0]];
      model.filler_qp[qps[5]] = 1'b1;
      for (int i = 0; i < 6; i++) begin
        model.hold_qp[qps[i]] = 1'b0;
      end
      `TRF_TB_WAIT(model.paid_beats_qp[qps[0]] != paid, 2000, "first payload beat of row 12")
      paid = model.paid_beats_qp[qps[1]];
      model.hold_later_reads[qps[1]] = 1'b0;
      `TRF_TB_WAIT(model.paid_beats_qp[qps[1]] != paid, 2000, "first payload beat of row 42")
      release_all(qps);
    end
  endtask

  // Four of seven kept heads are entered in one filler burst, as in the burst-entry case above,
  // and the heads of the first three leave within the bound. Eight cycles after the fourth's
  // held read, the held read of the fifth row arrives in the same burst. Only the payload is
  // checked here.
  task automatic burst_entry_full_registers();
    int qps[$];
    int lengths[$] = '{64, 64, 64, 64, 64, 64, 64};
    int reads[$] = '{1, 1, 1, 1, 1, 1, 1, 14};
    int order[4] = '{2, 0, 3, 1};
    int figure;
    for (int s = 0; s < num_slices; s++) begin
      qps = '{s * QPS_PER_SLICE + 12, s * QPS_PER_SLICE + 42, s * QPS_PER_SLICE + 72, s * QPS_PER_SLICE + 22,
              s * QPS_PER_SLICE + 52, s * QPS_PER_SLICE + 62, s * QPS_PER_SLICE + 82, s * QPS_PER_SLICE + 102};
      post_filler(qps[7], 7168);
      open_entry_burst(qps, lengths, reads);
      model.latency_head_only = 1'b1;
      for (int p = 0; p < 3; p++) begin
        time_first_beat(qps[order[p]], figure);
      end

      model.measure_latency = 1'b0;
      model.hold_later_reads[qps[order[3]]] = 1'b0;
      `TRF_TB_WAIT(model.payload_queue[qps[order[3]]][0].window_arrival[1] != 0, 2000, "held read of the fourth row")
      wait_cycles(8);
      model.hold_later_reads[qps[4]] = 1'b0;
      release_all(qps);
    end
  endtask

  // The four rows left with a held beat enter oldest first, except the oldest row, whose head the
  // drain primes before the burst. It goes last of the four, so that each of their heads is read
  // from the buffer during the burst. The row given as last follows them.
  typedef int entry_order_t[$];

  function automatic entry_order_t entry_order(int last);
    entry_order_t order;
    for (int i = 1; i < 5; i++) begin
      if (i != last) begin
        order.push_back(i);
      end
    end
    if (last != 0) begin
      order.push_back(0);
    end
    order.push_back(last);
    return order;
  endfunction

  // Nine rows keep misaligned heads, posted 40 cycles apart, and a filler QP has its sixteen
  // 512-byte reads granted, the first held. In the filler's burst, four of the five oldest rows
  // are entered one after another, each once the previous one's first payload beat has left. For
  // each of them the host sends only the first beat of its 512-byte read, so its second output
  // beat waits for a beat that stays held and the drain leaves the QP. The fifth of the five
  // oldest, at each age in turn, is entered last with one later read of a window or eight of
  // 512 bytes.
  task automatic latency_entry_after_left();
    int rows[9] = '{12, 42, 72, 22, 52, 62, 82, 32, 92};
    int last_reads[2] = '{1, 8};
    string last_text[2] = '{"one later read", "eight later reads"};
    int figure[2][5][MAX_SLICES][5];
    int order[$];
    int qps[$];
    int lengths[$];
    int reads[$];
    int filler;
    host_latency(0.0, 0);
    model.latency_worst = 0;
    for (int s = 0; s < num_slices; s++) begin
      for (int i = 0; i < 9; i++) begin
        set_quota(s * QPS_PER_SLICE + rows[i], 255);
      end
      set_quota(s * QPS_PER_SLICE + 102, 255);
      set_quota(s * QPS_PER_SLICE + 112, 255);

      // fillers alternate between rows 102 and 112, as in the burst-entry cases above
      filler = s * QPS_PER_SLICE + 102;
      post_filler(filler, 8192);
      foreach (last_reads[k]) begin
        for (int last = 0; last < 5; last++) begin
          order.delete();
          qps.delete();
          lengths.delete();
          reads.delete();
          order = entry_order(last);
          for (int i = 0; i < 9; i++) begin
            qps.push_back(s * QPS_PER_SLICE + rows[i]);
            lengths.push_back(i == last ? 32 + (last_reads[k] == 1 ? 32 : 512 * last_reads[k])
                                        : i < 5 ? 32 + 512 : 64);
            reads.push_back(i == last ? last_reads[k] : 1);
          end
          qps.push_back(filler);
          reads.push_back(16);
          open_entry_burst(qps, lengths, reads, 40);

          model.latency_head_only = 1'b1;
          foreach (order[p]) begin
            if (p < 4) begin
              model.allow_beats(qps[order[p]], 1);
            end
            time_first_beat(qps[order[p]], figure[k][last][s][p]);
          end

          filler = filler % QPS_PER_SLICE == 102 ? filler + 10 : filler - 10;
          if (k != $high(last_reads) || last != 4) begin
            post_filler(filler, 8192);
          end
          release_all(qps);
        end
      end

      for (int i = 0; i < 9; i++) begin
        set_quota(s * QPS_PER_SLICE + rows[i], 16);
      end
      set_quota(s * QPS_PER_SLICE + 102, 16);
      set_quota(s * QPS_PER_SLICE + 112, 16);
    end

    foreach (last_reads[k]) begin
      int worst;
      worst = 0;
      for (int last = 0; last < 5; last++) begin
        int order_rows[$];
        int order_figures[$];
        order = entry_order(last);
        order_rows.delete();
        foreach (order[p]) begin
          order_rows.push_back(rows[order[p]]);
        end
        for (int s = 0; s < num_slices; s++) begin
          order_figures.delete();
          for (int p = 0; p < 5; p++) begin
            order_figures.push_back(figure[k][last][s][p]);
            worst = figure[k][last][s][p] > worst ? figure[k][last][s][p] : worst;
          end
          $display("5 of 9 kept heads entered in one burst, the first four left with a held beat, rows %s in turn, the last with %s, slice %0d: %s cycles from completing beat to pay_sop",
                   list_text(order_rows), last_text[k], s, list_text(order_figures));
        end
      end
      check_latency(worst,
                    $sformatf("completing beat to pay_sop of a kept head entered after four QPs left with a held beat, with %s",
                              last_text[k]));
    end
  endtask

  // Twelve rows keep misaligned heads, posted 40 cycles apart, and a filler QP has its reads
  // granted, the first held. In the filler's burst the four newest rows are entered one after
  // another, each once the previous one's first payload beat has left, and the host sends only
  // the first beat of each one's next read, so the drain leaves each of them with a held beat.
  // The fifth newest row is entered last, with one later read of a window or eight of 512 bytes.
  task automatic latency_entry_after_newest_left();
    int rows[12] = '{12, 42, 72, 22, 52, 62, 82, 32, 92, 17, 47, 77};
    int order[5] = '{8, 9, 10, 11, 7};
    int last_reads[2] = '{1, 8};
    string last_text[2] = '{"one later read", "eight later reads"};
    int figure[2][MAX_SLICES][5];
    int order_rows[$];
    int qps[$];
    int lengths[$];
    int reads[$];
    int windows;
    int filler;
    int filler_reads;
    host_latency(0.0, 0);
    model.latency_worst = 0;
    for (int s = 0; s < num_slices; s++) begin
      set_quota(s * QPS_PER_SLICE + 102, 255);
      set_quota(s * QPS_PER_SLICE + 112, 255);
      filler = s * QPS_PER_SLICE + 102;
      foreach (last_reads[k]) begin
        qps.delete();
        lengths.delete();
        reads.delete();
        for (int i = 0; i < 12; i++) begin
          qps.push_back(s * QPS_PER_SLICE + rows[i]);
          lengths.push_back(64);
          reads.push_back(1);
        end
        for (int p = 0; p < 4; p++) begin
          lengths[order[p]] = 32 + 128;
        end
        lengths[order[4]] = 32 + (last_reads[k] == 1 ? 32 : 512 * last_reads[k]);
        reads[order[4]] = last_reads[k];

        // The filler's reads take the slots that the twelve heads leave, 28 of 512 bytes with one
        // later read for the last row and 20 with eight, so its burst is as long as they allow.
        // Its held first read is a single window, 448 bytes above a 512-byte boundary.
        windows = 0;
        foreach (lengths[i]) begin
          windows += 1 + (lengths[i] - 32 + 63) / 64;
        end
        filler_reads = (SLOTS_PER_SLICE - windows - 1) / 8;
        post_filler(filler, 64 + 512 * filler_reads, 448);
        qps.push_back(filler);
        reads.push_back(1 + filler_reads);
        open_entry_burst(qps, lengths, reads, 40);

        model.latency_head_only = 1'b1;
        foreach (order[p]) begin
          if (p < 4) begin
            model.allow_beats(qps[order[p]], 1);
          end
          time_first_beat(qps[order[p]], figure[k][s][p]);
        end
        release_all(qps);
        filler = filler % QPS_PER_SLICE == 102 ? filler + 10 : filler - 10;
      end

      set_quota(s * QPS_PER_SLICE + 102, 16);
      set_quota(s * QPS_PER_SLICE + 112, 16);
    end

    foreach (order[p]) begin
      order_rows.push_back(rows[order[p]]);
    end
    foreach (last_reads[k]) begin
      int worst;
      worst = 0;
      for (int s = 0; s < num_slices; s++) begin
        int order_figures[$];
        order_figures.delete();
        for (int p = 0; p < 5; p++) begin
          order_figures.push_back(figure[k][s][p]);
          worst = figure[k][s][p] > worst ? figure[k][s][p] : worst;
        end
        $display("5 of 12 kept heads entered in one burst, the four newest left with a held beat, rows %s in turn, the last with %s, slice %0d: %s cycles from completing beat to pay_sop",
                 list_text(order_rows), last_text[k], s, list_text(order_figures));
      end
      check_latency(worst,
                    $sformatf("completing beat to pay_sop of a kept head entered after the four newest of twelve left with a held beat, with %s",
                              last_text[k]));
    end
  endtask

  task automatic run_latency();
    bring_up();
    model.oldest_first_percent = 100;
    model.split_percent = 0;
    model.measure_latency = 1'b1;
    model.latency_worst_run = 0;

    // The first beat in the cycle after the request, and again once the request has settled. The
    // first pass is also the grant and first header case without other completions in flight.
    latency_pass(0.0);
    latency_pass(100.0);
    latency_kept_slot();
    latency_entry(0.0);
    latency_parked();
    latency_burst(2);
    latency_burst(8);
    latency_kept_head();
    latency_burst_entries(3, 3, '{0, 1, 2, 0, 2, 1, 1, 0, 2, 1, 2, 0, 2, 0, 1, 2, 1, 0}, 10);
    // Row 12's head is primed before the burst, so it never goes first, and it is then read from
    // the buffer during the burst.
    latency_burst_entries(7, 4, '{1, 2, 3, 0, 2, 0, 3, 1, 3, 1, 0, 2, 1, 0, 2, 3}, 14);
    latency_displaced_slot();
    burst_entry_left_slot();
    burst_entry_full_registers();
    latency_entry_after_left();
    $display("FIGURE latency_cycles %0d", model.latency_worst_run);
    if (model.latency_samples == 0) begin
      fail("latency", "no payload beat measured");
    end
    model.measure_latency = 1'b0;
    check_counters();
  endtask

  // The drain's known miss: it runs outside the sign-off runs, since a failing run there would
  // also fail every mutant draw.
  task automatic run_latency_bound();
    bring_up();
    model.oldest_first_percent = 100;
    model.split_percent = 0;
    model.measure_latency = 1'b1;
    model.latency_worst_run = 0;
    latency_entry_after_newest_left();
    $display("FIGURE latency_cycles %0d", model.latency_worst_run);
    model.measure_latency = 1'b0;
    check_counters();
  endtask

  // error completions, unused tags and a pre-reset tag in quarantine
  task automatic run_errors();
    logic [31:0] data;
    longint released;
    longint write_done;
    bring_up();
    host_latency(25.0, 6);
    model.oldest_first_percent = 50;
    model.split_percent = 50;
    model.error_first_percent = 8;
    model.error_mid_percent = 12;
    gen_start(all_slices(), 4, 6, 64, 2048, 1, 1);
    `TRF_TB_WAIT(gen_count >= 80, 100000, "error traffic")
    gen_stop();
    wait_drained();
    model.error_first_percent = 0;
    model.error_mid_percent = 0;
    check_counters();

    // completions for tags that are not in use
    model.unused_tag_beats = 24;
    `TRF_TB_WAIT(model.unused_tag_beats == 0, 1000, "unused tag beats")
    wait_cycles(50);
    check_counters();

    // Completion from before a reset case. Reads left open by a core reset are answered after the
    // walk, when new reads would already hold tags without a quarantine. The new descriptors wait
    // at the port from the reset on, and the reset value of QUARANTINE must hold their grants back.
    model.hold_all = 1'b1;
    watchdog_paused = 1'b1;
    gen_start(all_slices(), 4, 6, 512, 2048, 64, 64);
    `TRF_TB_WAIT(model.tags_outstanding >= 48, 5000, "reads before the reset")
    gen_stop();
    core_reset_pulse();
    released = cycle;
    model.hold_all = 1'b0;
    model.stale_from = released + 150;
    model.stale_to = released + 400;
    model.stale_limit = 40;
    gen_start(all_slices(), 2, 4, 256, 1024, 64, 1);
    `TRF_TB_WAIT(cycle >= released + 420, 600, "quarantine")
    if (model.stale_sent == 0) begin
      fail("bench", "no stale completion was sent");
    end
    reg_check(REG_DROPPED, 32'(model.dropped_expected), "DROPPED");
    reg_check(REG_TAGS_IN_USE, 32'd0, "TAGS_IN_USE");

    // a value below the count so far takes effect at once
    reg_write(REG_QUARANTINE, 32'd300);
    write_done = cycle;
    while (model.tags_outstanding == 0 && cycle <= write_done + 200) begin
      wait_cycles(1);
    end
    if (model.tags_outstanding == 0) begin
      fail("quarantine", "no grant within 200 cycles of a shorter QUARANTINE");
    end
    watchdog_paused = 1'b0;
    `TRF_TB_WAIT(gen_count >= 40, 50000, "traffic after quarantine")
    gen_stop();
    wait_drained();
    check_counters();
  endtask

  // register map, access errors, per-QP settings and SLOT_MIN rules
  task automatic registers_globals();
    logic [31:0] data;
    reg_check(REG_ID, ID_VALUE, "ID");
    reg_check(REG_CONFIG, {7'd0, 9'd256, 12'd0, 4'(num_slices)}, "CONFIG");
    reg_check(REG_MRRS, 32'd2, "MRRS");
    reg_check(REG_DROPPED, 32'd0, "DROPPED");
    reg_check(REG_CPL_ERRORS, 32'd0, "CPL_ERRORS");
    reg_check(REG_MIN_REFUSED, 32'd0, "MIN_REFUSED");
    reg_check(REG_DESC_DROPPED, 32'd0, "DESC_DROPPED");
    reg_check(REG_TAGS_IN_USE, 32'd0, "TAGS_IN_USE");

    // read-only registers ignore writes
    reg_write(REG_ID, 32'hFFFF_FFFF);
    reg_write(REG_CONFIG, 32'h0000_0000);
    reg_write(REG_DROPPED, 32'h0000_1234);
    reg_write(REG_TAGS_IN_USE, 32'h0000_0077);
    reg_check(REG_ID, ID_VALUE, "ID");
    reg_check(REG_CONFIG, {7'd0, 9'd256, 12'd0, 4'(num_slices)}, "CONFIG");
    reg_check(REG_DROPPED, 32'd0, "DROPPED");
    reg_check(REG_TAGS_IN_USE, 32'd0, "TAGS_IN_USE");

    // reserved bits read 0
    for (int code = 0; code < 4; code++) begin
      reg_write(REG_MRRS, 32'hFFFF_FFFC | 32'(code));
      reg_check(REG_MRRS, 32'(code), "MRRS");
    end
    reg_write(REG_MRRS, 32'd2);
    reg_write(REG_QUARANTINE, 32'hA5A5_1234);
    reg_check(REG_QUARANTINE, 32'h0000_1234, "QUARANTINE");
    reg_write(REG_QUARANTINE, 32'd32);

    // unmapped addresses below 0x4000
    for (int i = 0; i < 4; i++) begin
      logic [15:0] address;
      address = i == 0 ? 16'h0024 : i == 1 ? 16'h0100 : i == 2 ? 16'h2468 : 16'h3FFC;
      reg_write(address, 32'hDEAD_BEEF);
      reg_check(address, 32'd0, "unmapped");
    end

    // bad size, bad alignment and QPs out of range
    for (int size = 0; size < 8; size++) begin
      ahb_result_t result;
      if (size == 2) begin
        continue;
      end
      reg_access(REG_MRRS, 1'b1, 32'd0, 3'(size), data, result);
      if (result != AHB_ERROR) begin
        fail("registers", $sformatf("write with hsize %0d: %s", size, result_name(result)));
      end
      reg_access(qp_register(3, QUANTUM), 1'b0, '0, 3'(size), data, result);
      if (result != AHB_ERROR) begin
        fail("registers", $sformatf("read with hsize %0d: %s", size, result_name(result)));
      end
    end
    reg_check(REG_MRRS, 32'd2, "MRRS");
    for (int offset = 1; offset < 4; offset++) begin
      ahb_result_t result;
      reg_access(REG_MRRS + 16'(offset), 1'b1, 32'd0, WORD, data, result);
      if (result != AHB_ERROR) begin
        fail("registers", $sformatf("write to 0x%04h: %s", REG_MRRS + 16'(offset), result_name(result)));
      end
      reg_access(qp_register(9, TAG_QUOTA) + 16'(offset), 1'b0, '0, WORD, data, result);
      if (result != AHB_ERROR) begin
        fail("registers", $sformatf("read of 0x%04h: %s", qp_register(9, TAG_QUOTA) + 16'(offset),
                                    result_name(result)));
      end
    end
    reg_check(REG_MRRS, 32'd2, "MRRS");
    for (int qp = num_slices * QPS_PER_SLICE; qp < 3072; qp += (qp < 1100 ? 37 : 509)) begin
      reg_read(qp_register(qp, QUANTUM), data, AHB_ERROR);
      reg_write(qp_register(qp, TAG_QUOTA), 32'd3, AHB_ERROR);
    end
    reg_read(16'hFFFC, data, AHB_ERROR);
    reg_write(qp_register(3071, SLOT_MIN), 32'd1, AHB_ERROR);
  endtask

  task automatic registers_per_qp();
    int qps[$];
    int row;
    for (int s = 0; s < num_slices; s++) begin
      qps.push_back(s * QPS_PER_SLICE);
      qps.push_back(s * QPS_PER_SLICE + 127);
    end
    do begin
      row = int'($urandom_range(1, 126));
    end while (row == 27 || row == 90);
    qps.push_back(row);
    qps.push_back(QPS_PER_SLICE + int'($urandom_range(1, 126)));

    // reset values
    foreach (qps[i]) begin
      reg_check(qp_register(qps[i], QUANTUM), 32'd512, "QUANTUM");
      reg_check(qp_register(qps[i], TAG_QUOTA), 32'd16, "TAG_QUOTA");
      reg_check(qp_register(qps[i], SLOT_MIN), 32'd0, "SLOT_MIN");
      reg_check(qp_register(qps[i], 3), 32'd0, "per-QP reserved");
    end

    // every QP keeps its own row, and minimums of 8 and more show in no other row
    foreach (qps[i]) begin
      reg_write(qp_register(qps[i], QUANTUM), 32'hFFFF_0000 | 32'(100 + 7 * i));
      reg_write(qp_register(qps[i], TAG_QUOTA), 32'hFFFF_FF00 | 32'(1 + i));
      reg_write(qp_register(qps[i], SLOT_MIN), 32'hFFFF_FFF0 | 32'(i % 3));
      reg_write(qp_register(qps[i], 3), 32'hFFFF_FFFF);
    end
    reg_write(qp_register(27, SLOT_MIN), 32'd12);
    reg_write(qp_register(90, SLOT_MIN), 32'd9);
    foreach (qps[i]) begin
      reg_check(qp_register(qps[i], QUANTUM), 32'(100 + 7 * i), "QUANTUM");
      reg_check(qp_register(qps[i], TAG_QUOTA), 32'(1 + i), "TAG_QUOTA");
      reg_check(qp_register(qps[i], SLOT_MIN), 32'(i % 3), "SLOT_MIN");
      reg_check(qp_register(qps[i], 3), 32'd0, "per-QP reserved");
    end
    reg_check(qp_register(27, SLOT_MIN), 32'd12, "SLOT_MIN");
    reg_check(qp_register(90, SLOT_MIN), 32'd9, "SLOT_MIN");
  endtask

  // QUANTUM and TAG_QUOTA written to the QP that the scheduler is serving. First QUANTUM 64 and
  // TAG_QUOTA 2 in short turns, then QUANTUM 65535 gives one turn that lasts until the traffic
  // stops, and the writes made inside it must still read back after the row has been written
  // back at its end.
  task automatic registers_served_qp();
    int qp;
    longint issued;
    realtime started_ns;
    qp = 40;
    host_latency(60.0, 4);
    gen_start(8'b0000_0001, 1, 8, 1024, 4096, 64, 64, 0, 40);
    wait_cycles(200);
    reg_write(qp_register(qp, QUANTUM), 32'd64);
    set_quota(qp, 2);
    reg_check(qp_register(qp, TAG_QUOTA), 32'd2, "TAG_QUOTA of the served QP");
    reg_check(qp_register(qp, QUANTUM), 32'd64, "QUANTUM of the served QP");
    wait_cycles(320);
    model.outstanding_peak[qp] = 0;
    issued = model.issued_bytes[qp];
    wait_cycles(800);
    if (model.outstanding_peak[qp] > 2) begin
      fail("registers", $sformatf("QP %0d kept %0d reads open under TAG_QUOTA 2", qp, model.outstanding_peak[qp]));
    end

    // a quantum below the read size only takes more turns
    if (model.issued_bytes[qp] - issued < 2048) begin
      fail("drr", $sformatf("QP %0d issued %0d bytes in 800 cycles with QUANTUM 64", qp,
                            model.issued_bytes[qp] - issued));
    end

    // One long turn. The accesses inside it must not wait for the turn to end: the longest
    // access, with a memory walk to wait for, takes 210 ns (specification, Minimum lengths).
    set_quota(qp, 12);
    reg_write(qp_register(qp, QUANTUM), 32'hFFFF);
    wait_cycles(200);
    issued = model.issued_bytes[qp];
    started_ns = $realtime;
    reg_write(qp_register(qp, QUANTUM), 32'd2048);
    set_quota(qp, 13);
    reg_check(qp_register(qp, QUANTUM), 32'd2048, "QUANTUM of the served QP");
    reg_check(qp_register(qp, TAG_QUOTA), 32'd13, "TAG_QUOTA of the served QP");
    if ($realtime - started_ns > 4 * 210.0) begin
      fail("registers", $sformatf("four accesses to the served QP took %0.1f ns", $realtime - started_ns));
    end
    if (model.issued_bytes[qp] == issued) begin
      fail("bench", $sformatf("QP %0d issued no read while its registers were written", qp));
    end
    model.outstanding_peak[qp] = 0;
    wait_cycles(250);
    if (model.outstanding_peak[qp] <= 2) begin
      fail("registers", $sformatf("QP %0d kept at most %0d reads open after TAG_QUOTA 13",
                                  qp, model.outstanding_peak[qp]));
    end
    gen_stop();
    wait_drained();
    reg_check(qp_register(qp, QUANTUM), 32'd2048, "QUANTUM of the served QP after its turn");
    reg_check(qp_register(qp, TAG_QUOTA), 32'd13, "TAG_QUOTA of the served QP after its turn");
    set_quota(qp, 16);
    reg_write(qp_register(qp, QUANTUM), 32'd512);
  endtask

  // TAG_QUOTA lowered under the reads in flight of the served QP, in the middle of its turn.
  // Requests are held at the port, so QP 60 (QUANTUM 16,384, 32 reads of 512 bytes a turn) waits
  // with its request queue full when the write reaches its held copy, and leaves at its quota
  // within two cycles. A QP at its quota keeps its deficit, so once the quota is raised again its
  // next turn sends the rest of the 32 reads. QP 61 takes a turn of one read in between.
  task automatic registers_quota_cut();
    int wide;
    int narrow;
    int run_qp[$];
    int run_length[$];
    string runs;
    wide = 60;
    narrow = 61;
    reg_write(REG_MRRS, 32'd2);
    reg_write(qp_register(wide, QUANTUM), 32'd16384);
    reg_write(qp_register(narrow, QUANTUM), 32'd512);
    set_quota(wide, 64);
    set_quota(narrow, 16);
    host_latency(20.0, 0);
    rreq_trace.delete();
    rreq_tracing = 1'b1;

    watchdog_paused = 1'b1;
    rreq_ready_percent = 0;
    for (int i = 0; i < 6; i++) begin
      send(wide, random_address(512), 4096, cycle);
    end
    wait_cycles(300);
    send(narrow, random_address(512), 4096, cycle);
    wait_cycles(100);
    set_quota(wide, 1);
    wait_cycles(20);
    set_quota(wide, 64);
    rreq_ready_percent = 100;
    watchdog_paused = 1'b0;
    wait_drained();
    rreq_tracing = 1'b0;

    foreach (rreq_trace[i]) begin
      if (run_qp.size() != 0 && run_qp[$] == rreq_trace[i]) begin
        run_length[$]++;
      end else begin
        run_qp.push_back(rreq_trace[i]);
        run_length.push_back(1);
      end
    end
    runs = "";
    foreach (run_qp[i]) begin
      runs = {runs, $sformatf(" %0d", run_length[i])};
    end
    $display("turns of QPs %0d and %0d around a quota cut, reads in a row:%s", wide, narrow, runs);

    if (run_qp.size() < 3 || run_qp[0] != wide || run_qp[1] != narrow || run_qp[2] != wide
        || run_length[0] >= 32) begin
      fail("bench", "the quota write did not cut the turn of the wide QP");
    end else if (run_length[0] + run_length[2] != 32) begin
      fail("drr", $sformatf("QP %0d sent %0d reads before its quota cut and %0d after, where its kept deficit covers %0d",
                            wide, run_length[0], run_length[2], 32 - run_length[0]));
    end
    reg_write(qp_register(wide, QUANTUM), 32'd512);
    set_quota(wide, 16);
  endtask

  // SLOT_MIN under the first rule, with the slice's minimums as the model holds them
  function automatic bit slot_min_allowed(int qp, int value);
    int slice;
    int sum;
    int zero;
    slice = qp / QPS_PER_SLICE;
    sum = 0;
    zero = 0;
    for (int q = slice * QPS_PER_SLICE; q < (slice + 1) * QPS_PER_SLICE; q++) begin
      int current;
      current = q == qp ? value : model.slot_min[q];
      sum += current;
      zero += current == 0;
    end
    return SLOTS_PER_SLICE - sum >= 8 + zero;
  endfunction

  task automatic slot_min_write(int qp, int value, bit refused);
    int old;
    old = model.slot_min[qp];
    if (refused) begin
      reg_write(qp_register(qp, SLOT_MIN), 32'(value), AHB_ERROR);
      min_refused_expected++;
      reg_check(qp_register(qp, SLOT_MIN), 32'(old), "SLOT_MIN after a refused write");
    end else begin
      reg_write(qp_register(qp, SLOT_MIN), 32'(value));
    end
  endtask

  task automatic registers_slot_min();
    int slice;
    int base;
    int hog;
    int idle_qp;
    slice = 0;
    base = 0;

    // Slot minimum deadlock case. Minimum 2 on QPs 0 to 119 leaves a pool of 16 slots, exactly 8
    // plus the 8 QPs at minimum 0. Each of those posts misaligned 1,000-byte descriptors, which keep
    // one pool slot between reads, and every descriptor must still drain. QP 127 first gets back
    // the reset values that the per-QP checks changed.
    reg_write(qp_register(base + 127, QUANTUM), 32'd512);
    set_quota(base + 127, 16);
    slot_min_write(base + 127, 0, 1'b0);
    for (int q = base; q < base + 120; q++) begin
      slot_min_write(q, 2, !slot_min_allowed(q, 2));
    end
    phase("misaligned descriptors on a pool of 16 slots");
    host_latency(60.0, 8);
    model.windows_held_peak[slice] = 0;
    for (int round = 0; round < 2; round++) begin
      for (int q = base + 120; q < base + QPS_PER_SLICE; q++) begin
        send(q, random_address(512) + 64'd32, 1000, cycle);
      end
    end
    wait_drained();
    phase($sformatf("QPs at minimum 0 held at most %0d windows from read to payload", model.windows_held_peak[slice]));

    // the pool rule refuses minimum 2 on the QPs left at 0
    for (int q = base + 120; q < base + QPS_PER_SLICE; q++) begin
      slot_min_write(q, 2, 1'b1);
    end
    reg_check(REG_MIN_REFUSED, 32'(min_refused_expected), "MIN_REFUSED");

    // a core reset clears the minimums sooner than 120 writes
    core_reset_pulse();
    core_setup();
    reg_check(qp_register(base + 5, SLOT_MIN), 32'd0, "SLOT_MIN after core reset");
    slot_min_write(base + 3, 15, 1'b0);
    slot_min_write(base + 4, 15, !slot_min_allowed(base + 4, 15));
    slot_min_write(base + 3, 0, 1'b0);
    slot_min_write(base + 4, 0, 1'b0);

    // a QP that holds slots keeps its minimum, whichever way it moves
    hog = base + 10;
    idle_qp = base + 90;
    slot_min_write(hog, 2, 1'b0);
    model.hold_all = 1'b1;
    watchdog_paused = 1'b1;
    host_latency(20.0, 0);
    send(hog, random_address(512), 512, cycle);
    `TRF_TB_WAIT(model.outstanding[hog] == 1, 2000, "read of the QP under test")
    wait_cycles(50);
    slot_min_write(hog, 4, 1'b1);
    slot_min_write(hog, 1, 1'b1);
    slot_min_write(hog, 2, 1'b0);
    model.hold_all = 1'b0;
    wait_drained();
    slot_min_write(hog, 0, 1'b0);

    // A raise may take exactly the shared slots that are free. With 248 slots held the pool has
    // 8 left, so a minimum of 8 is taken, and a minimum of 1 on another QP is then refused.
    model.hold_all = 1'b1;
    for (int i = 0; i < 31; i++) begin
      send(base + 10 + i % 4, random_address(512), 512, cycle);
    end
    `TRF_TB_WAIT(model.windows_held[slice] >= SLOTS_PER_SLICE - 8, 5000, "248 slots of the slice")
    wait_cycles(50);
    slot_min_write(idle_qp, 8, 1'b0);
    slot_min_write(idle_qp + 1, 1, 1'b1);
    slot_min_write(idle_qp, 0, 1'b0);

    // no raise goes past the shared slots that are free, and no read past the slots
    for (int i = 0; i < 3; i++) begin
      send(base + 11 + i, random_address(512), 512, cycle);
    end
    `TRF_TB_WAIT(model.windows_held[slice] >= SLOTS_PER_SLICE, 5000, "slots of the slice")
    wait_cycles(50);
    if (model.windows_held[slice] != SLOTS_PER_SLICE) begin
      fail("slot reservation", $sformatf("slice %0d holds %0d slots with the host silent", slice,
                                         model.windows_held[slice]));
    end
    slot_min_write(idle_qp, 1, 1'b1);
    for (int q = base + 10; q < base + 14; q++) begin
      slot_min_write(q, 0, 1'b0);
    end
    reg_check(REG_MIN_REFUSED, 32'(min_refused_expected), "MIN_REFUSED");
    model.hold_all = 1'b0;
    watchdog_paused = 1'b0;
    wait_drained();
    slot_min_write(idle_qp, 1, 1'b0);
    slot_min_write(idle_qp, 0, 1'b0);
  endtask

  // SLOT_MIN write against the last slot release. A QP at minimum 2 holds one 512-byte read while
  // the host waits, and a write of minimum 4 then starts at a delay from the host's release that
  // grows by one cycle a pass. Either answer is legal, but the value read back and MIN_REFUSED
  // must agree with it.
  task automatic registers_slot_min_race();
    int qp;
    int earliest;
    int latest;
    int refused;
    int accepted;
    qp = 20;
    refused = 0;
    accepted = 0;
    slot_min_write(qp, 2, 1'b0);
    host_latency(0.0, 0);
    watchdog_paused = 1'b1;

    // The slice checks a write 13 cycles after the bus starts it and frees the read's last slot
    // 16 cycles after the release, so these delays put the check in every cycle from before the
    // first beat reaches the slice to a few cycles after the last one has left.
    earliest = -15;
    latest = 8;
    for (int delay = earliest; delay <= latest; delay++) begin
      int write_at;
      int release_at;
      string outcome;
      logic [31:0] data;
      ahb_result_t result;
      model.hold_all = 1'b1;
      send(qp, random_address(512), 512, cycle);
      `TRF_TB_WAIT(model.outstanding[qp] == 1, 2000, "read of the racing QP")
      wait_cycles(model.latency_cycles + model.jitter_cycles);

      // The write always starts in the same phase of the fabric clock, which runs at half the
      // core rate, and the release moves instead, so that each pass moves the check by one cycle.
      write_at = delay > 0 ? delay + delay % 2 : 0;
      release_at = write_at - delay;
      @(posedge fabric_clk);
      @(posedge core_clk);
      fork
        begin
          wait_cycles(release_at);
          model.hold_all = 1'b0;
        end
        begin
          wait_cycles(write_at);
          reg_access(qp_register(qp, SLOT_MIN), 1'b1, 32'd4, WORD, data, result);
        end
      join

      // outcome against the registers
      if (result == AHB_ERROR) begin
        outcome = "refused";
        refused++;
        min_refused_expected++;
      end else if (result == AHB_OKAY) begin
        outcome = "accepted";
        accepted++;
        note_write(qp_register(qp, SLOT_MIN), 32'd4);
      end else begin
        outcome = result_name(result);
        fail("registers", $sformatf("SLOT_MIN write at %0d cycles from the release: %s", delay, outcome));
      end
      reg_check(qp_register(qp, SLOT_MIN), 32'(model.slot_min[qp]),
                $sformatf("SLOT_MIN after a write %s at %0d cycles from the release", outcome, delay));
      reg_check(REG_MIN_REFUSED, 32'(min_refused_expected),
                $sformatf("MIN_REFUSED after a SLOT_MIN write %s at %0d cycles from the release", outcome, delay));

      // back to minimum 2 once the QP holds no slots
      `TRF_TB_WAIT(model.payload_queue[qp].size() == 0, 2000, "payload of the racing QP")
      if (model.slot_min[qp] != 2) begin
        slot_min_write(qp, 2, 1'b0);
      end
    end
    model.hold_all = 1'b0;
    watchdog_paused = 1'b0;
    slot_min_write(qp, 0, 1'b0);
    phase($sformatf("SLOT_MIN writes from %0d to %0d cycles from the release: %0d refused, %0d accepted",
                    earliest, latest, refused, accepted));

    // a sweep that missed the window in either direction proves nothing
    if (refused == 0 || accepted == 0) begin
      fail("bench", "the SLOT_MIN writes around the last slot release were all answered alike");
    end
  endtask

  task automatic run_registers();
    bring_up();
    phase("global registers");
    registers_globals();
    phase("per-QP registers");
    registers_per_qp();

    // descriptors of length 0 are dropped and counted
    for (int i = 0; i < 5; i++) begin
      send(int'($urandom_range(num_slices * QPS_PER_SLICE - 1)), random_address(1), 0, cycle);
    end
    if (num_slices < 8) begin
      send(num_slices * QPS_PER_SLICE + 3, random_address(1), 100, cycle);
    end
    wait_drained();
    phase("writes to the served QP");
    registers_served_qp();
    phase("quota cut in a turn");
    registers_quota_cut();
    phase("SLOT_MIN rules");
    registers_slot_min();
    phase("SLOT_MIN write against the last slot release");
    registers_slot_min_race();
    check_counters();
  endtask

  // limits: every tag, every slot, quotas, minimums, a full descriptor buffer, throttled ports
  // Every tag in use, with QPs at their full tag quota. Twelve QPs of slices 1 and up (rows 98
  // to 100) hold 192 reads of two windows at quota 16, each with a seventeenth read waiting.
  // Slice 0 then takes the last 64 tags, 192 to 255, with reads that end in an error in their
  // first window, so its error path marks the second windows of the highest tags.
  task automatic limits_tags();
    int base;
    reg_write(REG_MRRS, 32'd0);
    model.hold_all = 1'b1;
    watchdog_paused = 1'b1;
    for (int k = 0; k < 12; k++) begin
      send((1 + k % (num_slices - 1)) * QPS_PER_SLICE + 98 + k / (num_slices - 1), random_address(128),
           17 * 128, cycle);
    end
    `TRF_TB_WAIT(model.tags_outstanding >= 192, 4000, "192 tags in use")
    wait_cycles(100);
    for (int q = QPS_PER_SLICE; q < MAX_QPS; q++) begin
      if (model.outstanding[q] != 0 && model.outstanding[q] != 16) begin
        fail("tag quota", $sformatf("QP %0d has %0d reads open, expected its quota of 16", q, model.outstanding[q]));
      end
    end

    model.error_first_percent = 100;
    base = model.cpl_errors_expected;
    for (int q = 98; q < 102; q++) begin
      send(q, random_address(128), 2048, cycle);
    end
    `TRF_TB_WAIT(model.tags_outstanding >= NUM_TAGS, 4000, "every tag in use")
    model.error_first_percent = 0;
    wait_cycles(100);
    reg_check(REG_TAGS_IN_USE, 32'd256, "TAGS_IN_USE");
    if (model.tags_outstanding != NUM_TAGS) begin
      fail("tag pool", $sformatf("%0d tags open", model.tags_outstanding));
    end

    model.hold_all = 1'b0;
    watchdog_paused = 1'b0;
    wait_drained();
    if (model.cpl_errors_expected - base != 64) begin
      fail("bench", $sformatf("%0d error completions on the last 64 tags", model.cpl_errors_expected - base));
    end
    reg_write(REG_MRRS, 32'd2);
  endtask

  // Two copies of one QP row case. One QP posts single-window descriptors back to back, and later
  // with gaps of up to three cycles, while every read is answered in the cycle after its request,
  // so the drain empties the QP's list in the cycles in which allocation appends to it. The slot
  // fill at the end of the run shows that no slot was lost.
  task automatic limits_single_windows();
    int qp;
    int latency;
    int jitter;
    longint not_before;
    qp = (2 % num_slices) * QPS_PER_SLICE + 50;
    latency = model.latency_cycles;
    jitter = model.jitter_cycles;
    host_latency(0.0, 0);
    model.answer_at_once = 1'b1;
    model.fresh_missed = 0;
    not_before = cycle;
    for (int i = 0; i < 112; i++) begin
      int offset;
      offset = int'($urandom_range(63));
      if (i >= 56) begin
        not_before += longint'($urandom_range(3));
      end
      send(qp, random_address(64) + 64'(offset), 1 + int'($urandom_range(63 - offset)), not_before);
    end
    wait_drained();
    model.answer_at_once = 1'b0;
    if (model.fresh_missed != 0) begin
      fail("bench", $sformatf("%0d reads were not answered in the cycle after their request", model.fresh_missed));
    end
    model.latency_cycles = latency;
    model.jitter_cycles = jitter;
  endtask

  // Every slot in use on one slice of each column (the north row), after the other limits
  // have run, so a slot lost or counted twice on the way shows as a slice that stops short of
  // 256 or goes past it.
  task automatic limits_slots();
    int mask;
    mask = 8'b0101_0101 & all_slices();
    model.hold_all = 1'b1;
    watchdog_paused = 1'b1;
    for (int s = 0; s < num_slices; s++) begin
      model.windows_held_peak[s] = model.windows_held[s];
    end
    gen_start(mask, 3, 4, 4096, 4096, 64, 512, 0, 110);
    for (int s = 0; s < num_slices; s += 2) begin
      `TRF_TB_WAIT(model.windows_held[s] >= SLOTS_PER_SLICE, 8000, "every slot in use")
    end
    wait_cycles(100);
    for (int s = 0; s < num_slices; s += 2) begin
      if (model.windows_held_peak[s] != SLOTS_PER_SLICE) begin
        fail("slot reservation", $sformatf("slice %0d peaked at %0d slots", s, model.windows_held_peak[s]));
      end
    end
    gen_stop();
    model.hold_all = 1'b0;
    watchdog_paused = 1'b0;
    wait_drained();
  endtask

  task automatic limits_quota();
    int slice;
    int base;
    longint generated;
    slice = 0;
    base = slice * QPS_PER_SLICE + 32;
    for (int q = 0; q < 16; q++) begin
      set_quota(base + q, q % 4 == 0 ? 0 : 1);
      model.outstanding_peak[base + q] = 0;
    end
    host_latency(40.0, 8);
    generated = gen_count;
    gen_start(1 << slice, 16, 40, 64, 1024, 64, 64, 0, 32);
    `TRF_TB_WAIT(gen_count >= generated + 28, 100000, "quota traffic")
    gen_stop();
    wait_drained();

    // the QPs stay at quota 1, and the later phases use other QPs
    for (int q = 0; q < 16; q++) begin
      if (model.outstanding_peak[base + q] > 1) begin
        fail("tag quota", $sformatf("QP %0d had %0d reads open at quota 1", base + q, model.outstanding_peak[base + q]));
      end
    end
  endtask

  task automatic limits_minimum();
    int slice;
    int base;
    int guarded;
    longint paid;
    slice = 2;
    base = slice * QPS_PER_SLICE;
    guarded = base + 100;
    reg_write(qp_register(guarded, SLOT_MIN), 32'd8);

    // two QPs fill the shared pool while the host holds their reads
    model.hold_qp[base + 1] = 1'b1;
    model.hold_qp[base + 2] = 1'b1;
    watchdog_paused = 1'b1;
    host_latency(20.0, 2);
    gen_start(1 << slice, 2, 5, 4096, 4096, 64, 512, 0, 1);
    `TRF_TB_WAIT(model.windows_held[slice] >= SLOTS_PER_SLICE - 8, 8000, "the shared pool in use")
    wait_cycles(100);
    gen_stop();
    if (model.windows_held[slice] != SLOTS_PER_SLICE - 8) begin
      fail("slot reservation", $sformatf("the shared pool of slice %0d took %0d slots, expected %0d",
                                         slice, model.windows_held[slice], SLOTS_PER_SLICE - 8));
    end

    // the guarded QP still runs on its own minimum
    paid = model.paid_beats_qp[guarded];
    for (int i = 0; i < 6; i++) begin
      send(guarded, random_address(64), 1024, cycle);
    end
    `TRF_TB_WAIT(model.paid_beats_qp[guarded] == paid + 96, 8000, "payload of the QP on its minimum")
    model.hold_qp[base + 1] = 1'b0;
    model.hold_qp[base + 2] = 1'b0;
    watchdog_paused = 1'b0;
    wait_drained();
    reg_write(qp_register(guarded, SLOT_MIN), 32'd0);
  endtask

  task automatic limits_descriptor_buffer();
    int slice;
    longint accepted;
    longint stalled_at;
    slice = 4 % num_slices;
    set_quota(slice * QPS_PER_SLICE + 9, 1);
    model.hold_all = 1'b1;
    watchdog_paused = 1'b1;
    accepted = model.descriptors_accepted_slice[slice];

    // With quota 1 the QP takes one read at a time, so its descriptors stay in the buffer.
    for (int i = 0; i < 48; i++) begin
      send(slice * QPS_PER_SLICE + 9, random_address(1), 1 + int'($urandom_range(127)), cycle);
    end
    send(((slice + 1) % num_slices) * QPS_PER_SLICE, random_address(64), 256, cycle);

    // the port stops with the buffer full and stays stopped
    stalled_at = cycle;
    while (cycle - stalled_at < 100) begin
      longint previous;
      previous = model.descriptors_accepted_slice[slice];
      wait_cycles(1);
      if (model.descriptors_accepted_slice[slice] != previous) begin
        stalled_at = cycle;
      end
    end
    if (model.descriptors_accepted_slice[slice] - accepted < 32) begin
      fail("descriptor buffer", $sformatf("slice %0d took %0d descriptors before desc_ready fell", slice,
                                          model.descriptors_accepted_slice[slice] - accepted));
    end
    if (desc_ready) begin
      fail("descriptor buffer", "desc_ready rose with the buffer still full");
    end
    set_quota(slice * QPS_PER_SLICE + 9, 16);
    model.hold_all = 1'b0;
    watchdog_paused = 1'b0;
    wait_drained();
  endtask

  // Each slice should get the same share of a throttled port. We allow 15% around the mean, over
  // 1,200 cycles for requests (about 20 a slice) and 800 for payload (about 36 a slice).
  task automatic check_shares(longint counts[MAX_SLICES], string port);
    longint total;
    real mean;
    total = 0;
    for (int s = 0; s < num_slices; s++) begin
      total += counts[s];
    end
    mean = real'(total) / real'(num_slices);
    $display("%s shares per slice:%s", port, "");
    for (int s = 0; s < num_slices; s++) begin
      $display("  slice %0d: %0d", s, counts[s]);
      if (real'(counts[s]) < 0.85 * mean || real'(counts[s]) > 1.15 * mean) begin
        fail("fairness", $sformatf("slice %0d got %0d of %0d %s, mean %0.1f", s, counts[s], total, port, mean));
      end
    end
  endtask

  task automatic limits_throttle();
    longint start[MAX_SLICES];
    longint counts[MAX_SLICES];
    longint qp_start[MAX_SLICES][4];
    host_latency(60.0, 4);
    gen_start(all_slices(), 4, 4, 512, 2048, 64, 64, 0, 64);

    // read requests as the bottleneck
    rreq_ready_percent = 10;
    wait_cycles(200);
    for (int s = 0; s < MAX_SLICES; s++) begin
      start[s] = model.reads_slice[s];
      for (int k = 0; k < 4; k++) begin
        qp_start[s][k] = model.reads_qp[s * QPS_PER_SLICE + 64 + k];
      end
    end
    wait_cycles(1200);
    for (int s = 0; s < MAX_SLICES; s++) begin
      counts[s] = model.reads_slice[s] - start[s];
    end
    check_shares(counts, "read requests");

    // Inside a slice the round robin gives each of the four QPs about one read a turn, so none
    // may fall below a third of the slice's mean.
    for (int s = 0; s < num_slices; s++) begin
      for (int k = 0; k < 4; k++) begin
        longint reads;
        reads = model.reads_qp[s * QPS_PER_SLICE + 64 + k] - qp_start[s][k];
        if (3 * 4 * reads < counts[s]) begin
          fail("fairness", $sformatf("QP %0d got %0d of the %0d reads of slice %0d", s * QPS_PER_SLICE + 64 + k,
                                     reads, counts[s], s));
        end
      end
    end
    rreq_ready_percent = 100;

    // payload as the bottleneck
    pay_ready_percent = 30;
    wait_cycles(200);
    for (int s = 0; s < MAX_SLICES; s++) begin
      start[s] = model.paid_beats_slice[s];
    end
    wait_cycles(800);
    for (int s = 0; s < MAX_SLICES; s++) begin
      counts[s] = model.paid_beats_slice[s] - start[s];
    end
    check_shares(counts, "payload beats");
    gen_stop();
    pay_ready_percent = 100;
    wait_drained();
  endtask

  // DRR shares. Four QPs of one slice get quanta of 512, 512, 1,024 and 2,048 bytes, and each is
  // kept backlogged with bytes of its own. rreq_ready is held to 6% of cycles with a fast host, so
  // the scheduler's turns set the shares (the shares run has the slots set them instead). Over the
  // window each QP's bytes may differ from its quantum's share of the total by the deficit that it
  // carries in and out, under one quantum plus one 512-byte read.
  task automatic limits_drr();
    int slice;
    int base;
    int quantum[4];
    longint start[4];
    longint bytes[4];
    longint total;
    int dry[4];
    quantum = '{512, 512, 1024, 2048};
    dry = '{0, 0, 0, 0};
    slice = 6 % num_slices;
    base = slice * QPS_PER_SLICE + 20;
    reg_write(qp_register(base + 2, QUANTUM), 32'(quantum[2]));
    reg_write(qp_register(base + 3, QUANTUM), 32'(quantum[3]));
    host_latency(20.0, 2);
    rreq_ready_percent = 6;
    gen_start(1 << slice, 4, 0, 2048, 2048, 64, 64, 0, 20);
    gen_qp_backlog_bytes = 6144;
    wait_cycles(200);
    for (int i = 0; i < 4; i++) begin
      start[i] = model.issued_bytes[base + i];
    end
    repeat (2000) begin
      wait_cycles(1);
      for (int i = 0; i < 4; i++) begin
        dry[i] += model.unissued_bytes[base + i] == 0;
      end
    end
    total = 0;
    for (int i = 0; i < 4; i++) begin
      bytes[i] = model.issued_bytes[base + i] - start[i];
      total += bytes[i];
    end
    if (total < 10 * 4096) begin
      fail("bench", $sformatf("the DRR window held only %0d bytes, under ten rounds", total));
    end
    for (int i = 0; i < 4; i++) begin
      longint expected;
      expected = total * quantum[i] / 4096;
      $display("DRR QP %0d, quantum %0d: %0d bytes, expected %0d, %0d cycles with nothing to issue",
               base + i, quantum[i], bytes[i], expected, dry[i]);
      if (dry[i] != 0) begin
        fail("drr", $sformatf("QP %0d had nothing to issue for %0d cycles of the window", base + i, dry[i]));
      end
      if (bytes[i] < expected - quantum[i] - 512 || bytes[i] > expected + quantum[i] + 512) begin
        fail("drr", $sformatf("QP %0d with quantum %0d issued %0d bytes, expected %0d", base + i, quantum[i],
                              bytes[i], expected));
      end
    end
    rreq_ready_percent = 100;
    gen_stop();
    wait_drained();
    reg_write(qp_register(base + 2, QUANTUM), 32'd512);
    reg_write(qp_register(base + 3, QUANTUM), 32'd512);
  endtask

  // DRR turns. Two QPs of one slice post 4 KB descriptors that split into 512-byte reads. While
  // both have work, the QP of quantum 4,096 sends eight reads a turn and the QP of quantum 512
  // sends one, so the slice's requests alternate in runs of eight and one.
  task automatic limits_drr_turns();
    int base;
    int wide;
    int narrow;
    int run_qp[$];
    int run_length[$];
    string runs;
    base = (6 % num_slices) * QPS_PER_SLICE;
    wide = base + 24;
    narrow = base + 25;
    reg_write(qp_register(wide, QUANTUM), 32'd4096);
    host_latency(20.0, 2);
    rreq_trace.delete();
    rreq_tracing = 1'b1;
    for (int i = 0; i < 3; i++) begin
      send(wide, random_address(512), 4096, cycle);
      send(narrow, random_address(512), 4096, cycle);
    end
    wait_drained();
    rreq_tracing = 1'b0;

    foreach (rreq_trace[i]) begin
      if (run_qp.size() != 0 && run_qp[$] == rreq_trace[i]) begin
        run_length[$]++;
      end else begin
        run_qp.push_back(rreq_trace[i]);
        run_length.push_back(1);
      end
    end
    runs = "";
    foreach (run_qp[i]) begin
      runs = {runs, $sformatf(" %0d", run_length[i])};
    end
    $display("DRR turns of QPs %0d and %0d, reads in a row:%s", wide, narrow, runs);

    // the narrow QP's last run follows the wide QP's last read
    foreach (run_qp[i]) begin
      if ((run_qp[i] == wide && run_length[i] != 8)
          || (run_qp[i] == narrow && i != run_qp.size() - 1 && run_length[i] != 1)) begin
        fail("drr", $sformatf("QP %0d sent %0d reads in one turn, quantum %0d", run_qp[i], run_length[i],
                              run_qp[i] == wide ? 4096 : 512));
      end
    end
    if (run_qp.size() < 6) begin
      fail("bench", $sformatf("the DRR turns gave only %0d runs", run_qp.size()));
    end
    reg_write(qp_register(wide, QUANTUM), 32'd512);
  endtask

  // DRR credit at the tag quota. QP 0 of each slice has QUANTUM 64 and TAG_QUOTA 1, so a
  // 512-byte read needs eight turns, and a QP at its quota takes no turn. Its first read is
  // held at the host while nothing else of the slice has work. QP 1 then posts single-window
  // descriptors with QUANTUM 64, one read a turn, and QP 0's reads are answered. Each read of
  // QP 0 spends its deficit to 0, so between the end of one read and the request of the next,
  // QP 1 takes the seven turns that fall between QP 0's eight and issues at least seven reads.
  task automatic limits_drr_credit();
    int slow[MAX_SLICES];
    longint fast_at_end[MAX_SLICES];
    longint slow_reads[MAX_SLICES];
    bit open[MAX_SLICES];
    int checked;
    host_latency(20.0, 0);
    for (int s = 0; s < num_slices; s++) begin
      slow[s] = s * QPS_PER_SLICE;
      reg_write(qp_register(slow[s], QUANTUM), 32'd64);
      reg_write(qp_register(slow[s] + 1, QUANTUM), 32'd64);
      set_quota(slow[s], 1);
      model.hold_qp[slow[s]] = 1'b1;
      send(slow[s], random_address(512), 1536, cycle);
    end
    watchdog_paused = 1'b1;
    for (int s = 0; s < num_slices; s++) begin
      `TRF_TB_WAIT(model.outstanding[slow[s]] == 1, 2000, "first read of the slow QP")
    end
    wait_cycles(200);
    gen_start(all_slices(), 1, 24, 64, 64, 64, 64, 0, 1);
    for (int s = 0; s < num_slices; s++) begin
      `TRF_TB_WAIT(model.reads_qp[slow[s] + 1] != 0, 2000, "reads of the fast QP")
    end

    for (int s = 0; s < num_slices; s++) begin
      model.hold_qp[slow[s]] = 1'b0;
      fast_at_end[s] = 0;
      slow_reads[s] = model.reads_qp[slow[s]];
      open[s] = 1'b1;
    end
    checked = 0;
    while (checked < 2 * num_slices && cycle < max_cycles) begin
      wait_cycles(1);
      for (int s = 0; s < num_slices; s++) begin
        if (open[s] && model.outstanding[slow[s]] == 0) begin
          fast_at_end[s] = model.reads_qp[slow[s] + 1];
          open[s] = 1'b0;
        end
        if (model.reads_qp[slow[s]] != slow_reads[s]) begin
          slow_reads[s] = model.reads_qp[slow[s]];
          open[s] = 1'b1;
          checked++;
          if (model.reads_qp[slow[s] + 1] - fast_at_end[s] < 7) begin
            fail("drr", $sformatf("QP %0d read again after %0d reads of QP %0d, but QUANTUM 64 needs 8 turns for 512 bytes",
                                  slow[s], model.reads_qp[slow[s] + 1] - fast_at_end[s], slow[s] + 1));
          end
        end
      end
    end
    gen_stop();
    watchdog_paused = 1'b0;
    wait_drained();
  endtask

  // Payload held from before the first completion until every tag of the reads has returned,
  // so that the slice keeps nothing but slots and output beats while its clock stop waits on
  // desc_busy. The payload must then leave whole and in order. The first QP's payload is complete
  // before the other three post, so the drain is parked on it, and after 64 of its 128 slots the
  // round robin takes the next QP up, then the ones after. The last QP is row 103, far above the
  // others, with aligned payload.
  task automatic limits_payload_held();
    int base;
    int held[4];
    int first_seen[$];
    string order;
    longint paid;
    logic [31:0] data;
    int run;
    int longest;
    base = (6 % num_slices) * QPS_PER_SLICE + 4;
    held = '{base, base + 1, base + 2, base + 99};
    host_latency(20.0, 2);
    pay_ready_percent = 0;
    watchdog_paused = 1'b1;
    wait_cycles(2);
    paid = model.pay_beats_total;
    for (int q = 0; q < 4; q++) begin
      for (int i = 0; i < 2; i++) begin
        if (q == 0) begin
          send(held[q], random_address(64), 4096, cycle);
        end else if (q == 1) begin
          send(held[q], random_address(64), 1024, cycle);
        end else if (q == 2) begin
          send(held[q], random_address(64) + 64'd32, 1000, cycle);
        end else begin
          send(held[q], random_address(64), 512, cycle);
        end
      end
      `TRF_TB_WAIT(send_queue.size() == 0 && model.reads_expected == 0 && model.tags_outstanding == 0, 4000,
                   "completions of the held payload")
    end
    data = 32'd1;
    for (int tries = 0; tries < 8 && data != 0; tries++) begin
      reg_read(REG_TAGS_IN_USE, data);
    end
    if (data != 0) begin
      fail("tag pool", $sformatf("TAGS_IN_USE reads %0d after the last completion", data));
    end
    wait_cycles(100);
    if (model.pay_beats_total != paid || model.descriptors_open[base / QPS_PER_SLICE] != 8 || !pay_valid) begin
      fail("bench", "the held payload was not waiting at the port");
    end
    pay_trace.delete();
    pay_tracing = 1'b1;
    pay_ready_percent = 100;
    watchdog_paused = 1'b0;
    wait_drained();
    pay_tracing = 1'b0;
    foreach (pay_trace[i]) begin
      int seen[$];
      seen = first_seen.find_first_index(x) with (x == pay_trace[i]);
      if (seen.size() == 0) begin
        first_seen.push_back(pay_trace[i]);
      end
    end
    order = "";
    foreach (first_seen[i]) begin
      order = {order, $sformatf(" %0d", first_seen[i])};
    end
    if (first_seen.size() != 4 || first_seen[0] != held[0] || first_seen[1] != held[1] || first_seen[2] != held[2]
        || first_seen[3] != held[3]) begin
      fail("drain", $sformatf("held QPs %0d, %0d, %0d and %0d drained in the order%s", held[0], held[1], held[2],
                              held[3], order));
    end

    // The first QP holds 128 slots with the others ready, so it leaves after 64.
    run = 0;
    longest = 0;
    foreach (pay_trace[i]) begin
      run = (i != 0 && pay_trace[i] == pay_trace[i - 1]) ? run + 1 : 1;
      longest = run > longest ? run : longest;
    end
    if (longest > 64) begin
      fail("drain", $sformatf("QP %0d sent %0d beats in a row with other QPs ready", base, longest));
    end
  endtask

  task automatic run_limits();
    bring_up();
    phase("every tag in use");
    limits_tags();
    phase("single-window descriptors of one QP");
    limits_single_windows();
    phase("quota 1 on 16 QPs");
    limits_quota();
    phase("a QP on its minimum with the pool full");
    limits_minimum();
    phase("descriptor buffer full");
    limits_descriptor_buffer();
    phase("DRR shares");
    limits_drr();
    phase("DRR turns");
    limits_drr_turns();
    phase("DRR credit at the tag quota");
    limits_drr_credit();
    phase("throttled ports");
    limits_throttle();
    phase("payload held until the tags return");
    limits_payload_held();
    phase("every slot of the north slices in use");
    limits_slots();
    check_counters();
  endtask

  // DRR shares with the reorder slots as the bottleneck. QPs of slice 1 at TAG_QUOTA 255 each
  // keep six 4 KB descriptors with reads still to request, and the host answers every read 60
  // cycles after its transfer. The slice then issues faster than it drains, so once its slots are
  // full reservation refuses reads and the slots set the pace. While every QP stays backlogged,
  // DRR gives each QP its quantum once a round and carries less than one read of deficit into
  // and out of a stretch of reads. With a round cut at each end of the stretch, a QP's bytes may
  // differ from its quantum's share of the total by one quantum and two 512-byte reads, which
  // over 720 reads is 1.4 to 2.5% of the shares for quanta of 512 to 1,536.
  real shares_worst_percent;

  function automatic void shares_feed(int qps[$]);
    foreach (qps[i]) begin
      if (backlog_bytes(qps[i]) <= 5 * 4096) begin
        send(qps[i], random_address(4096), 4096, cycle);
      end
    end
  endfunction

  task automatic shares_case(int rows[$], int quanta[$], int measured_reads);
    int slice;
    int qps[$];
    int quantum_sum;
    longint bytes[$];
    longint total;
    longint first_read;
    longint window_start;
    string measured;
    string expected;
    slice = 1;
    quantum_sum = 0;
    foreach (rows[i]) begin
      qps.push_back(slice * QPS_PER_SLICE + rows[i]);
      reg_write(qp_register(qps[i], QUANTUM), 32'(quanta[i]));
      set_quota(qps[i], 255);
      quantum_sum += quanta[i];
    end
    host_latency(75.0, 0);
    model.oldest_first_percent = 100;
    model.split_percent = 0;

    // the first 60 reads fill the slots
    first_read = model.reads_slice[slice];
    while (model.reads_slice[slice] < first_read + 60) begin
      shares_feed(qps);
      wait_cycles(1);
    end
    foreach (qps[i]) begin
      bytes.push_back(model.issued_bytes[qps[i]]);
    end
    window_start = cycle;
    while (model.reads_slice[slice] < first_read + 60 + measured_reads) begin
      shares_feed(qps);
      wait_cycles(1);
    end

    // bytes of each QP against its quantum's share
    total = 0;
    foreach (qps[i]) begin
      bytes[i] = model.issued_bytes[qps[i]] - bytes[i];
      total += bytes[i];
    end
    measured = "";
    expected = "";
    foreach (qps[i]) begin
      longint share;
      real error;
      share = total * quanta[i] / quantum_sum;
      error = 100.0 * real'(bytes[i] - share) / real'(share);
      if (error < 0.0) begin
        error = -error;
      end
      if (error > shares_worst_percent) begin
        shares_worst_percent = error;
      end
      $display("DRR QP %0d, quantum %0d: %0d bytes, share %0d", qps[i], quanta[i], bytes[i], share);
      if (bytes[i] < share - quanta[i] - 1024 || bytes[i] > share + quanta[i] + 1024) begin
        fail("drr", $sformatf("QP %0d with quantum %0d issued %0d of %0d bytes with the slots full, expected %0d",
                              qps[i], quanta[i], bytes[i], total, share));
      end
      measured = {measured, i == 0 ? "" : " : ", $sformatf("%0.2f", real'(bytes[i]) / real'(bytes[0]))};
      expected = {expected, i == 0 ? "" : " : ", $sformatf("%0.2f", real'(quanta[i]) / real'(quanta[0]))};
    end
    $display("DRR shares %s over %0d reads in %0d cycles, quanta %s", measured, measured_reads, cycle - window_start,
             expected);
    wait_drained();
  endtask

  task automatic run_shares();
    int rows[$];
    int quanta[$];
    bring_up();
    shares_worst_percent = 0.0;
    phase("DRR shares with slots full, QUANTUM 512, 1024 and 1536");
    rows = '{3, 34, 65};
    quanta = '{512, 1024, 1536};
    shares_case(rows, quanta, 720);
    phase("DRR shares with slots full, QUANTUM 100, 300, 1000 and 2000");
    rows = '{3, 34, 65, 96};
    quanta = '{100, 300, 1000, 2000};
    shares_case(rows, quanta, 720);
    phase("DRR shares with slots full, QUANTUM 512 and 4096");
    rows = '{3, 34};
    quanta = '{512, 4096};
    shares_case(rows, quanta, 720);
    $display("FIGURE drr_share_error_percent %0.1f", shares_worst_percent);
    check_counters();
  endtask

  // resets: a write and a read of QP 127 start in the first cycle after the core reset ends
  task automatic access_after_core_reset(int value);
    logic [31:0] data;
    ahb_result_t result;
    int refused;
    @(posedge core_rst_n);
    if (!fabric_rst_n) begin
      @(posedge fabric_rst_n);
    end
    refused = 0;
    do begin
      reg_access(qp_register(127, QUANTUM), 1'b1, 32'(value), WORD, data, result);
      refused += result == AHB_ERROR;
    end while (result == AHB_ERROR && refused < 10);
    if (result != AHB_OKAY) begin
      fail("reset", $sformatf("write to QP 127 after core reset: %s after %0d refusals", result_name(result), refused));
    end
    reg_check(qp_register(127, QUANTUM), 32'(value), "QUANTUM of QP 127 after core reset");
    core_setup(300);
  endtask

  task automatic core_reset_with_access(int value);
    fork
      core_reset_pulse();
      access_after_core_reset(value);
    join
  endtask

  // the first access after a fabric reset gets its own answer
  task automatic access_after_fabric_reset();
    logic [31:0] data;
    ahb_result_t result;
    @(posedge fabric_rst_n);
    reg_access(REG_ID, 1'b0, '0, WORD, data, result);
    if (result != AHB_OKAY || data != ID_VALUE) begin
      fail("reset", $sformatf("first read after fabric reset: %s 0x%08h", result_name(result), data));
    end
  endtask

  task automatic fabric_reset_with_access();
    fork
      fabric_reset_pulse();
      access_after_fabric_reset();
    join
  endtask

  // length of a write transfer, from its address phase to its response
  task automatic measure_transfer(logic [15:0] address, output int core_cycles, output int fabric_cycles);
    logic [31:0] data;
    ahb_result_t result;
    longint start_core;
    longint fabric_count;
    reg_read(address, data);
    start_core = cycle;
    fabric_count = 0;
    fork
      reg_access(address, 1'b1, data, WORD, data, result);
      begin
        while (1) begin
          @(posedge fabric_clk);
          fabric_count++;
          if (!u_ahb.busy) begin
            break;
          end
        end
      end
    join
    core_cycles = int'(cycle - start_core);
    fabric_cycles = int'(fabric_count);
    $display("write transfer to 0x%04h: %0d core cycles, %0d fabric cycles", address, core_cycles,
             fabric_cycles);
  endtask

  // A write cut by a core reset in any cycle ends, and never lands after the reset.
  task automatic sweep_core_reset(logic [15:0] address, logic [31:0] reset_value, string name);
    logic [31:0] data;
    ahb_result_t result;
    int core_cycles;
    int fabric_cycles;
    measure_transfer(address, core_cycles, fabric_cycles);
    for (int k = 0; k <= core_cycles; k++) begin
      @(posedge fabric_clk);
      fork
        reg_access(address, 1'b1, reset_value ^ 32'(k + 1), WORD, data, result);
        begin
          wait_cycles(k);
          core_reset_pulse();
        end
      join
      if (result == AHB_TIMEOUT || result == AHB_ABORTED) begin
        fail("reset", $sformatf("write to %s cut by a core reset %0d cycles in: %s", name, k, result_name(result)));
      end
      read_after_core_reset(address, data);
      if (data != reset_value) begin
        fail("registers", $sformatf("%s reads 0x%08h after a core reset %0d cycles into its write", name, data, k));
      end
      reg_check(REG_ID, ID_VALUE, "ID");
    end
    core_setup(32);
  endtask

  // A write cut by a fabric reset in any cycle lands whole or not at all, and the first access
  // after the reset gets its own answer.
  task automatic sweep_fabric_reset(logic [15:0] address, string name);
    logic [31:0] data;
    ahb_result_t result;
    logic [31:0] previous;
    logic [31:0] value;
    int core_cycles;
    int fabric_cycles;
    measure_transfer(address, core_cycles, fabric_cycles);
    reg_read(address, previous);
    for (int k = 0; k <= fabric_cycles; k++) begin
      value = 32'(16'h0100 + k);
      @(posedge fabric_clk);
      fork
        reg_access(address, 1'b1, value, WORD, data, result);
        begin
          repeat (k) @(posedge fabric_clk);
          fabric_reset_with_access();
        end
      join
      reg_read(address, data);
      if (data != previous && data != value) begin
        fail("reset", $sformatf("%s reads 0x%08h after a fabric reset %0d cycles into a write of 0x%08h",
                                name, data, k, value));
      end
      previous = data;
    end
    reg_write(address, 32'd512);
    reg_check(address, 32'd512, name);
  endtask

  task automatic resets_mid_traffic();
    logic [31:0] data;
    ahb_result_t result;
    host_latency(60.0, 8);
    model.split_percent = 50;
    model.oldest_first_percent = 50;

    // core reset alone
    phase("core reset alone in traffic");
    gen_start(all_slices(), 4, 4, 64, 2048, 1, 1);
    wait_cycles(100 + int'($urandom_range(150)));
    fork
      core_reset_pulse();
      access_after_core_reset(16'h0ABC);
      begin
        @(posedge core_rst_n);
        model.stale_from = cycle + 40;
        model.stale_to = cycle + 250;
        model.stale_limit = 16;
      end
    join
    wait_cycles(300);
    gen_stop();
    wait_drained();
    check_counters();

    // fabric reset alone, with an access in flight
    phase("fabric reset alone in traffic");
    gen_start(all_slices(), 4, 4, 64, 2048, 1, 1);
    wait_cycles(150);
    fork
      reg_access(qp_register(300 % (num_slices * QPS_PER_SLICE), QUANTUM), 1'b1, 32'd777, WORD, data, result);
      begin
        repeat (3) @(posedge fabric_clk);
        fabric_reset_with_access();
      end
    join
    reg_check(REG_QUARANTINE, 32'd300, "QUARANTINE after a fabric reset");
    wait_cycles(100);
    gen_stop();
    wait_drained();
    check_counters();

    // both together
    phase("both resets in traffic");
    gen_start(all_slices(), 4, 4, 64, 2048, 1, 1);
    wait_cycles(150);
    fork
      both_reset_pulse();
      access_after_core_reset(16'h0DEF);
    join
    wait_cycles(150);
    gen_stop();
    wait_drained();
    check_counters();
  endtask

  task automatic run_resets();
    logic [31:0] data;
    ahb_result_t result;
    bring_up();

    // accesses during a long core reset are refused, not held
    fork
      begin
        core_reset_assert();
        #(core_period_ns * 300.0);
        core_reset_release();
      end
      begin
        repeat (12) @(posedge fabric_clk);
        reg_access(REG_MRRS, 1'b1, 32'd1, WORD, data, result);
        if (result != AHB_ERROR) begin
          fail("reset", $sformatf("write during core reset: %s", result_name(result)));
        end
        reg_access(REG_ID, 1'b0, '0, WORD, data, result);
        if (result != AHB_ERROR) begin
          fail("reset", $sformatf("read during core reset: %s", result_name(result)));
        end
      end
    join
    core_setup(32);
    reg_check(REG_MRRS, 32'd2, "MRRS after a write during core reset");

    // every cycle of a register transfer: a global register for the core reset, and a per-QP one,
    // which the core finishes after a fabric reset, for the fabric reset
    phase("core reset in each cycle of a register write");
    sweep_core_reset(REG_MRRS, 32'd2, "MRRS");
    phase("fabric reset in each cycle of a register write");
    sweep_fabric_reset(qp_register(127, QUANTUM), "QUANTUM of QP 127");

    resets_mid_traffic();
  endtask

  // test selection
  initial begin
    #1;
    $display("run %s, seed %0d, core_clk %0.3f ns, fabric_clk %0.3f ns", test, seed, core_period_ns,
             fabric_period_ns);
    case (test)
      "workload": run_workload();
      "two_slice": run_two_slice();
      "partial": run_partial();
      "idle": run_idle();
      "cuts": run_cuts();
      "latency": run_latency();
      "latency_bound": run_latency_bound();
      "errors": run_errors();
      "registers": run_registers();
      "limits": run_limits();
      "shares": run_shares();
      "resets": run_resets();
      default: fail("bench", $sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule
