# Engine top level: intake, fetch, collector, control and four dpe_slice instances.
kind = "block"
kit = "asap7"
cells = 32000                  # twice the planned 16,000 of the top's own logic
related_clocks = [["clk", "ctl_clk"]]

[timing]
max_delay_ns = 1.176

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176              # 850 MHz
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "ctl_clk"
modes = ["func"]
period_ns = 2.352              # 425 MHz, same divider as clk
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0               # scan shift, 100 MHz
uncertainty_ns = [0.008, 0.035]

# West edge
[[timing.port]]
name = "cpg_*"
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# East edge
[[timing.port]]
name = "hreq_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "hrsp_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "fw_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# North edge, on ctl_clk
[[timing.port]]
name = "axil_*"
modes = ["func"]
input_ns = [0.0, 1.180]
output_ns = [0.0, 1.180]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Scan shift: every port, 40% of the shift period on each side
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"        # M8 and M9 carry power only

[limits]
ir_drop_pct = 2.0              # the top's share of the 3% per rail

[power]
macro_mw.fakeram7_256x34 = 2.0
macro_mw.fakeram7_256x32 = 2.0

# Figures printed by the top-level testbench
[[goal]]
figure = "bench_max_page_decode_cycles"
max = 64                       # 4096 / (4 x 16 bytes per cycle)

[[goal]]
figure = "bench_max_line_drain_cycles"
max = 5

[[goal]]
figure = "bench_max_merged_hit_cycles"
max = 12

# Outline, added at RTL freeze: slices at 48% (129.8 x 85.3 um each), 8 um channels, and strips sized by their
# wires and by the east units at the slices' utilization. The first full pass came to 75,438 um2 at 1.52:1; an
# outline of about 1.4:1 (long side west to east) must fit within this area.
[[goal]]
figure = "die_area_um2"
max = 76000
