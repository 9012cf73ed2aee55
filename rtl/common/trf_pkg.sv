// Fetcher-wide sizes
package trf_pkg;

  // Set at first synthesis: with slices of 183,198 cells, six slices lie nearer to the
  // planned 225,000 placed instances than eight. The slice's chain count is
  // ceil(22,130 flops / 450) and stays fixed from then on.
  localparam int NUM_SLICES = 6;
  localparam int SLICE_SCAN_CHAINS = 50;
  localparam int TOP_CORE_SCAN_CHAINS = 32;
  localparam int TOP_FABRIC_SCAN_CHAINS = 1;
  localparam int TOP_SCAN_CHAINS = NUM_SLICES * SLICE_SCAN_CHAINS + TOP_CORE_SCAN_CHAINS
                                   + TOP_FABRIC_SCAN_CHAINS;

  // tags, slots and QPs
  localparam int NUM_TAGS = 256;
  localparam int NUM_SLOTS = 256;
  localparam int QPS_PER_SLICE = 128;

  // slice boundary buses
  localparam int DESC_W = 87;
  localparam int RREQ_W = 81;

  // top buses: payload is data, err, bytes, eop, sop, QP row and slice; requests add the slice
  localparam int PAY_BUS_W = 532;
  localparam int RREQ_BUS_W = RREQ_W + 3;

endpackage
