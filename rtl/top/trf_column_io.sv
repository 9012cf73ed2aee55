// Boundary registers of one column for the grant, tag return and register access of its two
// slices
module trf_column_io #(
  parameter int COLUMN = 0
) (
  input  logic        core_clk,
  input  logic        clk,
  input  logic        rst_n,

  input  logic        grant_valid,
  input  logic [2:0]  grant_slice,
  input  logic [7:0]  grant_tag,
  output logic [1:0]  slice_gnt,
  output logic [7:0]  slice_tag,

  input  logic [1:0]  tagfree_valid,
  input  logic [7:0]  tagfree_tag [2],
  output logic [1:0]  return_valid,
  output logic [7:0]  return_tag [2],

  input  logic        cfg_issue,
  input  logic [2:0]  cfg_slice,
  input  logic        cfg_write,
  input  logic [8:0]  cfg_addr,
  input  logic [15:0] cfg_wdata,
  input  logic [1:0]  mrrs,
  output logic [1:0]  slice_cfg_valid,
  output logic        slice_cfg_write,
  output logic [8:0]  slice_cfg_addr,
  output logic [15:0] slice_cfg_wdata,
  output logic [1:0]  slice_mrrs,

  input  logic [1:0]  cfg_ack,
  input  logic [1:0]  cfg_err,
  input  logic [15:0] cfg_rdata [2],
  output logic        done,
  output logic        done_err,
  output logic [15:0] done_rdata
);

  logic        here;
  logic [1:0]  ack_q;
  logic [1:0]  err_q;
  logic [15:0] rdata_q [2];

  // grants
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_gnt <= '0;
    end else begin
      slice_gnt[0] <= grant_valid && (grant_slice == 3'(2 * COLUMN));
      slice_gnt[1] <= grant_valid && (grant_slice == 3'(2 * COLUMN + 1));
    end
  end

  always_ff @(posedge clk) begin
    if (grant_valid) begin
      slice_tag <= grant_tag;
    end
  end

  // tag returns
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid <= '0;
    end else begin
      return_valid <= tagfree_valid;
    end
  end

  always_ff @(posedge clk) begin
    return_tag <= tagfree_tag;
  end

  // register access out
  assign here = cfg_issue && (cfg_slice[2:1] == 2'(COLUMN));

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      slice_cfg_valid <= '0;
      slice_mrrs <= 2'd2;
    end else begin
      slice_cfg_valid[0] <= here && !cfg_slice[0];
      slice_cfg_valid[1] <= here && cfg_slice[0];
      slice_mrrs <= mrrs;
    end
  end

  always_ff @(posedge core_clk) begin
    if (here) begin
      slice_cfg_write <= cfg_write;
      slice_cfg_addr <= cfg_addr;
      slice_cfg_wdata <= cfg_wdata;
    end
  end

  // register access back
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      ack_q <= '0;
    end else begin
      ack_q <= cfg_ack;
    end
  end

  always_ff @(posedge core_clk) begin
    err_q <= cfg_err;
    rdata_q <= cfg_rdata;
  end

  assign done = |ack_q;
  assign done_err = |(ack_q & err_q);
  assign done_rdata = (ack_q[0] ? rdata_q[0] : 16'd0) | (ack_q[1] ? rdata_q[1] : 16'd0);

endmodule
