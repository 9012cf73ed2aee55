// Tag pool: a free bitmap of the 256 tags and the slice that holds each tag. The lowest free
// tag is found one cycle ahead and kept in a register, with the tag being taken already
// masked out, so a tag can be granted in every cycle. Slices return tags through a register
// at the west end. After a core reset no tag is granted until the quarantine counter reaches
// the live QUARANTINE register.
//
// The read-request port decides a take from its own queue state and this pool's registers, and
// so does the pool, from the same terms, so that the decision crosses the spine only once in
// either direction. The next bitmap and the next lowest tag are found both with and without the
// take, and the take only selects between them. The slice map is clocked only while the port's
// queue holds a request, and the bitmaps only then or while a tag comes back.
module trf_tag_pool #(
  parameter int NUM_SLICES = trf_pkg::NUM_SLICES
) (
  input  logic                  clk,
  input  logic                  core_clk,
  input  logic                  rst_n,
  input  logic                  test_mode,

  input  logic                  want,
  input  logic                  waiting_next,
  input  logic [2:0]            take_slice,
  output logic                  tag_available,
  output logic [7:0]            tag,

  input  logic                  return_coming,
  input  logic [NUM_SLICES-1:0] return_valid,
  input  logic [7:0]            return_tag [NUM_SLICES],

  input  logic [7:0]            lookup_tag,
  output logic                  lookup_in_use,
  output logic [2:0]            lookup_slice,

  input  logic [15:0]           quarantine,
  output logic                  quarantine_done,
  output logic [8:0]            tags_in_use,
  output logic                  tags_active
);

  logic [trf_pkg::NUM_TAGS-1:0] free;
  logic                  take;
  logic [255:0]          free_kept;
  logic [255:0]          free_taken;
  logic [255:0]          return_map;
  logic [255:0]          returned;
  logic [2:0]            owner [256];
  logic [NUM_SLICES-1:0] back_valid;
  logic [3:0]            back_count;
  logic [8:0]            in_use_kept;
  logic [8:0]            in_use_next;
  logic                  kept_found;
  logic [7:0]            kept_tag;
  logic                  taken_found;
  logic [7:0]            taken_tag;
  logic [15:0]           quarantine_count;
  logic                  quarantine_running;
  logic                  quarantine_clk;
  logic                  owner_enable;
  logic                  owner_clk;
  logic                  map_enable;
  logic                  map_clk;

  function automatic logic [4:0] first16(input logic [15:0] bits);
    logic [4:0] result;
    result = '0;
    for (int i = 15; i >= 0; i--) begin
      if (bits[i]) begin
        result = {1'b1, 4'(i)};
      end
    end
    return result;
  endfunction

  function automatic logic [8:0] first256(input logic [255:0] bits);
    logic [15:0] group_any;
    logic [3:0]  group_first [16];
    logic [4:0]  group;
    logic [4:0]  inner;
    for (int g = 0; g < 16; g++) begin
      inner = first16(bits[g*16 +: 16]);
      group_any[g] = inner[4];
      group_first[g] = inner[3:0];
    end
    group = first16(group_any);
    return {group[4], group[3:0], group_first[group[3:0]]};
  endfunction

  assign take = want && tag_available && quarantine_done;

  // Gates of the slice map and the bitmaps. A take needs a request at the queue head, and a tag
  // that a slice returns reaches the returned bitmap two cycles later and leaves it one cycle after
  // that, so both enables are known a cycle ahead.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owner_enable <= 1'b0;
      map_enable <= 1'b1;
    end else begin
      owner_enable <= waiting_next;
      map_enable <= waiting_next || return_coming || (|return_valid);
    end
  end

  trf_clock_gate u_owner_gate (
    .clk       (clk),
    .enable    (owner_enable),
    .test_mode (test_mode),
    .gclk      (owner_clk)
  );

  trf_clock_gate u_map_gate (
    .clk       (clk),
    .enable    (map_enable),
    .test_mode (test_mode),
    .gclk      (map_clk)
  );

  // Returns register. The returned tags are decoded into a bitmap ahead of the register, which
  // keeps the decode out of the cycle that finds the next free tag.
  always_comb begin
    return_map = '0;
    for (int s = 0; s < NUM_SLICES; s++) begin
      if (return_valid[s]) begin
        return_map[return_tag[s]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      back_valid <= '0;
    end else begin
      back_valid <= return_valid;
    end
  end

  always_ff @(posedge map_clk) begin
    if (!rst_n) begin
      returned <= '0;
    end else begin
      returned <= return_map;
    end
  end

  always_comb begin
    back_count = '0;
    for (int s = 0; s < NUM_SLICES; s++) begin
      back_count = back_count + 4'(back_valid[s]);
    end
  end

  // bitmap and the next free tag, without and with the take
  always_comb begin
    free_kept = free | returned;
    free_taken = free_kept;
    free_taken[tag] = 1'b0;
  end

  assign {kept_found, kept_tag} = first256(free_kept);
  assign {taken_found, taken_tag} = first256(free_taken);

  assign in_use_kept = tags_in_use - 9'(back_count);
  assign in_use_next = take ? in_use_kept + 1'b1 : in_use_kept;

  always_ff @(posedge map_clk) begin
    if (!rst_n) begin
      free <= '1;
    end else begin
      free <= take ? free_taken : free_kept;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_available <= 1'b0;
      tag <= '0;
      tags_in_use <= '0;
      tags_active <= 1'b0;
    end else begin
      tag_available <= take ? taken_found : kept_found;
      tag <= take ? taken_tag : kept_tag;
      tags_in_use <= in_use_next;
      tags_active <= in_use_next != '0;
    end
  end

  // tag to slice map
  always_ff @(posedge owner_clk) begin
    if (take) begin
      owner[tag] <= take_slice;
    end
  end

  assign lookup_in_use = !free[lookup_tag];
  assign lookup_slice = owner[lookup_tag];

  // Quarantine after core reset. The counter runs until it saturates, so a later write of
  // QUARANTINE is compared with the true time since the reset.
  trf_clock_gate u_quarantine_gate (
    .clk       (core_clk),
    .enable    (quarantine_running),
    .test_mode (test_mode),
    .gclk      (quarantine_clk)
  );

  always_ff @(posedge quarantine_clk) begin
    if (!rst_n) begin
      quarantine_count <= '0;
    end else if (quarantine_running) begin
      quarantine_count <= quarantine_count + 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      quarantine_running <= 1'b1;
      quarantine_done <= 1'b0;
    end else begin
      quarantine_running <= quarantine_count < 16'hFFFE;
      quarantine_done <= quarantine_count >= quarantine;
    end
  end

`ifndef SYNTHESIS
  // Every change of the gated registers falls in a cycle with its gate open, and the returned
  // bitmap is clear whenever no return was registered. The checks wait for a reset of four
  // cycles, since a random start can pass a short false pulse.
  logic reset_seen;

  trf_reset_wait u_reset_wait (
    .clk        (clk),
    .rst_n      (rst_n),
    .reset_seen (reset_seen)
  );

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!take || owner_enable);
      assert (!(take || (|return_valid) || (|back_valid)) || map_enable);
      assert ((returned != '0) == (back_valid != '0));
    end
  end
`endif

endmodule
