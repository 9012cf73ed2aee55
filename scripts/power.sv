// Activity window of a gate-level bench run, dumped as SAIF
`timescale 1ns/1ps

module power_bench;

  trf_tb bench ();

  // The window opens a set number of cycles after the first payload beat that
  // follows the core reset, or after the reset when the run has no payload. Verilator's SAIF counts
  // from $dumpvars to the end of the run and ignores $dumpoff, so the run ends
  // with the window.
  string  start_event;
  string  file;
  longint warmup;
  longint cycles;
  longint start_cycle;

  initial begin
    if (!$value$plusargs("power_start=%s", start_event)) begin
      start_event = "payload";
    end
    if (!$value$plusargs("power_warmup=%d", warmup)) begin
      warmup = 2500;
    end
    if (!$value$plusargs("power_cycles=%d", cycles)) begin
      cycles = 2500;
    end
    if (!$value$plusargs("power_saif=%s", file)) begin
      file = "activity.saif";
    end

    // A netlist starts from random flops, so a payload beat seen during reset
    // does not count.
    wait (bench.core_resetting);
    wait (!bench.core_resetting);
    if (start_event == "payload") begin
      do begin
        @(posedge bench.core_clk);
      end while (!(bench.pay_valid && bench.pay_ready));
    end
    start_cycle = bench.cycle + warmup;
    wait (bench.cycle >= start_cycle);
    @(posedge bench.core_clk);
    $display("POWER window opens at %0d ps, cycle %0d", longint'($realtime * 1000.0), bench.cycle);
    $dumpfile(file);
    $dumpvars(0, bench.dut);
    repeat (cycles) @(posedge bench.core_clk);
    $display("POWER window closes at %0d ps, cycle %0d, %0d bench failures", longint'($realtime * 1000.0),
             bench.cycle, trf_tb_pkg::failures);
    $finish;
  end

endmodule
