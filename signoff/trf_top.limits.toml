# Fetcher top level: limits from the Enceladus-TRF block specification
kind = "block"
kit = "asap7"
cells = 34000                  # twice the 17,000-instance estimate of the top's own logic

[timing]
max_delay_ns = 1.25            # crossings and asynchronous inputs: one core_clk period

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.25               # 800 MHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "fabric_clk"
modes = ["func"]
period_ns = 2.5                # 400 MHz, asynchronous to core_clk
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "fabric_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

[[timing.port]]
name = "cpl_*"                 # completions in, west edge
modes = ["func"]
input_ns = [0.0, 0.680]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rreq_*"                # read requests out, west edge
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "desc_*"                # descriptors in, east edge
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "pay_*"                 # payload out, east edge
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "dma_*"                 # receive DMA bus through the spine, west to east
modes = ["func"]
input_ns = [0.0, 0.560]
output_ns = [0.0, 0.560]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ahb_*"                 # AHB-Lite on fabric_clk, south edge
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_*"                # tester budget in shift: a quarter of the 10 ns period
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[limits]
ir_drop_pct = 1.6              # top share of 3% at 1.25x full load: 2.0% / 1.25

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_payload_mbps"  # full load over every slice: one 64-byte beat a cycle
min = 409600

[[goal]]
figure = "bench_two_slice_payload_mbps"   # line rate with traffic on two slices only
min = 409600

[[timing.port]]
name = "*"                     # clocks, resets and test pins: drive and load only
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
