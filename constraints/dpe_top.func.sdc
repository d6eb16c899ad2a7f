# Engine top level, functional mode (ps, fF)

# Core and control clocks, one divider, rising edges aligned
create_clock -name clk -period 1176 [get_ports clk]
create_clock -name ctl_clk -period 2352 [get_ports ctl_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Scan enable
if {[info exists ::env(SCAN_EN_CASE)]} {
  # Sign-off sets SCAN_EN_CASE to 0 for this mode. The flow leaves scan_en free, so that shift paths get hold repair
  # at the functional clocks.
  set_case_analysis $::env(SCAN_EN_CASE) [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The pending-miss and free-list tables have only a typical view, so they take 10% instead of 5%
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram7_256x34 */fakeram7_256x32}]
# Same for the late side
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram7_256x34 */fakeram7_256x32}]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set control [at_mean_arrival ctl_clk]

# West edge, compressed-page request and read data
set west_in [get_ports -filter "direction == input" cpg_*]
set west_out [get_ports -filter "direction == output" cpg_*]
set_input_delay {*}$core -max 530 $west_in
set_input_delay {*}$core -min 0 $west_in
set_output_delay {*}$core -max 530 $west_out
set_output_delay {*}$core -min 0 $west_out

# East edge, host reads, responses and frame writes
set east_in [get_ports -filter "direction == input" {hreq_* hrsp_* fw_*}]
set east_out [get_ports -filter "direction == output" {hreq_* hrsp_* fw_*}]
set_input_delay {*}$core -max 470 $east_in
set_input_delay {*}$core -min 0 $east_in
set_output_delay {*}$core -max 470 $east_out
set_output_delay {*}$core -min 0 $east_out

# North edge, AXI4-Lite on ctl_clk
set north_in [get_ports -filter "direction == input" axil_*]
set north_out [get_ports -filter "direction == output" axil_*]
set_input_delay {*}$control -max 1180 $north_in
set_input_delay {*}$control -min 0 $north_in
set_output_delay {*}$control -max 1180 $north_out
set_output_delay {*}$control -min 0 $north_out

# Scan pins, static in this mode
# The tester holds them, so we give them a small budget that keeps the flow from trading real paths for them.
set_input_delay {*}$core -max 235 [get_ports {scan_en scan_in}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in}]
set_output_delay {*}$core -max 235 [get_ports scan_out]
set_output_delay {*}$core -min 0 [get_ports scan_out]

# Resets
# rst_n and ctl_rst_n are asynchronous and reach only the first stage of their dpe_sync. We bound that wire to one clk
# period, counted without clock latency, so the stage sees a settled level within a cycle of any edge.
set_max_delay 1176 -ignore_clock_latency -from [get_ports {rst_n ctl_rst_n}]
# The synchronizer takes either value on the edge it is caught, so there is no hold requirement.
set_false_path -hold -from [get_ports {rst_n ctl_rst_n}]
