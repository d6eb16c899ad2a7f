# Engine top level, scan shift mode (ps, fF)

# Shift clock on both clock ports
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ctl_clk -period 10000 [get_ports ctl_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Scan enable held high at every scan flop, so that each takes its scan input. It is held at the flops' SE pins and
# not at the port: OpenSTA passes no clock edge through a clock gate whose SE input is held at 1, and a port held
# so left every gated register unclocked in a plain sta session. The clock gates' SE pins are timed as data.
set scan_flops [get_cells -quiet -hierarchical -filter "ref_name =~ SDFH*"]
if {[llength $scan_flops] > 0} {
  # Scan enable at every scan flop
  set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]
} else {
  # A netlist before scan insertion (the synthesized top, which the early check reads) has no SE pin, and only the
  # clock gates and the slices take scan_en: it is held at the port
  set_case_analysis 1 [get_ports scan_en]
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

# Every port, 40% of the shift period on each side
set core_in [get_ports -filter "direction == input" {scan_* cpg_* hreq_* hrsp_* fw_*}]
set core_out [get_ports -filter "direction == output" {scan_* cpg_* hreq_* hrsp_* fw_*}]
set_input_delay {*}$core -max 4000 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 4000 $core_out
set_output_delay {*}$core -min 0 $core_out

set control_in [get_ports -filter "direction == input" axil_*]
set control_out [get_ports -filter "direction == output" axil_*]
set_input_delay {*}$control -max 4000 $control_in
set_input_delay {*}$control -min 0 $control_in
set_output_delay {*}$control -max 4000 $control_out
set_output_delay {*}$control -min 0 $control_out

# Resets
# rst_n and ctl_rst_n stay asynchronous in this mode. The bound is the functional one, which is far inside the shift period.
set_max_delay 1176 -ignore_clock_latency -from [get_ports {rst_n ctl_rst_n}]
# The synchronizer takes either value on the edge it is caught, so there is no hold requirement.
set_false_path -hold -from [get_ports {rst_n ctl_rst_n}]
