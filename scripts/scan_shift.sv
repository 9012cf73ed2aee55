// Scan shift through every chain of trf_slice or trf_top
`timescale 1ns/1ps

module scan_shift_tb;

  // CHAINS, LONGEST, LENGTH[] and INVERTED[] of the level under test
  `include "scan_chains.svh"

  localparam real PERIOD = 10.0;
  localparam int COMPARED = 600;
  localparam int CYCLES = LONGEST + COMPARED;
  localparam int REPORTED = 12;

  logic              clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  bit                sent [CHAINS][CYCLES];
  bit                seen [CHAINS][CYCLES];

  always #(PERIOD / 2) clock = !clock;

  // Both clocks run at the shift period from one source, test_mode and scan_en
  // are 1, the resets are inactive and every functional input is 0.
`ifdef TOP
  trf_top dut (
    .core_clk      (clock),
    .fabric_clk    (clock),
    .core_rst_n    (1'b1),
    .fabric_rst_n  (1'b1),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .cpl_valid     (1'b0),
    .cpl_hdr       ('0),
    .cpl_data      ('0),
    .rreq_valid    (),
    .rreq_data     (),
    .rreq_ready    (1'b0),
    .desc_valid    (1'b0),
    .desc_data     ('0),
    .desc_ready    (),
    .pay_valid     (),
    .pay_data      (),
    .pay_qp        (),
    .pay_sop       (),
    .pay_eop       (),
    .pay_bytes     (),
    .pay_err       (),
    .pay_ready     (1'b0),
    .dma_in        ('0),
    .dma_out       (),
    .ahb_hsel      (1'b0),
    .ahb_haddr     ('0),
    .ahb_htrans    ('0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     ('0),
    .ahb_hwdata    ('0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (),
    .ahb_hresp     (),
    .ahb_hrdata    ()
  );
`else
  trf_slice dut (
    .core_clk      (clock),
    .rst_n         (1'b1),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .desc_valid    (1'b0),
    .desc_data     ('0),
    .desc_ready    (),
    .desc_busy     (),
    .rreq_valid    (),
    .rreq_data     (),
    .rreq_ready    (1'b0),
    .rreq_gnt      (1'b0),
    .rreq_tag      ('0),
    .cpl_valid     (1'b0),
    .cpl_hdr       ('0),
    .cpl_data      ('0),
    .tagfree_valid (),
    .tagfree_tag   (),
    .pay_valid     (),
    .pay_data      (),
    .pay_qp        (),
    .pay_sop       (),
    .pay_eop       (),
    .pay_bytes     (),
    .pay_err       (),
    .pay_ready     (1'b0),
    .cfg_valid     (1'b0),
    .cfg_write     (1'b0),
    .cfg_addr      ('0),
    .cfg_wdata     ('0),
    .cfg_mrrs      ('0),
    .cfg_ack       (),
    .cfg_err       (),
    .cfg_rdata     ()
  );
`endif

  // A 24-bit LFSR (x^24 + x^23 + x^22 + x^17 + 1) with its own seed for each
  // chain: any 24 bits in a row of one chain's sequence occur once, so a chain
  // of the wrong length or a chain fed from another port cannot match.
  function automatic logic [23:0] lfsr_step(logic [23:0] state);
    return {state[22:0], state[23] ^ state[22] ^ state[21] ^ state[16]};
  endfunction

  // first mismatch of a chain's output against one port's input at a given length and polarity
  function automatic int mismatch(int chain, int source, int length, bit inverted);
    for (int t = length - 1; t < CYCLES; t++) begin
      if (seen[chain][t] != (sent[source][t - length + 1] ^ inverted)) begin
        return t;
      end
    end
    return -1;
  endfunction

  function automatic string polarity(bit inverted);
    return inverted ? "inverted" : "not inverted";
  endfunction

  // Inputs change on the falling edge, and each output is read there just
  // before its input changes, one rising edge after the last input.
  initial begin
    logic [23:0] state [CHAINS];
    int failed;
    int flops;
    string found;

    for (int k = 0; k < CHAINS; k++) begin
      state[k] = 24'(k * 40503 + 1);
    end
    for (int t = 0; t < CYCLES; t++) begin
      @(negedge clock);
      if (t > 0) begin
        for (int k = 0; k < CHAINS; k++) begin
          seen[k][t - 1] = scan_out[k];
        end
      end
      for (int k = 0; k < CHAINS; k++) begin
        state[k] = lfsr_step(state[k]);
        sent[k][t] = state[k][23];
        scan_in[k] = state[k][23];
      end
    end
    @(negedge clock);
    for (int k = 0; k < CHAINS; k++) begin
      seen[k][CYCLES - 1] = scan_out[k];
    end

    failed = 0;
    flops = 0;
    for (int k = 0; k < CHAINS; k++) begin
      int first;
      flops += LENGTH[k];
      first = mismatch(k, k, LENGTH[k], INVERTED[k]);
      if (first < 0) begin
        continue;
      end
      failed++;
      if (failed > REPORTED) begin
        continue;
      end
      found = "follows no scan_in at any length";
      for (int length = 1; length <= LONGEST + COMPARED / 2; length++) begin
        for (int inverted = 0; inverted < 2; inverted++) begin
          if (mismatch(k, k, length, 1'(inverted)) < 0) begin
            found = $sformatf("follows its scan_in through %0d flops, %s", length, polarity(1'(inverted)));
          end
        end
      end
      for (int source = 0; source < CHAINS; source++) begin
        for (int inverted = 0; inverted < 2; inverted++) begin
          if (source != k && mismatch(k, source, LENGTH[k], 1'(inverted)) < 0) begin
            found = $sformatf("follows scan_in[%0d] through %0d flops, %s", source, LENGTH[k], polarity(1'(inverted)));
          end
        end
      end
      $display("SCAN-SHIFT chain %0d: expected %0d flops, %s, first mismatch at cycle %0d, %s", k, LENGTH[k],
               polarity(INVERTED[k]), first, found);
    end
    $display("SCAN-SHIFT %0d chains, %0d flops, %0d cycles at %0.1f ns, %0d chains wrong", CHAINS, flops, CYCLES,
             PERIOD, failed);
    $display("SCAN-SHIFT %s", failed == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
