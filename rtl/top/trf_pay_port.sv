// East payload port. The slot chain cannot stall, so the beats that are already reserved when
// pay_ready drops land in a queue behind the port register. Stop is raised as soon as a beat
// waits in the queue, it blocks new slots at the west head of the chain, and the queue holds
// every beat that the chain can still deliver.
module trf_pay_port
  import trf_pkg::*;
#(
  parameter int CHAIN_REGISTERS = 2,
  parameter int LANDING_DELAY = 2
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,

  input  logic                 in_loading,
  input  logic                 in_valid,
  input  logic [PAY_BUS_W-1:0] in_data,
  output logic                 stop,
  output logic                 pending,

  output logic                 pay_valid,
  output logic [511:0]         pay_data,
  output logic [9:0]           pay_qp,
  output logic                 pay_sop,
  output logic                 pay_eop,
  output logic [6:0]           pay_bytes,
  output logic                 pay_err,
  input  logic                 pay_ready
);

  // A slot that enters the chain head at the edge before stop is seen can still be claimed,
  // and it reaches the port CHAIN_REGISTERS + LANDING_DELAY + 1 edges later. With stop at two
  // beats held that is at most CHAIN_REGISTERS + LANDING_DELAY + 2 beats, one of them in the
  // port register.
  localparam int DEPTH = CHAIN_REGISTERS + LANDING_DELAY + 1;
  localparam int COUNT_W = $clog2(DEPTH + 1);
  localparam int STOP_LEVEL = 2;

  logic                 port_free;
  logic                 push_possible;
  logic                 bypass;
  logic                 push;
  logic                 pop;
  logic                 empty;
  logic [COUNT_W-1:0]   count_next;
  logic [PAY_BUS_W-1:0] head;
  logic                 load;
  logic                 port_valid_next;
  logic                 port_enable;
  logic                 port_clk;
  logic [PAY_BUS_W-1:0] port_data;

  assign port_free = !pay_valid || pay_ready;
  assign bypass = port_free && empty && in_valid;
  assign push = in_valid && !bypass;
  assign pop = port_free && !empty;
  assign load = pop || bypass;
  assign port_valid_next = port_free ? load : pay_valid;

  // A beat can only go into the queue in a cycle that starts with the port register full or the
  // queue not empty, so the entries stay stopped while beats pass straight to the port.
  assign push_possible = port_valid_next || (count_next != '0);

  trf_slot_fifo #(
    .WIDTH (PAY_BUS_W),
    .DEPTH (DEPTH)
  ) u_queue (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .in_loading    (in_loading),
    .push_possible (push_possible),
    .push          (push),
    .push_data     (in_data),
    .pop           (pop),
    .empty         (empty),
    .count_next    (count_next),
    .head          (head)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pay_valid <= 1'b0;
      stop <= 1'b0;
      port_enable <= 1'b0;
    end else begin
      pay_valid <= port_valid_next;
      stop <= ({1'b0, count_next} + (COUNT_W + 1)'(port_valid_next)) >= (COUNT_W + 1)'(STOP_LEVEL);
      port_enable <= (count_next != '0) || in_loading;
    end
  end

  assign pending = pay_valid || !empty;

  // port register
  trf_clock_gate u_port_gate (
    .clk       (clk),
    .enable    (port_enable),
    .test_mode (test_mode),
    .gclk      (port_clk)
  );

  always_ff @(posedge port_clk) begin
    if (pop) begin
      port_data <= head;
    end else if (bypass) begin
      port_data <= in_data;
    end
  end

  assign pay_data = port_data[511:0];
  assign pay_err = port_data[512];
  assign pay_bytes = port_data[519:513];
  assign pay_eop = port_data[520];
  assign pay_sop = port_data[521];
  assign pay_qp = port_data[531:522];

endmodule
