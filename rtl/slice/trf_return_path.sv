// Return path of the fetch slice: slot allocation, QP list, tag table, completion write,
// reorder buffer, in-order drain with realignment, payload output and tag return.
module trf_return_path (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         test_mode,

  input  logic         cpl_valid,
  input  logic [8:0]   cpl_hdr,
  input  logic [511:0] cpl_data,

  output logic         tagfree_valid,
  output logic [7:0]   tagfree_tag,

  output logic         pay_valid,
  output logic [511:0] pay_data,
  output logic [6:0]   pay_qp,
  output logic         pay_sop,
  output logic         pay_eop,
  output logic [6:0]   pay_bytes,
  output logic         pay_err,
  input  logic         pay_ready,

  input  logic         alloc_valid,
  input  logic [6:0]   alloc_qp,
  input  logic [5:0]   alloc_offset,
  input  logic [9:0]   alloc_bytes,
  input  logic [5:0]   alloc_shift,
  input  logic         alloc_sop,
  input  logic         alloc_eop,
  output logic         alloc_done,
  output logic [7:0]   alloc_first_slot,

  input  logic         bind_valid,
  input  logic [7:0]   bind_tag,
  input  logic [6:0]   bind_qp,
  input  logic [7:0]   bind_first_slot,
  // The allocation marks the last slot of every read, so the window count is not needed.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   bind_windows,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         bind_written,

  output logic         release_valid,
  output logic [6:0]   release_qp,
  output logic [1:0]   release_count,

  output logic         retire_valid,
  output logic [6:0]   retire_qp,

  output logic         walk_done,
  output logic         busy
);

  // QP list rows
  logic         walking;
  logic         append_want;
  logic [6:0]   append_qp;
  logic [6:0]   append_qp_next;
  logic         append_ready;
  logic [8:0]   append_length;
  logic [7:0]   append_tail;
  logic         append_valid;
  logic [7:0]   append_slot;
  logic         append_first;
  logic         append_second;
  logic         append_needs_next;
  logic         drain_want;
  logic [6:0]   drain_qp;
  logic         drain_ready;
  logic [7:0]   drain_head;
  logic [8:0]   drain_length;
  logic         drain_capture;
  logic [7:0]   drain_capture_head;
  logic [8:0]   drain_capture_length;
  logic [1:0]   drain_release;
  logic [7:0]   drain_new_head;

  // slot state lookups
  logic [7:0]   look_slot;
  logic [7:0]   look_link;
  logic [13:0]  look_side;
  logic         look_filled;
  logic         look_error;
  logic [7:0]   fill_link;
  logic         fill_last;
  logic [1:0]   free_valid;
  logic [7:0]   free_slot0;
  logic [7:0]   free_slot1;
  logic [255:0] free_select;

  // completions
  logic         table_read;
  logic [7:0]   table_tag;
  logic [6:0]   table_qp;
  logic         table_idle;
  logic         entry_hit;
  logic [7:0]   entry_slot;
  logic         commit_valid;
  logic [7:0]   commit_tag;
  logic [7:0]   commit_slot;
  logic         stage_valid;
  logic [7:0]   stage_tag;
  logic         rob_write;
  logic [7:0]   rob_write_slot;
  logic [511:0] rob_write_inverted;
  logic         fill_valid;
  logic [7:0]   fill_slot;
  logic         fill_error;
  logic [6:0]   fill_qp;

  // drain and realignment
  logic         rob_read;
  logic [7:0]   rob_read_slot;
  logic [511:0] rob_read_inverted;
  logic [3:0]   beat_load;
  logic [3:0]   op_beat;
  logic         write_kept;
  logic         write_back;
  logic [3:0]   write_back_select;
  logic [7:0]   write_back_slot;
  logic [511:0] write_back_inverted;
  logic         op_valid;
  logic         op_bypass;
  logic [5:0]   op_shift;
  logic         op_emit;
  logic         op_combine;
  logic         op_hold;
  logic         op_flush;
  logic         op_sop;
  logic         op_eop;
  logic [6:0]   op_bytes;
  logic         op_error;
  logic [6:0]   op_qp;
  logic         pending_valid;
  logic         pending_emit;
  logic [1:0]   queue_count_next;
  logic         first_next_emit;
  logic         output_held;
  logic         beat_valid;
  logic [511:0] beat_data;
  logic [6:0]   beat_qp;
  logic         beat_sop;
  logic         beat_eop;
  logic [6:0]   beat_bytes;
  logic         beat_error;

  // busy sources
  logic         alloc_busy;
  logic         cpl_busy;
  logic         realign_busy;
  logic         output_busy;

  trf_slot_alloc u_slot_alloc (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .alloc_valid       (alloc_valid),
    .alloc_qp          (alloc_qp),
    .alloc_offset      (alloc_offset),
    .alloc_bytes       (alloc_bytes),
    .alloc_shift       (alloc_shift),
    .alloc_sop         (alloc_sop),
    .alloc_eop         (alloc_eop),
    .alloc_done        (alloc_done),
    .alloc_first_slot  (alloc_first_slot),
    .row_want          (append_want),
    .row_qp            (append_qp),
    .row_qp_next       (append_qp_next),
    .row_ready         (append_ready),
    .row_length        (append_length),
    .row_tail          (append_tail),
    .append_valid      (append_valid),
    .append_slot       (append_slot),
    .append_first      (append_first),
    .append_second     (append_second),
    .append_needs_next (append_needs_next),
    .free_select       (free_select),
    .link_drain_addr   (look_slot),
    .link_drain_data   (look_link),
    .side_drain_data   (look_side),
    .link_fill_addr    (fill_slot),
    .link_fill_data    (fill_link),
    .last_fill_data    (fill_last),
    .busy              (alloc_busy)
  );

  trf_qp_list u_qp_list (
    .clk                  (core_clk),
    .rst_n                (rst_n),
    .walk_done            (walk_done),
    .walking              (walking),
    .append_want          (append_want),
    .append_qp            (append_qp),
    .append_qp_next       (append_qp_next),
    .append_ready         (append_ready),
    .append_length        (append_length),
    .append_tail          (append_tail),
    .append_valid         (append_valid),
    .append_slot          (append_slot),
    .drain_want           (drain_want),
    .drain_qp             (drain_qp),
    .drain_ready          (drain_ready),
    .drain_head           (drain_head),
    .drain_length         (drain_length),
    .drain_capture        (drain_capture),
    .drain_capture_head   (drain_capture_head),
    .drain_capture_length (drain_capture_length),
    .drain_release        (drain_release),
    .drain_new_head       (drain_new_head)
  );

  trf_tag_table u_tag_table (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .bind_valid      (bind_valid),
    .bind_tag        (bind_tag),
    .bind_qp         (bind_qp),
    .bind_first_slot (bind_first_slot),
    .bind_written    (bind_written),
    .read_valid      (table_read),
    .read_tag        (table_tag),
    .read_qp         (table_qp),
    .entry_hit       (entry_hit),
    .entry_slot      (entry_slot),
    .consume_valid   (stage_valid),
    .consume_tag     (stage_tag),
    .commit_valid    (commit_valid),
    .commit_tag      (commit_tag),
    .commit_slot     (commit_slot),
    .idle            (table_idle)
  );

  trf_cpl_write u_cpl_write (
    .clk                (core_clk),
    .rst_n              (rst_n),
    .test_mode          (test_mode),
    .cpl_valid          (cpl_valid),
    .cpl_hdr            (cpl_hdr),
    .cpl_data           (cpl_data),
    .table_read         (table_read),
    .table_tag          (table_tag),
    .table_qp           (table_qp),
    .table_idle         (table_idle),
    .entry_hit          (entry_hit),
    .entry_slot         (entry_slot),
    .commit_valid       (commit_valid),
    .commit_tag         (commit_tag),
    .commit_slot        (commit_slot),
    .link_data          (fill_link),
    .link_last          (fill_last),
    .rob_write          (rob_write),
    .rob_write_slot     (rob_write_slot),
    .rob_write_inverted (rob_write_inverted),
    .fill_valid         (fill_valid),
    .fill_slot          (fill_slot),
    .fill_error         (fill_error),
    .fill_qp            (fill_qp),
    .stage_valid        (stage_valid),
    .stage_tag          (stage_tag),
    .look_slot          (look_slot),
    .look_filled        (look_filled),
    .look_error         (look_error),
    .free_valid         (free_valid),
    .free_slot0         (free_slot0),
    .free_slot1         (free_slot1),
    .free_select        (free_select),
    .tagfree_valid      (tagfree_valid),
    .tagfree_tag        (tagfree_tag),
    .retire_valid       (retire_valid),
    .retire_qp          (retire_qp),
    .busy               (cpl_busy)
  );

  trf_reorder_buffer u_reorder_buffer (
    .clk             (core_clk),
    .write_valid     (rob_write),
    .write_kept      (write_kept),
    .write_slot      (rob_write_slot),
    .write_data      (rob_write_inverted),
    .read_valid      (rob_read),
    .read_slot       (rob_read_slot),
    .read_data       (rob_read_inverted),
    .write_back      (write_back),
    .write_back_slot (write_back_slot),
    .write_back_data (write_back_inverted)
  );

  trf_drain u_drain (
    .clk                (core_clk),
    .rst_n              (rst_n),
    .row_want           (drain_want),
    .row_qp             (drain_qp),
    .row_ready          (drain_ready),
    .row_head           (drain_head),
    .row_length         (drain_length),
    .row_capture        (drain_capture),
    .row_capture_head   (drain_capture_head),
    .row_capture_length (drain_capture_length),
    .row_release        (drain_release),
    .row_new_head       (drain_new_head),
    .look_slot          (look_slot),
    .look_link          (look_link),
    .look_side          (look_side),
    .look_filled        (look_filled),
    .look_error         (look_error),
    .append_valid       (append_valid),
    .append_qp          (append_qp),
    .append_slot        (append_slot),
    .append_first       (append_first),
    .append_second      (append_second),
    .append_needs_next  (append_needs_next),
    .fill_valid         (fill_valid),
    .fill_slot          (fill_slot),
    .fill_error         (fill_error),
    .fill_qp            (fill_qp),
    .rob_write          (rob_write),
    .rob_write_slot     (rob_write_slot),
    .rob_read           (rob_read),
    .rob_read_slot      (rob_read_slot),
    .beat_load          (beat_load),
    .op_beat            (op_beat),
    .write_kept         (write_kept),
    .write_back         (write_back),
    .write_back_select  (write_back_select),
    .write_back_slot    (write_back_slot),
    .op_valid           (op_valid),
    .op_bypass          (op_bypass),
    .op_shift           (op_shift),
    .op_emit            (op_emit),
    .op_combine         (op_combine),
    .op_hold            (op_hold),
    .op_flush           (op_flush),
    .op_sop             (op_sop),
    .op_eop             (op_eop),
    .op_bytes           (op_bytes),
    .op_error           (op_error),
    .op_qp              (op_qp),
    .pending_valid      (pending_valid),
    .pending_emit       (pending_emit),
    .output_count       (queue_count_next),
    .output_held        (output_held),
    .free_valid         (free_valid),
    .free_slot0         (free_slot0),
    .free_slot1         (free_slot1),
    .release_valid      (release_valid),
    .release_qp         (release_qp),
    .release_count      (release_count)
  );

  trf_realign u_realign (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .op_valid        (op_valid),
    .op_bypass       (op_bypass),
    .op_shift        (op_shift),
    .op_emit         (op_emit),
    .op_combine      (op_combine),
    .op_hold         (op_hold),
    .op_flush        (op_flush),
    .op_sop          (op_sop),
    .op_eop          (op_eop),
    .op_bytes        (op_bytes),
    .op_error        (op_error),
    .op_qp           (op_qp),
    .rob_inverted    (rob_read_inverted),
    .bypass_inverted (rob_write_inverted),
    .bypass_possible (rob_write),
    .beat_load       (beat_load),
    .op_beat         (op_beat),
    .held_select     (write_back_select),
    .held_inverted   (write_back_inverted),
    .pending_valid   (pending_valid),
    .pending_emit    (pending_emit),
    .first_next_emit (first_next_emit),
    .first_held      (output_held),
    .beat_valid      (beat_valid),
    .beat_data       (beat_data),
    .beat_qp         (beat_qp),
    .beat_sop        (beat_sop),
    .beat_eop        (beat_eop),
    .beat_bytes      (beat_bytes),
    .beat_error      (beat_error),
    .busy            (realign_busy)
  );

  trf_pay_out u_pay_out (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .beat_valid       (beat_valid),
    .beat_data        (beat_data),
    .beat_qp          (beat_qp),
    .beat_sop         (beat_sop),
    .beat_eop         (beat_eop),
    .beat_bytes       (beat_bytes),
    .beat_error       (beat_error),
    .beat_next        (first_next_emit),
    .queue_count_next (queue_count_next),
    .beat_held        (output_held),
    .pay_valid        (pay_valid),
    .pay_data         (pay_data),
    .pay_qp           (pay_qp),
    .pay_sop          (pay_sop),
    .pay_eop          (pay_eop),
    .pay_bytes        (pay_bytes),
    .pay_err          (pay_err),
    .pay_ready        (pay_ready),
    .busy             (output_busy)
  );

  trf_return_busy u_busy (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .walking      (walking),
    .alloc_busy   (alloc_busy),
    .table_busy   (!table_idle),
    .cpl_busy     (cpl_busy),
    .realign_busy (realign_busy),
    .output_busy  (output_busy),
    .busy         (busy)
  );

endmodule
