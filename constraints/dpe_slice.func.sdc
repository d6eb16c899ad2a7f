# Decode slice, functional mode (ps, fF)

# Core clock
create_clock -name clk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Scan enable
if {[info exists ::env(SCAN_EN_CASE)]} {
  # Sign-off sets SCAN_EN_CASE to 0 for this mode. The flow leaves scan_en free, so that shift paths get hold repair
  # at the functional clock.
  set_case_analysis $::env(SCAN_EN_CASE) [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The window banks have only a typical view, so they take 10% instead of 5%
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_64x64]
# Same for the late side
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_64x64]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Dispatch stream, from the beat buffers in the strip
set dispatch [get_ports {in_valid in_data in_bytes in_first in_last in_slot in_half in_err}]
set_input_delay {*}$core -max 550 $dispatch
set_input_delay {*}$core -min 0 $dispatch
set_output_delay {*}$core -max 550 [get_ports in_credit]
set_output_delay {*}$core -min 0 [get_ports in_credit]

# Merged-line reads, from the intake
set hits [get_ports {hit_valid hit_slot hit_half hit_line}]
set_input_delay {*}$core -max 550 $hits
set_input_delay {*}$core -min 0 $hits

# Collector stream
# The collector's response register is the first flop after out_*, so most of the cycle belongs to the top.
set collect [get_ports {out_valid out_data out_slot out_half out_chunk out_merged out_err}]
set_output_delay {*}$core -max 750 $collect
set_output_delay {*}$core -min 0 $collect
set_input_delay {*}$core -max 550 [get_ports out_ready]
set_input_delay {*}$core -min 0 [get_ports out_ready]

# Reset, already synchronized at the top
set_input_delay {*}$core -max 550 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]

# Scan
set_input_delay {*}$core -max 550 [get_ports {scan_en scan_in}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in}]
set_output_delay {*}$core -max 550 [get_ports scan_out]
set_output_delay {*}$core -min 0 [get_ports scan_out]
