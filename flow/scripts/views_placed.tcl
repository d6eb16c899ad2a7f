# Views of the placed slice for one corner (CORNER = slow, typical or fast), read by the top's synthesis and early checks
source [file join [file dirname [info script]] setup.tcl]
source $root/flow/scripts/corners.tcl

# One corner a session: with several loaded, every model takes the slow corner's clock-to-output
set corner $::env(CORNER)
read_db $build/place.odb
read_corner_liberty [list $corner]
set_parasitics

# The SDC drives every input, the clock port too, and the model would count that driver into every arc.
# So for this session set_driving_cell leaves the clock port out.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
  sdc_set_driving_cell {*}[lrange $args 0 end-1] [delete_from_list [lindex $args end] [get_ports clk]]
}
read_sdc $sdc_file

# The placed slice has no clock tree yet, and the model would take the unbuffered clock net's delay (1.5 ns) as
# its insertion delay. A trial tree, built here and never saved, gives the top a likely latency instead.
set_wire_rc -clock -layer M5
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} -sink_clustering_enable
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set views $build/views_placed
file mkdir $views
write_timing_model -library_name ${level}_placed_$corner -cell_name $level $views/${level}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
}
