// Register block in core_clk. An access from the AHB slave arrives as a request level with
// held address and data; the block answers with an acknowledge level and held read data and
// error, and returns to idle when the request falls. Global registers are answered at once.
// A per-QP access goes to the slice of qp[9:7] as one cfg_ access, and the block waits for its
// cfg_ack, which a slice gives only after its memory walk.
module trf_regs #(
  parameter int NUM_SLICES = trf_pkg::NUM_SLICES
) (
  input  logic                  core_clk,
  input  logic                  rst_n,

  input  logic                  req,
  input  logic [15:0]           req_addr,
  input  logic                  req_write,
  input  logic [31:0]           req_wdata,
  output logic                  ack,
  output logic                  active,
  output logic [31:0]           ack_rdata,
  output logic                  ack_err,

  output logic                  cfg_issue,
  output logic [2:0]            cfg_slice,
  output logic                  cfg_write,
  output logic [8:0]            cfg_addr,
  output logic [15:0]           cfg_wdata,
  output logic [NUM_SLICES-1:0] cfg_pending,
  input  logic                  cfg_done,
  input  logic                  cfg_done_err,
  input  logic [15:0]           cfg_done_rdata,

  input  logic [31:0]           dropped,
  input  logic [31:0]           cpl_errors,
  input  logic [31:0]           desc_dropped,
  input  logic [8:0]            tags_in_use,
  output logic [1:0]            mrrs,
  output logic [15:0]           quarantine
);

  typedef enum logic [1:0] {
    IDLE,
    DECODE,
    SLICE,
    DONE
  } state_t;

  state_t      state;
  state_t      state_next;
  logic        req_sync;
  logic [15:0] addr;
  logic        write;
  logic [31:0] wdata;
  logic        per_qp;
  logic [11:0] qp;
  logic        qp_valid;
  logic [31:0] global_rdata;
  logic [31:0] min_refused;
  logic        unused;

  trf_sync2 u_req_sync (
    .clk   (core_clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (req_sync)
  );

  // decode
  assign unused = ^{addr[1:0], wdata[31:16]};
  assign per_qp = addr[15:14] != 2'b00;
  assign qp = addr[15:4] - 12'h400;
  assign qp_valid = qp < 12'(trf_pkg::QPS_PER_SLICE * NUM_SLICES);

  always_comb begin
    case (addr[13:2])
      12'h000: global_rdata = 32'h5452_4601;
      12'h001: global_rdata = 32'h0100_0000 | 32'(NUM_SLICES);
      12'h002: global_rdata = {30'd0, mrrs};
      12'h003: global_rdata = {16'd0, quarantine};
      12'h004: global_rdata = dropped;
      12'h005: global_rdata = cpl_errors;
      12'h006: global_rdata = min_refused;
      12'h007: global_rdata = desc_dropped;
      12'h008: global_rdata = {23'd0, tags_in_use};
      default: global_rdata = 32'd0;
    endcase
  end

  // access sequence
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (req_sync) begin
          state_next = DECODE;
        end
      end
      DECODE: begin
        if (per_qp && qp_valid && (addr[3:2] != 2'd3)) begin
          state_next = SLICE;
        end else begin
          state_next = DONE;
        end
      end
      SLICE: begin
        if (cfg_done) begin
          state_next = DONE;
        end
      end
      DONE: begin
        if (!req_sync) begin
          state_next = IDLE;
        end
      end
      default: state_next = IDLE;
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      state <= IDLE;
      ack <= 1'b0;
      active <= 1'b0;
      cfg_issue <= 1'b0;
      cfg_pending <= '0;
    end else begin
      state <= state_next;
      ack <= state_next == DONE;
      active <= state_next != IDLE;
      cfg_issue <= (state == DECODE) && (state_next == SLICE);
      if ((state == DECODE) && (state_next == SLICE)) begin
        cfg_pending[qp[9:7]] <= 1'b1;
      end else if (state_next != SLICE) begin
        cfg_pending <= '0;
      end
    end
  end

  // held request and answer
  // The slave holds address and data steady from before it raises req, so they are safe to
  // take once req has passed the synchronizer.
  always_ff @(posedge core_clk) begin
    if ((state == IDLE) && req_sync) begin
      addr <= req_addr;
      write <= req_write;
      wdata <= req_wdata;
    end
    if (state == DECODE) begin
      cfg_slice <= qp[9:7];
      cfg_write <= write;
      cfg_addr <= {qp[6:0], addr[3:2]};
      cfg_wdata <= wdata[15:0];
      ack_err <= per_qp && !qp_valid;
      ack_rdata <= per_qp ? 32'd0 : global_rdata;
    end
    if ((state == SLICE) && cfg_done) begin
      ack_err <= cfg_done_err && write;
      ack_rdata <= {16'd0, cfg_done_rdata};
    end
  end

  // writable registers and MIN_REFUSED
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      mrrs <= 2'd2;
      quarantine <= 16'hFFFF;
      min_refused <= '0;
    end else begin
      if ((state == DECODE) && write && !per_qp) begin
        if (addr[13:2] == 12'h002) begin
          mrrs <= wdata[1:0];
        end
        if (addr[13:2] == 12'h003) begin
          quarantine <= wdata[15:0];
        end
      end
      if ((state == SLICE) && cfg_done && cfg_done_err && write && (min_refused != '1)) begin
        min_refused <= min_refused + 1'b1;
      end
    end
  end

endmodule
