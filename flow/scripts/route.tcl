# Detailed route
source [file join [file dirname [info script]] setup.tcl]

read_db $build/grt.odb
set_routing_layers -signal M2-$top_signal_layer -clock M4-$top_signal_layer
if {![grt::have_routes]} {
  error "grt.odb holds no global routes"
}

detailed_route -output_drc $build/reports/route_drc.rpt -output_maze $build/reports/route_maze.log \
  -drc_report_iter_step 5 -verbose 1

set antenna_nets [check_antennas -report_file $build/reports/route_antennas.rpt]
if {$antenna_nets > 0} {
  error "$antenna_nets nets break antenna rules after detailed routing"
}
if {![design_is_routed]} {
  error "nets left unrouted"
}

write_db $build/route.odb
