// Per-QP register access from the top. An access is held until both memory walks have
// ended, then goes to the DRR scheduler (QUANTUM, TAG_QUOTA) or to slot reservation
// (SLOT_MIN); the reserved word reads 0 and ignores writes.
module trf_cfg_access (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        walks_done,

  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [8:0]  cfg_addr,
  input  logic [15:0] cfg_wdata,
  output logic        cfg_ack,
  output logic        cfg_err,
  output logic [15:0] cfg_rdata,

  output logic        drr_start,
  output logic        drr_write,
  output logic [6:0]  drr_qp,
  output logic        drr_quota,
  output logic [15:0] drr_data,
  input  logic        drr_done,
  input  logic [15:0] drr_rdata,

  output logic        slot_start,
  output logic        slot_write,
  output logic [6:0]  slot_qp,
  output logic [3:0]  slot_data,
  input  logic        slot_done,
  input  logic        slot_refused,
  input  logic [3:0]  slot_rdata,

  output logic        busy
);

  logic        held;
  logic        issued;
  logic        access_write;
  logic [8:0]  access_addr;
  logic [15:0] access_data;
  logic        start;

  // port registers
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      held <= 1'b0;
    end else if (cfg_valid) begin
      held <= 1'b1;
    end else if (cfg_ack) begin
      held <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (cfg_valid) begin
      access_write <= cfg_write;
      access_addr <= cfg_addr;
      access_data <= cfg_wdata;
    end
  end

  // dispatch once the walks have ended
  assign start = held && !issued && walks_done;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      issued <= 1'b0;
    end else if (start) begin
      issued <= 1'b1;
    end else if (cfg_ack) begin
      issued <= 1'b0;
    end
  end

  assign drr_start = start && !access_addr[1];
  assign drr_write = access_write;
  assign drr_qp = access_addr[8:2];
  assign drr_quota = access_addr[0];
  assign drr_data = access_data;

  assign slot_start = start && (access_addr[1:0] == 2'd2);
  assign slot_write = access_write;
  assign slot_qp = access_addr[8:2];
  assign slot_data = access_data[3:0];

  // response
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      cfg_ack <= 1'b0;
      cfg_err <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_ack <= drr_done || slot_done || (start && access_addr[1:0] == 2'd3);
      cfg_err <= slot_done && slot_refused;
      if (drr_done) begin
        cfg_rdata <= drr_rdata;
      end else if (slot_done) begin
        cfg_rdata <= {12'd0, slot_rdata};
      end else begin
        cfg_rdata <= '0;
      end
    end
  end

  assign busy = held;

endmodule
