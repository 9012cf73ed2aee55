// Four-state run of trf_top: no control output may be unknown after reset
`timescale 1ns/1ps

module trf_fourstate_tb;

  parameter int SCAN_CHAINS = 1;

  // clocks and the minimum reset lengths of the plan
  localparam real CORE_PERIOD = 1.25;
  localparam real FABRIC_PERIOD = 2.5;
  localparam real FABRIC_PHASE = 0.31;
  localparam int CORE_RESET_CYCLES = 256;
  localparam int FABRIC_RESET_CYCLES = 128;

  // Outputs are checked from this many core cycles after the later reset release to the end.
  localparam int CHECK_DELAY = 1;

  localparam int HOST_LATENCY = 24;
  localparam int RUN_LIMIT = 8000;
  localparam int IDLE_TAIL = 64;
  localparam int UNKNOWN_TAIL = 200;
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_QUARANTINE = 16'h000C;
  localparam logic [31:0] ID_VALUE = 32'h5452_4601;

  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;

  logic                   cpl_valid = 1'b0;
  logic [31:0]            cpl_hdr = '0;
  logic [511:0]           cpl_data = '0;
  logic                   rreq_valid;
  logic [95:0]            rreq_data;
  logic                   rreq_ready = 1'b1;
  logic                   desc_valid = 1'b0;
  logic [127:0]           desc_data = '0;
  logic                   desc_ready;
  logic                   pay_valid;
  logic [511:0]           pay_data;
  logic [9:0]             pay_qp;
  logic                   pay_sop;
  logic                   pay_eop;
  logic [6:0]             pay_bytes;
  logic                   pay_err;
  logic                   pay_ready = 1'b1;
  logic [543:0]           dma_in = '0;
  logic [543:0]           dma_out;
  logic                   ahb_hsel = 1'b0;
  logic [15:0]            ahb_haddr = '0;
  logic [1:0]             ahb_htrans = 2'b00;
  logic                   ahb_hwrite = 1'b0;
  logic [2:0]             ahb_hsize = 3'b010;
  logic [31:0]            ahb_hwdata = '0;
  logic                   ahb_hreadyout;
  logic                   ahb_hresp;
  logic [31:0]            ahb_hrdata;
  logic [SCAN_CHAINS-1:0] scan_out;

  trf_top dut (
    .core_clk      (core_clk),
    .fabric_clk    (fabric_clk),
    .core_rst_n    (core_rst_n),
    .fabric_rst_n  (fabric_rst_n),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       ({SCAN_CHAINS{1'b0}}),
    .scan_out      (scan_out),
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
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata)
  );

  // clocks
  always #(CORE_PERIOD / 2) core_clk = !core_clk;

  initial begin
    #(FABRIC_PHASE);
    forever #(FABRIC_PERIOD / 2) fabric_clk = !fabric_clk;
  end

  // bench state
  longint core_cycle = 0;
  longint first_unknown_cycle = -1;
  longint release_cycle = -1;
  bit     checking = 1'b0;
  bit     failed = 1'b0;
  int     unknown_samples = 0;
  string  first_unknown = "";
  int     descriptors_sent = 0;
  int     payload_bytes = 0;
  int     payload_ends = 0;
  int     reads_answered = 0;
  int     expected_bytes = 0;
  int     expected_ends = 0;

  // reads waiting for the host
  logic [7:0]  read_tag[$];
  logic [63:0] read_address[$];
  int          read_bytes[$];
  longint      read_due[$];

  function automatic void fail(string message);
    $display("FOURSTATE FAIL %s", message);
    failed = 1'b1;
  endfunction

  // unknown output samples, the first one of each signal reported
  localparam int SIGNALS = 12;
  bit reported[SIGNALS];
  int reported_signals = 0;

  task automatic sample(int id, string name, logic [1023:0] value, int width, string domain);
    logic [1023:0] bits;
    bits = value & ((1024'(1) << width) - 1);
    if ($isunknown(bits)) begin
      unknown_samples++;
      if (!reported[id]) begin
        reported[id] = 1'b1;
        reported_signals++;
        if (first_unknown == "") begin
          first_unknown = name;
          first_unknown_cycle = core_cycle;
        end
        $display("FOURSTATE unknown %s = %b at %0.3f ns, core cycle %0d after release (%s)",
                 name, value[63:0], $realtime, core_cycle - release_cycle, domain);
      end
    end
  endtask

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
  end

  // core-domain outputs, sampled mid-cycle
  always @(negedge core_clk) begin
    if (checking) begin
      sample(0, "rreq_valid", 1024'(rreq_valid), 1, "core");
      sample(1, "desc_ready", 1024'(desc_ready), 1, "core");
      sample(2, "pay_valid", 1024'(pay_valid), 1, "core");
      sample(3, "scan_out", 1024'(scan_out), SCAN_CHAINS > 1024 ? 1024 : SCAN_CHAINS, "core");
      if (rreq_valid === 1'b1) begin
        sample(4, "rreq_data with rreq_valid", 1024'(rreq_data), 96, "core");
      end
      if (pay_valid === 1'b1) begin
        sample(5, "pay_qp with pay_valid", 1024'(pay_qp), 10, "core");
        sample(6, "pay_sop with pay_valid", 1024'(pay_sop), 1, "core");
        sample(7, "pay_eop with pay_valid", 1024'(pay_eop), 1, "core");
        sample(8, "pay_bytes with pay_valid", 1024'(pay_bytes), 7, "core");
        sample(9, "pay_err with pay_valid", 1024'(pay_err), 1, "core");
      end
    end
  end

  // fabric-domain outputs
  always @(negedge fabric_clk) begin
    if (checking) begin
      sample(10, "ahb_hreadyout", 1024'(ahb_hreadyout), 1, "fabric");
      sample(11, "ahb_hresp", 1024'(ahb_hresp), 1, "fabric");
    end
  end

  // resets at their minimum lengths, then the check
  initial begin
    int census;
    #0.1;
    census = $fourstate_census();
    if (census != 0) begin
      fail($sformatf("start state is not unknown (%0d known flops or memory words, -1: no macro found)",
                     census));
    end
    if (!$isunknown({rreq_valid, desc_ready, pay_valid, ahb_hreadyout, ahb_hresp})) begin
      fail("a registered control output is known before the first clock edge");
    end

    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n = 1'b1;
      end
      begin
        repeat (FABRIC_RESET_CYCLES) @(posedge fabric_clk);
        @(negedge fabric_clk);
        fabric_rst_n = 1'b1;
      end
    join
    @(posedge core_clk);
    release_cycle = core_cycle;
    repeat (CHECK_DELAY) @(posedge core_clk);
    checking = 1'b1;
    $display("FOURSTATE check starts at %0.3f ns, %0d core cycles after the later reset release",
             $realtime, CHECK_DELAY);
  end

  // AHB-Lite access, driven on the falling edge
  task automatic ahb_access(input logic [15:0] address, input logic write, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error);
    int waits;
    @(negedge fabric_clk);
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    waits = 0;
    do begin
      @(posedge fabric_clk);
      waits++;
    end while (ahb_hreadyout !== 1'b1 && waits < 200);
    @(negedge fabric_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = wdata;
    waits = 0;
    do begin
      @(posedge fabric_clk);
      waits++;
    end while (ahb_hreadyout !== 1'b1 && waits < 2000);
    rdata = ahb_hrdata;
    error = ahb_hresp !== 1'b0;
    if (waits >= 2000) begin
      fail($sformatf("no AHB response for 0x%04h", address));
    end
  endtask

  // registers: a short quarantine so that tags are granted, then the ID
  initial begin
    logic [31:0] rdata;
    bit error;
    wait (checking);
    for (int attempt = 0; attempt < 50; attempt++) begin
      ahb_access(REG_QUARANTINE, 1'b1, 32'd16, rdata, error);
      if (!error) begin
        break;
      end
      repeat (8) @(posedge fabric_clk);
    end
    if (error) begin
      fail("QUARANTINE write still answered ERROR after 50 attempts");
    end
    ahb_access(REG_ID, 1'b0, '0, rdata, error);
    if (error || rdata !== ID_VALUE) begin
      fail($sformatf("ID read gave %h, error %0d", rdata, error));
    end
  end

  // descriptors on three slices, with unaligned starts, MRRS and 4 KB cuts
  task automatic send_descriptor(input logic [63:0] address, input int length, input int qp);
    @(negedge core_clk);
    desc_valid = 1'b1;
    desc_data = {38'd0, 10'(qp), 16'(length), address};
    do begin
      @(posedge core_clk);
    end while (desc_ready !== 1'b1);
    @(negedge core_clk);
    desc_valid = 1'b0;
    descriptors_sent++;
    expected_bytes += length;
    expected_ends++;
  endtask

  initial begin
    wait (checking);
    send_descriptor(64'h0000_1000, 256, 3);
    send_descriptor(64'h0002_0020, 700, 130);
    send_descriptor(64'h0003_0FF0, 100, 300);
    send_descriptor(64'h0000_5000, 64, 3);
  end

  // host: every read answered after HOST_LATENCY cycles, one beat per 64-byte window
  always @(posedge core_clk) begin
    if (rreq_valid === 1'b1 && rreq_ready === 1'b1) begin
      read_tag.push_back(rreq_data[81:74]);
      read_address.push_back(rreq_data[63:0]);
      read_bytes.push_back(int'(rreq_data[73:64]));
      read_due.push_back(core_cycle + HOST_LATENCY);
    end
  end

  initial begin
    logic [7:0] tag;
    longint first_window;
    longint last_window;
    wait (checking);
    forever begin
      @(negedge core_clk);
      cpl_valid = 1'b0;
      if (read_due.size() != 0 && read_due[0] <= core_cycle) begin
        tag = read_tag.pop_front();
        first_window = read_address[0] >> 6;
        last_window = (read_address.pop_front() + read_bytes.pop_front() - 1) >> 6;
        void'(read_due.pop_front());
        for (longint window = first_window; window <= last_window; window++) begin
          cpl_valid = 1'b1;
          cpl_hdr = {23'd0, 1'b0, tag};
          for (int lane = 0; lane < 64; lane++) begin
            cpl_data[8 * lane +: 8] = 8'(window * 64 + lane);
          end
          @(negedge core_clk);
        end
        cpl_valid = 1'b0;
        reads_answered++;
      end
    end
  end

  // payload, taken in three cycles of four
  always @(negedge core_clk) begin
    pay_ready = (core_cycle % 4) != 3;
    dma_in = {17{32'(core_cycle)}};
  end

  always @(posedge core_clk) begin
    if (pay_valid === 1'b1 && pay_ready === 1'b1) begin
      payload_bytes += int'(pay_bytes);
      if (pay_eop === 1'b1) begin
        payload_ends++;
      end
    end
  end

  // end of run
  initial begin
    wait (checking);
    fork
      begin
        wait (descriptors_sent == 4 && payload_ends == expected_ends);
        repeat (IDLE_TAIL) @(posedge core_clk);
      end
      begin
        wait (first_unknown_cycle >= 0);
        repeat (UNKNOWN_TAIL) @(posedge core_clk);
        $display("FOURSTATE run stopped %0d cycles after the first unknown output", UNKNOWN_TAIL);
      end
      begin
        repeat (RUN_LIMIT) @(posedge core_clk);
        fail($sformatf("traffic unfinished after %0d cycles: %0d descriptors, %0d reads, %0d of %0d bytes",
                       RUN_LIMIT, descriptors_sent, reads_answered, payload_bytes, expected_bytes));
      end
    join_any
    if (first_unknown_cycle < 0 && payload_bytes != expected_bytes) begin
      fail($sformatf("payload carried %0d bytes, expected %0d", payload_bytes, expected_bytes));
    end
    $display("FOURSTATE traffic: %0d descriptors, %0d reads answered, %0d payload bytes, run ended at %0.1f ns",
             descriptors_sent, reads_answered, payload_bytes, $realtime);
    if (unknown_samples != 0) begin
      fail($sformatf("%0d unknown samples on %0d outputs, first %s", unknown_samples,
                     reported_signals, first_unknown));
    end
    $display("FOURSTATE %s", failed ? "FAIL" : "PASS");
    $finish;
  end

endmodule
