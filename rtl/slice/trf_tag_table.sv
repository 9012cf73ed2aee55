// Tag table: the QP of every granted tag. A completion header reads it in every cycle it
// arrives, so a bind waits in one of four registers until the table has a free cycle, and each
// header's tag is compared with the waiting binds and with a bind arriving in the same cycle.
// The waiting registers also hold the first slot of the read until its first beat or its
// commit, the cycle after the table write, starts the tag's fill pointer.
module trf_tag_table (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       bind_valid,
  input  logic [7:0] bind_tag,
  input  logic [6:0] bind_qp,
  input  logic [7:0] bind_first_slot,
  output logic       bind_written,

  input  logic       read_valid,
  input  logic [7:0] read_tag,
  output logic [6:0] read_qp,

  output logic       entry_hit,
  output logic [7:0] entry_slot,

  input  logic       consume_valid,
  input  logic [7:0] consume_tag,
  output logic       commit_valid,
  output logic [7:0] commit_tag,
  output logic [7:0] commit_slot,

  output logic       idle
);

  logic [7:0]  waiting_tag [4];
  logic [6:0]  waiting_qp [4];
  logic [7:0]  waiting_slot [4];
  logic        waiting_fresh [4];
  logic [2:0]  waiting_count;

  logic        write_now;
  logic [2:0]  kept_count;
  logic [1:0]  push_index;
  logic        kept_fresh [4];
  logic        hit;
  logic [6:0]  hit_qp;
  logic        hit_q;
  logic [6:0]  hit_qp_q;

  logic [31:0] table_wdata;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] table_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  // A write waits for a cycle without a beat in the completion write's data stage as well, so
  // that its commit never meets that beat's state update.
  assign write_now = !read_valid && !consume_valid && waiting_count != 3'd0;
  assign table_wdata = {25'd0, waiting_qp[0]};
  assign kept_count = waiting_count - {2'd0, write_now};
  assign push_index = kept_count[1:0];

  trf_sram_256x32 u_table (
    .clk   (clk),
    .ce    (read_valid || write_now),
    .we    (write_now),
    .addr  (read_valid ? read_tag : waiting_tag[0]),
    .wdata (table_wdata),
    .rdata (table_rdata)
  );

  // compare with the commit, the waiting binds and a new bind, the youngest match wins
  always_comb begin
    hit = 1'b0;
    hit_qp = '0;
    entry_hit = commit_valid && commit_tag == read_tag;
    entry_slot = commit_slot;
    for (int i = 0; i < 4; i++) begin
      if (3'(i) < waiting_count && waiting_tag[i] == read_tag) begin
        hit = 1'b1;
        hit_qp = waiting_qp[i];
        entry_hit = waiting_fresh[i];
        entry_slot = waiting_slot[i];
      end
    end
    if (bind_valid && bind_tag == read_tag) begin
      hit = 1'b1;
      hit_qp = bind_qp;
      entry_hit = 1'b1;
      entry_slot = bind_first_slot;
    end
  end

  always_ff @(posedge clk) begin
    hit_q <= hit;
    hit_qp_q <= hit_qp;
  end

  assign read_qp = hit_q ? hit_qp_q : table_rdata[6:0];

  // A beat that took its entry from a register has started the fill pointer itself.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      kept_fresh[i] = waiting_fresh[i] && !(consume_valid && consume_tag == waiting_tag[i]);
    end
  end

  // waiting binds, oldest first
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting_count <= '0;
      bind_written <= 1'b0;
      commit_valid <= 1'b0;
    end else begin
      bind_written <= write_now;
      waiting_count <= kept_count + {2'd0, bind_valid};
      commit_valid <= write_now && kept_fresh[0];
    end
    for (int i = 0; i < 4; i++) begin
      waiting_fresh[i] <= kept_fresh[i];
    end
    for (int i = 0; i < 3; i++) begin
      if (write_now) begin
        waiting_tag[i] <= waiting_tag[i+1];
        waiting_qp[i] <= waiting_qp[i+1];
        waiting_slot[i] <= waiting_slot[i+1];
        waiting_fresh[i] <= kept_fresh[i+1];
      end
    end
    if (bind_valid) begin
      waiting_tag[push_index] <= bind_tag;
      waiting_qp[push_index] <= bind_qp;
      waiting_slot[push_index] <= bind_first_slot;
      waiting_fresh[push_index] <= 1'b1;
    end
    if (write_now) begin
      commit_tag <= waiting_tag[0];
      commit_slot <= waiting_slot[0];
    end
  end

  assign idle = waiting_count == 3'd0;

endmodule
