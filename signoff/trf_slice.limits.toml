# Fetch slice partition: limits from the Enceladus-TRF block specification
kind = "block"
kit = "asap7"
cells = 52000                  # twice the 26,000-instance estimate

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.25               # 800 MHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.040]

[limits]
ir_drop_pct = 0.8              # slice share of 3% at 1.25x full load: 1.0% / 1.25

[routing]
top_layer = "M6"
top_supply_layer = "M6"
