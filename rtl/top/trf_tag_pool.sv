// Tag pool: a free bitmap of the 256 tags and the slice that holds each tag. The lowest free
// tag is found one cycle ahead and kept in a register, with the tag being taken already
// masked out, so a tag can be granted in every cycle. Slices return tags through a register
// at the west end. After a core reset no tag is granted until the quarantine counter reaches
// the live QUARANTINE register.
module trf_tag_pool #(
  parameter int NUM_SLICES = trf_pkg::NUM_SLICES
) (
  input  logic                  clk,
  input  logic                  core_clk,
  input  logic                  rst_n,
  input  logic                  test_mode,

  input  logic                  take,
  input  logic [2:0]            take_slice,
  output logic                  tag_available,
  output logic [7:0]            tag,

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
  logic [255:0]          free_next;
  logic [255:0]          returned;
  logic [2:0]            owner [256];
  logic [NUM_SLICES-1:0] back_valid;
  logic [7:0]            back_tag [NUM_SLICES];
  logic [3:0]            back_count;
  logic [8:0]            in_use_next;
  logic                  first_found;
  logic [7:0]            first_tag;
  logic [15:0]           quarantine_count;
  logic                  quarantine_running;
  logic                  quarantine_clk;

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

  // returns register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      back_valid <= '0;
    end else begin
      back_valid <= return_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      back_tag[s] <= return_tag[s];
    end
  end

  always_comb begin
    returned = '0;
    back_count = '0;
    for (int s = 0; s < NUM_SLICES; s++) begin
      if (back_valid[s]) begin
        returned[back_tag[s]] = 1'b1;
        back_count = back_count + 1'b1;
      end
    end
  end

  // bitmap and the next free tag
  always_comb begin
    free_next = free | returned;
    if (take) begin
      free_next[tag] = 1'b0;
    end
  end

  always_comb begin
    logic [15:0] group_any;
    logic [3:0]  group_first [16];
    logic [4:0]  group;
    logic [4:0]  inner;
    for (int g = 0; g < 16; g++) begin
      inner = first16(free_next[g*16 +: 16]);
      group_any[g] = inner[4];
      group_first[g] = inner[3:0];
    end
    group = first16(group_any);
    first_found = group[4];
    first_tag = {group[3:0], group_first[group[3:0]]};
  end

  assign in_use_next = tags_in_use + 9'(take) - 9'(back_count);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free <= '1;
      tag_available <= 1'b0;
      tag <= '0;
      tags_in_use <= '0;
      tags_active <= 1'b0;
    end else begin
      free <= free_next;
      tag_available <= first_found;
      tag <= first_tag;
      tags_in_use <= in_use_next;
      tags_active <= in_use_next != '0;
    end
  end

  // tag to slice map
  always_ff @(posedge clk) begin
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

endmodule
