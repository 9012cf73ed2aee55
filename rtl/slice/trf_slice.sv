// Fetch slice: 128 QPs. The issue path turns descriptors into tagged reads and
// reserves and allocates their reorder slots; the return path writes completion
// beats into the reorder buffer and drains them in order per QP, realigned.
// Every port is registered inside the path that owns it.
module trf_slice
  import trf_pkg::*;
(
  input  logic                         core_clk,
  input  logic                         rst_n,
  input  logic                         test_mode,
  input  logic                         scan_en,
  input  logic [SLICE_SCAN_CHAINS-1:0] scan_in,
  output logic [SLICE_SCAN_CHAINS-1:0] scan_out,

  input  logic                         desc_valid,
  input  logic [DESC_W-1:0]            desc_data,
  output logic                         desc_ready,
  output logic                         desc_busy,

  output logic                         rreq_valid,
  output logic [RREQ_W-1:0]            rreq_data,
  input  logic                         rreq_ready,
  input  logic                         rreq_gnt,
  input  logic [7:0]                   rreq_tag,

  input  logic                         cpl_valid,
  input  logic [8:0]                   cpl_hdr,
  input  logic [511:0]                 cpl_data,

  output logic                         tagfree_valid,
  output logic [7:0]                   tagfree_tag,

  output logic                         pay_valid,
  output logic [511:0]                 pay_data,
  output logic [6:0]                   pay_qp,
  output logic                         pay_sop,
  output logic                         pay_eop,
  output logic [6:0]                   pay_bytes,
  output logic                         pay_err,
  input  logic                         pay_ready,

  input  logic                         cfg_valid,
  input  logic                         cfg_write,
  input  logic [8:0]                   cfg_addr,
  input  logic [15:0]                  cfg_wdata,
  input  logic [1:0]                   cfg_mrrs,
  output logic                         cfg_ack,
  output logic                         cfg_err,
  output logic [15:0]                  cfg_rdata
);

  logic       rst_q_n;

  logic       alloc_valid;
  logic [6:0] alloc_qp;
  logic [5:0] alloc_offset;
  logic [9:0] alloc_bytes;
  logic [5:0] alloc_shift;
  logic       alloc_sop;
  logic       alloc_eop;
  logic       alloc_done;
  logic [7:0] alloc_first_slot;

  logic       bind_valid;
  logic [7:0] bind_tag;
  logic [6:0] bind_qp;
  logic [7:0] bind_first_slot;
  logic [3:0] bind_windows;
  logic       bind_written;

  logic       release_valid;
  logic [6:0] release_qp;
  logic [1:0] release_count;

  logic       retire_valid;
  logic [6:0] retire_qp;

  logic       return_walk_done;
  logic       return_busy;

  // scan chains are stitched in the flow
  assign scan_out = '0;

  // reset register at the boundary
  always_ff @(posedge core_clk) begin
    rst_q_n <= rst_n;
  end

  trf_issue_path u_issue (
    .core_clk         (core_clk),
    .rst_n            (rst_q_n),
    .test_mode        (test_mode),
    .desc_valid       (desc_valid),
    .desc_data        (desc_data),
    .desc_ready       (desc_ready),
    .desc_busy        (desc_busy),
    .rreq_valid       (rreq_valid),
    .rreq_data        (rreq_data),
    .rreq_ready       (rreq_ready),
    .rreq_gnt         (rreq_gnt),
    .rreq_tag         (rreq_tag),
    .cfg_valid        (cfg_valid),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_mrrs         (cfg_mrrs),
    .cfg_ack          (cfg_ack),
    .cfg_err          (cfg_err),
    .cfg_rdata        (cfg_rdata),
    .alloc_valid      (alloc_valid),
    .alloc_qp         (alloc_qp),
    .alloc_offset     (alloc_offset),
    .alloc_bytes      (alloc_bytes),
    .alloc_shift      (alloc_shift),
    .alloc_sop        (alloc_sop),
    .alloc_eop        (alloc_eop),
    .alloc_done       (alloc_done),
    .alloc_first_slot (alloc_first_slot),
    .bind_valid       (bind_valid),
    .bind_tag         (bind_tag),
    .bind_qp          (bind_qp),
    .bind_first_slot  (bind_first_slot),
    .bind_windows     (bind_windows),
    .bind_written     (bind_written),
    .release_valid    (release_valid),
    .release_qp       (release_qp),
    .release_count    (release_count),
    .retire_valid     (retire_valid),
    .retire_qp        (retire_qp),
    .return_walk_done (return_walk_done),
    .return_busy      (return_busy)
  );

  trf_return_path u_return (
    .core_clk         (core_clk),
    .rst_n            (rst_q_n),
    .test_mode        (test_mode),
    .cpl_valid        (cpl_valid),
    .cpl_hdr          (cpl_hdr),
    .cpl_data         (cpl_data),
    .tagfree_valid    (tagfree_valid),
    .tagfree_tag      (tagfree_tag),
    .pay_valid        (pay_valid),
    .pay_data         (pay_data),
    .pay_qp           (pay_qp),
    .pay_sop          (pay_sop),
    .pay_eop          (pay_eop),
    .pay_bytes        (pay_bytes),
    .pay_err          (pay_err),
    .pay_ready        (pay_ready),
    .alloc_valid      (alloc_valid),
    .alloc_qp         (alloc_qp),
    .alloc_offset     (alloc_offset),
    .alloc_bytes      (alloc_bytes),
    .alloc_shift      (alloc_shift),
    .alloc_sop        (alloc_sop),
    .alloc_eop        (alloc_eop),
    .alloc_done       (alloc_done),
    .alloc_first_slot (alloc_first_slot),
    .bind_valid       (bind_valid),
    .bind_tag         (bind_tag),
    .bind_qp          (bind_qp),
    .bind_first_slot  (bind_first_slot),
    .bind_windows     (bind_windows),
    .bind_written     (bind_written),
    .release_valid    (release_valid),
    .release_qp       (release_qp),
    .release_count    (release_count),
    .retire_valid     (retire_valid),
    .retire_qp        (retire_qp),
    .walk_done        (return_walk_done),
    .busy             (return_busy)
  );

endmodule
