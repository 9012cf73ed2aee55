// AHB-Lite slave on fabric_clk. Each legal word access raises a request level towards the
// register block in core_clk, with address and data held, and inserts wait states until the
// synchronized acknowledge comes back. Bad sizes, unaligned addresses and any access while the
// core is in reset get the two-cycle ERROR response without a request. A new request is raised
// only once both the acknowledge and the core's busy flag have been seen low, which after a
// fabric reset alone keeps a later access from taking the old acknowledge.
module trf_ahb_slave (
  input  logic        fabric_clk,
  input  logic        rst_n,
  input  logic        rst_early_n,
  input  logic        core_running,

  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  output logic        req,
  output logic [15:0] req_addr,
  output logic        req_write,
  output logic [31:0] req_wdata,
  input  logic        ack,
  input  logic        active,
  input  logic [31:0] ack_rdata,
  input  logic        ack_err
);

  typedef enum logic [2:0] {
    IDLE,
    DATA,
    HELD,
    WAIT,
    REQUEST,
    OKAY,
    ERROR_FIRST,
    ERROR_LAST
  } state_t;

  state_t state;
  state_t state_next;
  logic   ack_sync;
  logic   active_sync;
  logic   start;
  logic   bad;
  logic   handshake_idle;
  logic [1:0] taken;
  logic   unused;

  // The flags come back through synchronizers that reset to 1, so after a fabric reset the
  // slave waits until it has seen the core side idle.
  trf_sync2 #(
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk   (fabric_clk),
    .rst_n (rst_n),
    .d     (ack),
    .q     (ack_sync)
  );

  trf_sync2 #(
    .RESET_VALUE (1'b1)
  ) u_active_sync (
    .clk   (fabric_clk),
    .rst_n (rst_n),
    .d     (active),
    .q     (active_sync)
  );

  assign handshake_idle = !ack_sync && !active_sync;
  assign start = ahb_hsel && ahb_htrans[1] && ahb_hready;
  assign unused = ahb_htrans[0];

  // transfer sequence
  always_comb begin
    state_next = state;
    case (state)
      IDLE, OKAY, ERROR_LAST: begin
        state_next = start ? DATA : IDLE;
      end
      DATA, HELD, WAIT: begin
        if (bad || !core_running) begin
          state_next = ERROR_FIRST;
        end else if (handshake_idle) begin
          state_next = REQUEST;
        end else begin
          state_next = WAIT;
        end
      end
      REQUEST: begin
        if (!core_running) begin
          state_next = ERROR_FIRST;
        end else if (ack_sync) begin
          state_next = ack_err ? ERROR_FIRST : OKAY;
        end
      end
      ERROR_FIRST: state_next = ERROR_LAST;
      default: state_next = IDLE;
    endcase
  end

  // A bus master leaves reset on the pin, up to three cycles before our pipelined reset
  // ends, so an address phase in those cycles is taken and held with wait states until the
  // reset is over. The held state is kept while its capture is under three cycles old or
  // the synchronizer's output has risen, and is forced to IDLE otherwise, which also clears
  // a state flop that powered up in HELD. An access that began before the reset is dropped.
  always_ff @(posedge fabric_clk) begin
    if (!rst_n) begin
      req <= 1'b0;
      ahb_hresp <= 1'b0;
      if (start && ahb_hreadyout) begin
        state <= HELD;
        ahb_hreadyout <= 1'b0;
      end else if ((state == HELD) && (rst_early_n || (taken != 2'd0))) begin
        ahb_hreadyout <= 1'b0;
      end else begin
        state <= IDLE;
        ahb_hreadyout <= 1'b1;
      end
    end else begin
      state <= state_next;
      req <= state_next == REQUEST;
      ahb_hreadyout <= (state_next == IDLE) || (state_next == OKAY) || (state_next == ERROR_LAST);
      ahb_hresp <= (state_next == ERROR_FIRST) || (state_next == ERROR_LAST);
    end
  end

  always_ff @(posedge fabric_clk) begin
    taken <= {taken[0], !rst_n && start && ahb_hreadyout};
  end

  // address phase, data phase and read data
  always_ff @(posedge fabric_clk) begin
    if (start && ahb_hreadyout) begin
      req_addr <= ahb_haddr;
      req_write <= ahb_hwrite;
      bad <= (ahb_hsize != 3'b010) || (ahb_haddr[1:0] != 2'b00);
    end
    if ((state == DATA) || (state == HELD)) begin
      req_wdata <= ahb_hwdata;
    end
    if ((state == REQUEST) && ack_sync) begin
      ahb_hrdata <= ack_rdata;
    end
  end

endmodule
