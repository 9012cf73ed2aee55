// Completion write. The header arrives a cycle before its data, so the tag's fill pointer is
// looked up, and the tag table read, in the header's cycle, and the beat is written into its
// reorder slot in the data's cycle. An error beat marks its own window filled with error; the
// windows still due follow as error beats that we insert in cycles without a header, one a
// cycle through the same pipeline. The slot that the allocation marked last retires the tag.
// The tag's new state is written a cycle after the data stage, from registers.
module trf_cpl_write (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  input  logic         cpl_valid,
  input  logic [8:0]   cpl_hdr,
  input  logic [511:0] cpl_data,

  output logic         table_read,
  output logic [7:0]   table_tag,
  input  logic [6:0]   table_qp,
  input  logic         table_idle,
  input  logic         entry_hit,
  input  logic [7:0]   entry_slot,
  input  logic         commit_valid,
  input  logic [7:0]   commit_tag,
  input  logic [7:0]   commit_slot,

  input  logic [7:0]   link_data,
  input  logic         link_last,

  output logic         rob_write,
  output logic [7:0]   rob_write_slot,
  output logic [511:0] rob_write_inverted,

  output logic         fill_valid,
  output logic [7:0]   fill_slot,
  output logic         fill_error,
  output logic [6:0]   fill_qp,
  output logic         stage_valid,
  output logic [7:0]   stage_tag,

  input  logic [7:0]   look_slot,
  output logic         look_filled,
  output logic         look_error,

  input  logic [1:0]   free_valid,
  input  logic [7:0]   free_slot0,
  input  logic [7:0]   free_slot1,
  output logic [255:0] free_select,

  output logic         tagfree_valid,
  output logic [7:0]   tagfree_tag,
  output logic         retire_valid,
  output logic [6:0]   retire_qp,

  output logic         busy
);

  typedef struct packed {
    logic       due;
    logic       active;
    logic [7:0] pointer;
  } tag_state_t;

  logic         header_valid;
  logic [7:0]   header_tag;
  logic         header_error;
  logic         data_clk;
  logic [511:0] data;

  tag_state_t   state [256];
  logic [255:0] active;
  logic [255:0] error_due;
  logic [1:0]   slot_state [256];
  logic [255:0] stage_select;
  logic [15:0]  look_low;
  logic [15:0]  look_high;
  logic [1:0]   group_flags;
  logic [1:0]   look_flags;

  logic         pick_found;
  logic [7:0]   pick_index;
  logic         pick_valid;
  logic [7:0]   pick_tag;

  logic         beat_valid;
  logic [7:0]   beat_tag;
  logic         beat_error;
  logic         beat_inserted;
  logic [15:0]  beat_low;
  logic [15:0]  beat_high;
  tag_state_t   group_stored;
  tag_state_t   beat_stored;
  logic         beat_active;
  logic         beat_due;
  logic [7:0]   beat_slot;
  logic         beat_accept;

  logic [7:0]   stage_slot;
  logic         stage_error;

  logic         update_valid;
  logic [7:0]   update_tag;
  tag_state_t   update_data;

  logic         state_write;
  logic [7:0]   state_tag;
  tag_state_t   state_data;
  logic [255:0] state_select;


  // boundary registers; the data register is clocked only in a header's data cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_valid <= 1'b0;
    end else begin
      header_valid <= cpl_valid;
    end
    header_tag <= cpl_hdr[7:0];
    header_error <= cpl_hdr[8];
  end

  trf_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (header_valid),
    .test_mode (test_mode),
    .gclk      (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data <= cpl_data;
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

  // state read: AND-OR within groups of 16 tags, then over the groups
  assign beat_low = 16'(1) << beat_tag[3:0];
  assign beat_high = 16'(1) << beat_tag[7:4];

  always_comb begin
    beat_stored = '0;
    for (int g = 0; g < 16; g++) begin
      group_stored = '0;
      for (int i = 0; i < 16; i++) begin
        group_stored |= state[16*g+i] & {$bits(tag_state_t){beat_low[i]}};
      end
      beat_stored |= group_stored & {$bits(tag_state_t){beat_high[g]}};
    end
  end

  // The beats in the data and update stages have not reached the tag state yet, and a bind
  // that has not been written comes from the tag table's registers.
  always_comb begin
    if (stage_valid && stage_tag == beat_tag) begin
      beat_active = !link_last;
      beat_due = stage_error;
      beat_slot = link_data;
    end else if (update_valid && update_tag == beat_tag) begin
      beat_active = update_data.active;
      beat_due = update_data.due;
      beat_slot = update_data.pointer;
    end else if (entry_hit) begin
      beat_active = 1'b1;
      beat_due = 1'b0;
      beat_slot = entry_slot;
    end else begin
      beat_active = beat_stored.active;
      beat_due = beat_stored.due;
      beat_slot = beat_stored.pointer;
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
    stage_error <= beat_error;
  end

  // data stage
  assign rob_write = stage_valid && !stage_error;
  assign rob_write_slot = stage_slot;
  // The kit's flops have only an inverted output, so the beat goes on inverted, which saves an
  // inverter a bit, and the realigner turns it back.
  assign rob_write_inverted = ~data;
  assign fill_valid = stage_valid;
  assign fill_slot = stage_slot;
  assign fill_error = stage_error;
  assign fill_qp = table_qp;

  // update stage
  // We write the tag state a cycle after the data stage, from registers, since the link read
  // and the fanout to every tag word do not fit in one cycle. The tag table writes a bind only
  // in a cycle without a beat in the header or the data stage, and commits it in the next, so
  // a commit never meets a beat in the update stage.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= stage_valid;
    end
    update_tag <= stage_tag;
    update_data <= '{
      due: stage_error && !link_last,
      active: !link_last,
      pointer: link_data
    };
  end

  // Per-tag state, one gate per tag, and every tag is cleared in reset.
  assign state_write = commit_valid || update_valid;
  assign state_tag = commit_valid ? commit_tag : update_tag;

  always_comb begin
    if (!rst_n) begin
      state_select = '1;
    end else if (state_write) begin
      state_select = 256'(1) << state_tag;
    end else begin
      state_select = '0;
    end
  end

  always_comb begin
    if (!rst_n) begin
      state_data = '0;
    end else if (commit_valid) begin
      state_data = '{due: 1'b0, active: 1'b1, pointer: commit_slot};
    end else begin
      state_data = update_data;
    end
  end

  for (genvar i = 0; i < 256; i++) begin : gen_tag
    logic       state_clk;
    tag_state_t state_word;

    trf_clock_gate u_state_gate (
      .clk       (clk),
      .enable    (state_select[i]),
      .test_mode (test_mode),
      .gclk      (state_clk)
    );

    always_ff @(posedge state_clk) begin
      state_word <= state_data;
    end

    assign state[i] = state_word;

    assign active[i] = state[i].active;
    assign error_due[i] = state[i].due;
  end

  // Filled and error flags, one gate per slot. Reset frees every slot, which clears the flags
  // here and fills the allocation's free bitmap.
  assign stage_select = (stage_valid && rst_n) ? 256'(1) << stage_slot : '0;

  always_comb begin
    if (!rst_n) begin
      free_select = '1;
    end else begin
      free_select = (free_valid[0] ? 256'(1) << free_slot0 : '0)
                    | (free_valid[1] ? 256'(1) << free_slot1 : '0);
    end
  end

  for (genvar i = 0; i < 256; i++) begin : gen_slot
    logic       slot_clk;
    logic [1:0] slot_word;

    trf_clock_gate u_slot_gate (
      .clk       (clk),
      .enable    (stage_select[i] || free_select[i]),
      .test_mode (test_mode),
      .gclk      (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_word <= {stage_select[i], stage_error};
    end

    assign slot_state[i] = slot_word;
  end

  // flags of the drain's window read: AND-OR within groups of 16 slots, then over the groups
  assign look_low = 16'(1) << look_slot[3:0];
  assign look_high = 16'(1) << look_slot[7:4];

  always_comb begin
    look_flags = '0;
    for (int g = 0; g < 16; g++) begin
      group_flags = '0;
      for (int i = 0; i < 16; i++) begin
        group_flags |= slot_state[16*g+i] & {2{look_low[i]}};
      end
      look_flags |= group_flags & {2{look_high[g]}};
    end
  end

  assign look_filled = look_flags[1];
  assign look_error = look_flags[0];

  // tag return
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tagfree_valid <= 1'b0;
      retire_valid <= 1'b0;
    end else begin
      tagfree_valid <= stage_valid && link_last;
      retire_valid <= stage_valid && link_last;
    end
    tagfree_tag <= stage_tag;
    retire_qp <= table_qp;
  end

  assign busy = header_valid || stage_valid || commit_valid || update_valid || (|active);

endmodule
