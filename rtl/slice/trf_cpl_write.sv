// Completion write. The header arrives a cycle before its data, so the tag's fill pointer and
// window count are looked up, and the tag table read, in the header's cycle, and the beat is
// written into its reorder slot in the data's cycle. An error beat marks its own window filled
// with error; the windows still due follow as error beats that we insert in cycles without a
// header, one a cycle through the same pipeline. The last window retires the tag.
module trf_cpl_write (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         cpl_valid,
  input  logic [8:0]   cpl_hdr,
  input  logic [511:0] cpl_data,

  input  logic         bind_valid,
  input  logic [7:0]   bind_tag,
  input  logic [7:0]   bind_first_slot,
  // eight windows wrap to a count of seven left, so bit 3 is not needed
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   bind_windows,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic         table_read,
  output logic [7:0]   table_tag,
  input  logic [6:0]   table_qp,
  input  logic         table_idle,

  output logic [7:0]   link_addr,
  input  logic [7:0]   link_data,

  output logic         rob_write,
  output logic [7:0]   rob_write_slot,
  output logic [511:0] rob_write_data,

  output logic         fill_valid,
  output logic [7:0]   fill_slot,
  output logic [6:0]   fill_qp,

  input  logic [7:0]   head_slot,
  input  logic [7:0]   next_slot,
  output logic         head_filled,
  output logic         head_error,
  output logic         next_filled,
  output logic         next_error,

  input  logic [1:0]   free_valid,
  input  logic [7:0]   free_slot0,
  input  logic [7:0]   free_slot1,

  output logic         tagfree_valid,
  output logic [7:0]   tagfree_tag,
  output logic         retire_valid,
  output logic [6:0]   retire_qp,

  output logic         busy
);

  logic         header_valid;
  logic [7:0]   header_tag;
  logic         header_error;
  logic [511:0] data;

  logic [255:0] active;
  logic [255:0] error_due;
  logic [7:0]   pointer [256];
  logic [2:0]   left [256];
  logic [255:0] filled;
  logic [255:0] slot_error;

  logic         pick_found;
  logic [7:0]   pick_index;
  logic         pick_valid;
  logic [7:0]   pick_tag;

  logic         beat_valid;
  logic [7:0]   beat_tag;
  logic         beat_error;
  logic         beat_inserted;
  logic         beat_active;
  logic         beat_due;
  logic [7:0]   beat_slot;
  logic [2:0]   beat_left;
  logic         beat_accept;

  logic         stage_valid;
  logic [7:0]   stage_tag;
  logic [7:0]   stage_slot;
  logic [2:0]   stage_left;
  logic         stage_error;

  // boundary registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_valid <= 1'b0;
    end else begin
      header_valid <= cpl_valid;
    end
    header_tag <= cpl_hdr[7:0];
    header_error <= cpl_hdr[8];
    if (header_valid) begin
      data <= cpl_data;
    end
  end

  // error windows still due
  trf_find_first #(.WIDTH(256)) u_error_pick (
    .bits  (error_due),
    .found (pick_found),
    .index (pick_index)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
    end else begin
      pick_valid <= pick_found;
    end
    pick_tag <= pick_index;
  end

  // header stage: a real header first, else an inserted error beat when the table is free
  assign beat_inserted = !header_valid && pick_valid && table_idle;
  assign beat_valid = header_valid || beat_inserted;
  assign beat_tag = header_valid ? header_tag : pick_tag;
  assign beat_error = header_valid ? header_error : 1'b1;

  assign table_read = beat_valid;
  assign table_tag = beat_tag;

  // The beat in the data stage and a bind in this cycle have not reached the tag state yet.
  always_comb begin
    if (bind_valid && bind_tag == beat_tag) begin
      beat_active = 1'b1;
      beat_due = 1'b0;
      beat_slot = bind_first_slot;
      beat_left = bind_windows[2:0] - 3'd1;
    end else if (stage_valid && stage_tag == beat_tag) begin
      beat_active = stage_left != 3'd0;
      beat_due = stage_error;
      beat_slot = link_data;
      beat_left = stage_left - 3'd1;
    end else begin
      beat_active = active[beat_tag];
      beat_due = error_due[beat_tag];
      beat_slot = pointer[beat_tag];
      beat_left = left[beat_tag];
    end
  end

  assign beat_accept = beat_valid && beat_active && (beat_inserted ? beat_due : !beat_due);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= beat_accept;
    end
    stage_tag <= beat_tag;
    stage_slot <= beat_slot;
    stage_left <= beat_left;
    stage_error <= beat_error;
  end

  // data stage
  assign rob_write = stage_valid && !stage_error;
  assign rob_write_slot = stage_slot;
  assign rob_write_data = data;
  assign link_addr = stage_slot;
  assign fill_valid = stage_valid;
  assign fill_slot = stage_slot;
  assign fill_qp = table_qp;

  // per-tag state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= '0;
      error_due <= '0;
    end else begin
      if (stage_valid) begin
        if (stage_left == 3'd0) begin
          active[stage_tag] <= 1'b0;
          error_due[stage_tag] <= 1'b0;
        end else if (stage_error) begin
          error_due[stage_tag] <= 1'b1;
        end
      end
      if (bind_valid) begin
        active[bind_tag] <= 1'b1;
        error_due[bind_tag] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid) begin
      pointer[stage_tag] <= link_data;
      left[stage_tag] <= stage_left - 3'd1;
    end
    if (bind_valid) begin
      pointer[bind_tag] <= bind_first_slot;
      left[bind_tag] <= bind_windows[2:0] - 3'd1;
    end
  end

  // filled and error maps
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filled <= '0;
    end else begin
      if (free_valid[0]) begin
        filled[free_slot0] <= 1'b0;
      end
      if (free_valid[1]) begin
        filled[free_slot1] <= 1'b0;
      end
      if (stage_valid) begin
        filled[stage_slot] <= 1'b1;
      end
    end
    if (stage_valid) begin
      slot_error[stage_slot] <= stage_error;
    end
  end

  assign head_filled = filled[head_slot];
  assign head_error = slot_error[head_slot];
  assign next_filled = filled[next_slot];
  assign next_error = slot_error[next_slot];

  // tag return
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tagfree_valid <= 1'b0;
      retire_valid <= 1'b0;
    end else begin
      tagfree_valid <= stage_valid && stage_left == 3'd0;
      retire_valid <= stage_valid && stage_left == 3'd0;
    end
    tagfree_tag <= stage_tag;
    retire_qp <= table_qp;
  end

  assign busy = header_valid || stage_valid || (|active);

endmodule
