# Decode slice, hardened partition placed four times in dpe_top.
# Port budgets of the partition follow the implementation and stay in dpe_slice.toml.
kind = "block"
kit = "asap7"
cells = 48000                  # twice the planned 24,000

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176              # 850 MHz
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0               # scan shift, 100 MHz
uncertainty_ns = [0.008, 0.035]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[limits]
ir_drop_pct = 1.0              # the slice's share of the 3% per rail

[power]
macro_mw.fakeregfile_64x64 = 1.2
