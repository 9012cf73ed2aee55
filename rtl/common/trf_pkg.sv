// Fetcher-wide sizes
package trf_pkg;

  // slices and scan
  localparam int NUM_SLICES = 8;
  localparam int SLICE_SCAN_CHAINS = 36;
  localparam int TOP_CORE_SCAN_CHAINS = 12;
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

endpackage
