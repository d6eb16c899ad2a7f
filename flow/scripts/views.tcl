# Hand-off views of a routed block for one corner (CORNER = slow, typical or fast)
source [file join [file dirname [info script]] setup.tcl]
source $root/flow/scripts/corners.tcl

# One corner a session: with several loaded, every model takes the slow corner's clock-to-output
set corner $::env(CORNER)
read_db $build/final.odb
read_corner_liberty [list $corner]
set_parasitics

# The SDC drives every input, the clock port too, and the model would count that driver into every arc.
# So for this session set_driving_cell leaves the clock port out.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
  sdc_set_driving_cell {*}[lrange $args 0 end-1] [delete_from_list [lindex $args end] [get_ports clk]]
}
set ::clock_tree_built 1
read_sdc $sdc_file
read_spef $build/final.spef

# The model must not count the clock's source latency
set_clock_latency -source 0 [all_clocks]

set views $build/views
file mkdir $views
write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib
file copy -force $build/final.spef $views/${level}_$corner.spef

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
  write_verilog -remove_cells {TAPCELL* FILLER*} $views/$level.v
  write_sdc -no_timestamp $views/$level.sdc
}
