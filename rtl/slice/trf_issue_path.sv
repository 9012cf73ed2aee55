// Issue path of the fetch slice: descriptor buffer, request splitter, DRR scheduler,
// tag counts, slot reservation, issue sequence, pending requests and register access.
module trf_issue_path
  import trf_pkg::*;
(
  input  logic              core_clk,
  input  logic              rst_n,
  input  logic              test_mode,

  input  logic              desc_valid,
  input  logic [DESC_W-1:0] desc_data,
  output logic              desc_ready,
  output logic              desc_busy,

  output logic              rreq_valid,
  output logic [RREQ_W-1:0] rreq_data,
  input  logic              rreq_ready,
  input  logic              rreq_gnt,
  input  logic [7:0]        rreq_tag,

  input  logic              cfg_valid,
  input  logic              cfg_write,
  input  logic [8:0]        cfg_addr,
  input  logic [15:0]       cfg_wdata,
  input  logic [1:0]        cfg_mrrs,
  output logic              cfg_ack,
  output logic              cfg_err,
  output logic [15:0]       cfg_rdata,

  output logic              alloc_valid,
  output logic [6:0]        alloc_qp,
  output logic [5:0]        alloc_offset,
  output logic [9:0]        alloc_bytes,
  output logic [5:0]        alloc_shift,
  output logic              alloc_sop,
  output logic              alloc_eop,
  input  logic              alloc_done,
  input  logic [7:0]        alloc_first_slot,

  output logic              bind_valid,
  output logic [7:0]        bind_tag,
  output logic [6:0]        bind_qp,
  output logic [7:0]        bind_first_slot,
  output logic [3:0]        bind_windows,
  input  logic              bind_written,

  input  logic              release_valid,
  input  logic [6:0]        release_qp,
  input  logic [1:0]        release_count,

  input  logic              retire_valid,
  input  logic [6:0]        retire_qp,

  input  logic              return_walk_done,
  input  logic              return_busy
);

  logic         walks_done;

  logic         head_valid;
  logic [4:0]   head_index;
  logic [47:0]  head_base;
  logic [15:0]  head_start;
  logic [16:0]  head_end;
  logic [9:0]   head_position;
  logic         head_started;
  logic [127:0] has_work;
  logic         buffer_busy;

  logic         read_valid;
  logic [4:0]   read_index;
  logic [63:0]  read_addr;
  logic [9:0]   read_bytes;
  logic [3:0]   read_windows;
  logic [5:0]   read_shift;
  logic         read_sop;
  logic         read_eop;
  logic [9:0]   next_position;
  logic [9:0]   next_bytes;

  logic         advance_valid;
  logic [4:0]   advance_index;
  logic [6:0]   advance_qp;
  logic [9:0]   advance_position;
  logic         advance_last;
  logic         commit_valid;

  logic         serve_valid;
  logic [6:0]   serve_qp;
  logic [16:0]  serve_deficit;
  logic [7:0]   serve_quota;
  logic         next_valid;
  logic [6:0]   next_qp;
  logic [6:0]   lookup_qp;
  logic [6:0]   sample_qp;
  logic         read_hold;
  logic         spend_valid;
  logic [9:0]   spend_bytes;
  logic         leave_valid;
  logic         leave_empty;
  logic         leave_at_quota;
  logic         leave_short;
  logic         serve_own;
  logic         pool_low;
  logic [127:0] own_room;
  logic         scheduler_busy;
  logic [7:0]   tags_in_flight;
  logic         commit_pending;

  logic         res_req;
  logic [3:0]   res_windows;
  logic         res_grant;
  logic         res_refuse;
  logic         reservation_busy;

  logic         fifo_room;
  logic         fifo_push;
  logic [6:0]   fifo_qp;
  logic [7:0]   fifo_first_slot;
  logic [3:0]   fifo_windows;
  logic         fifo_busy;

  logic         drr_start;
  logic         drr_write;
  logic [6:0]   drr_qp;
  logic         drr_quota;
  logic [15:0]  drr_data;
  logic         drr_done;
  logic [15:0]  drr_rdata;
  logic         slot_start;
  logic         slot_write;
  logic [6:0]   slot_qp;
  logic [3:0]   slot_data;
  logic         slot_done;
  logic         slot_refused;
  logic [3:0]   slot_rdata;
  logic         cfg_busy;

  trf_desc_buffer u_buffer (
    .core_clk         (core_clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .desc_valid       (desc_valid),
    .desc_data        (desc_data),
    .desc_ready       (desc_ready),
    .open             (walks_done),
    .lookup_qp        (lookup_qp),
    .head_valid       (head_valid),
    .head_index       (head_index),
    .head_base        (head_base),
    .head_start       (head_start),
    .head_end         (head_end),
    .head_position    (head_position),
    .head_started     (head_started),
    .advance_valid    (advance_valid),
    .advance_index    (advance_index),
    .advance_qp       (advance_qp),
    .advance_position (advance_position),
    .advance_last     (advance_last),
    .has_work         (has_work),
    .busy             (buffer_busy)
  );

  trf_request_splitter u_splitter (
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .cfg_mrrs      (cfg_mrrs),
    .head_valid    (head_valid),
    .head_index    (head_index),
    .head_base     (head_base),
    .head_start    (head_start),
    .head_end      (head_end),
    .head_position (head_position),
    .head_started  (head_started),
    .read_hold     (read_hold),
    .read_valid    (read_valid),
    .read_index    (read_index),
    .read_addr     (read_addr),
    .read_bytes    (read_bytes),
    .read_windows  (read_windows),
    .read_shift    (read_shift),
    .read_sop      (read_sop),
    .read_eop      (read_eop),
    .next_position (next_position),
    .next_bytes    (next_bytes)
  );

  trf_drr_scheduler u_scheduler (
    .core_clk         (core_clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .return_walk_done (return_walk_done),
    .walks_done       (walks_done),
    .has_work         (has_work),
    .retire_valid     (retire_valid),
    .retire_qp        (retire_qp),
    .serve_valid      (serve_valid),
    .serve_qp         (serve_qp),
    .serve_deficit    (serve_deficit),
    .serve_quota      (serve_quota),
    .next_valid       (next_valid),
    .next_qp          (next_qp),
    .spend_valid      (spend_valid),
    .spend_bytes      (spend_bytes),
    .leave_valid      (leave_valid),
    .leave_empty      (leave_empty),
    .leave_at_quota   (leave_at_quota),
    .leave_short      (leave_short),
    .pool_low         (pool_low),
    .own_room         (own_room),
    .serve_own        (serve_own),
    .cfg_start        (drr_start),
    .cfg_write        (drr_write),
    .cfg_qp           (drr_qp),
    .cfg_quota        (drr_quota),
    .cfg_data         (drr_data),
    .cfg_done         (drr_done),
    .cfg_rdata        (drr_rdata),
    .busy             (scheduler_busy)
  );

  trf_tag_count u_tag_count (
    .core_clk     (core_clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .commit_valid (commit_valid),
    .commit_qp    (advance_qp),
    .retire_valid (retire_valid),
    .retire_qp    (retire_qp),
    .commit_pending (commit_pending),
    .select_qp    (lookup_qp),
    .select_count (tags_in_flight)
  );

  trf_slot_reservation u_reservation (
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .req           (res_req),
    .req_qp        (serve_qp),
    .req_windows   (res_windows),
    .req_own       (serve_own),
    .sample_qp     (sample_qp),
    .grant         (res_grant),
    .refuse        (res_refuse),
    .release_valid (release_valid),
    .release_qp    (release_qp),
    .release_count (release_count),
    .cfg_start     (slot_start),
    .cfg_write     (slot_write),
    .cfg_qp        (slot_qp),
    .cfg_data      (slot_data),
    .cfg_done      (slot_done),
    .cfg_refused   (slot_refused),
    .cfg_rdata     (slot_rdata),
    .pool_low      (pool_low),
    .own_room      (own_room),
    .busy          (reservation_busy)
  );

  trf_issue_control u_control (
    .core_clk         (core_clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .rreq_valid       (rreq_valid),
    .rreq_data        (rreq_data),
    .rreq_ready       (rreq_ready),
    .serve_valid      (serve_valid),
    .serve_qp         (serve_qp),
    .serve_deficit    (serve_deficit),
    .serve_quota      (serve_quota),
    .next_valid       (next_valid),
    .next_qp          (next_qp),
    .lookup_qp        (lookup_qp),
    .sample_qp        (sample_qp),
    .read_hold        (read_hold),
    .spend_valid      (spend_valid),
    .spend_bytes      (spend_bytes),
    .leave_valid      (leave_valid),
    .leave_empty      (leave_empty),
    .leave_at_quota   (leave_at_quota),
    .leave_short      (leave_short),
    .tags_in_flight   (tags_in_flight),
    .commit_pending   (commit_pending),
    .read_valid       (read_valid),
    .read_index       (read_index),
    .read_addr        (read_addr),
    .read_bytes       (read_bytes),
    .read_windows     (read_windows),
    .read_shift       (read_shift),
    .read_sop         (read_sop),
    .read_eop         (read_eop),
    .next_position    (next_position),
    .next_bytes       (next_bytes),
    .advance_valid    (advance_valid),
    .advance_index    (advance_index),
    .advance_qp       (advance_qp),
    .advance_position (advance_position),
    .advance_last     (advance_last),
    .commit_valid     (commit_valid),
    .res_req          (res_req),
    .res_windows      (res_windows),
    .res_grant        (res_grant),
    .res_refuse       (res_refuse),
    .alloc_valid      (alloc_valid),
    .alloc_qp         (alloc_qp),
    .alloc_offset     (alloc_offset),
    .alloc_bytes      (alloc_bytes),
    .alloc_shift      (alloc_shift),
    .alloc_sop        (alloc_sop),
    .alloc_eop        (alloc_eop),
    .alloc_done       (alloc_done),
    .alloc_first_slot (alloc_first_slot),
    .fifo_room        (fifo_room),
    .fifo_push        (fifo_push),
    .fifo_qp          (fifo_qp),
    .fifo_first_slot  (fifo_first_slot),
    .fifo_windows     (fifo_windows),
    .walks_done       (walks_done),
    .buffer_busy      (buffer_busy),
    .reservation_busy (reservation_busy),
    .scheduler_busy   (scheduler_busy),
    .fifo_busy        (fifo_busy),
    .cfg_busy         (cfg_busy),
    .return_busy      (return_busy),
    .desc_busy        (desc_busy)
  );

  trf_request_fifo u_fifo (
    .core_clk        (core_clk),
    .rst_n           (rst_n),
    .rreq_gnt        (rreq_gnt),
    .rreq_tag        (rreq_tag),
    .push_valid      (fifo_push),
    .push_qp         (fifo_qp),
    .push_first_slot (fifo_first_slot),
    .push_windows    (fifo_windows),
    .room            (fifo_room),
    .bind_valid      (bind_valid),
    .bind_tag        (bind_tag),
    .bind_qp         (bind_qp),
    .bind_first_slot (bind_first_slot),
    .bind_windows    (bind_windows),
    .bind_written    (bind_written),
    .busy            (fifo_busy)
  );

  trf_cfg_access u_cfg (
    .core_clk     (core_clk),
    .rst_n        (rst_n),
    .walks_done   (walks_done),
    .cfg_valid    (cfg_valid),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack),
    .cfg_err      (cfg_err),
    .cfg_rdata    (cfg_rdata),
    .drr_start    (drr_start),
    .drr_write    (drr_write),
    .drr_qp       (drr_qp),
    .drr_quota    (drr_quota),
    .drr_data     (drr_data),
    .drr_done     (drr_done),
    .drr_rdata    (drr_rdata),
    .slot_start   (slot_start),
    .slot_write   (slot_write),
    .slot_qp      (slot_qp),
    .slot_data    (slot_data),
    .slot_done    (slot_done),
    .slot_refused (slot_refused),
    .slot_rdata   (slot_rdata),
    .busy         (cfg_busy)
  );

endmodule
