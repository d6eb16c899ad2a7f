# Global route, repair on its parasitics and antenna check
source [file join [file dirname [info script]] setup.tcl]
source $root/flow/scripts/report.tcl
source $root/flow/scripts/corners.tcl

load_clocked_stage cts {slow fast}

# A level may set its own repair margins, options of its own for the global router, a repair step of its own
# (level_repair) after repair_design, and the parasitics that its slew repair reads first (grt_design_parasitics)
foreach {name default} {grt_design_margins {} grt_hold_margin 15 grt_route_args {} grt_design_parasitics global_routing} {
  if {![info exists $name]} {
    set $name $default
  }
}

# Layer capacity
# A quarter of each layer is held back for the detailed router. The placed slice's trial route used M2 to
# 53% and M3 to 44% with this setting and left the upper layers half empty, so no layer gets more.
set_global_routing_layer_adjustment M2-$top_signal_layer 0.25
pin_access
global_route -congestion_iterations 50 -congestion_report_file $build/reports/grt_congestion.rpt -verbose {*}$grt_route_args
estimate_parasitics -global_routing
report_corners grt_first {slow fast}

# Repair on global-route parasitics
# With global-route parasitics, every buffer that repair_design makes has the global router route its dirty
# nets again before the buffer is sized (updateDirtyRoutes under Resizer::resizeToTargetSlew, read from stack
# samples of the top's stage). On the top that took about 6 s a buffer, over 100 minutes for 868 buffers. A level
# may so repair on placement parasitics instead (grt_design_parasitics). The global route is then made again in full after each placement-parasitics
# repair: an incremental one of the top after 455 buffers stopped with GRT-0228 (edge usage 65535, an underflow),
# and nets made outside an incremental route are unknown to it (signal 11 in GlobalRouter::addDirtyNet), both in
# trials on the tree database of top_grt_8's flow. A level_repair step leaves its changes legalized but unrouted.
proc route_again {} {
  global_route -congestion_iterations 50 {*}$::grt_route_args
  estimate_parasitics -global_routing
}
set design_on_placement [expr {$grt_design_parasitics ne "global_routing"}]
if {$design_on_placement} {
  estimate_parasitics -$grt_design_parasitics
  repair_design {*}$grt_design_margins
  detailed_placement
  route_again
} else {
  repair_design {*}$grt_design_margins
}
if {[llength [info procs level_repair]]} {
  level_repair
}
# A repair_design on the global routes after that stopped in the global router's update of its dirty nets with
# GRT-0183 (heap underflow in the 3D maze, fixed after the OpenROAD version installed here), so the placement
# repair's margin carries the slew, and the slew limit's misses on the global routes are counted here.
if {$design_on_placement} {
  route_again
  report_corners grt_design {slow fast}
  puts "Slew limit misses on global-route parasitics after the slew repair: [sta::max_slew_violation_count]"
}
global_route -start_incremental
detailed_placement
global_route -end_incremental {*}$grt_route_args
estimate_parasitics -global_routing

# Setup keeps 25 ps in hand: the first routed slice lost 36 ps from global-route estimates to extraction
# (run slice_final_1).
repair_timing -setup -setup_margin 25 -repair_tns 100 -verbose
repair_timing -hold -hold_margin $grt_hold_margin -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/grt_congestion_repair.rpt {*}$grt_route_args
estimate_parasitics -global_routing
global_connect

# Antennas
# The technology LEF states no antenna rules, so the check must find nothing and there is nothing to repair.
set antenna_nets [check_antennas -report_file $build/reports/grt_antennas.rpt]
if {$antenna_nets > 0} {
  error "$antenna_nets nets break antenna rules after global routing"
}

set violations [check_placement -verbose]
if {$violations > 0} {
  error "$violations placement violations"
}
report_stage grt
report_corners grt {slow fast}
report_clock_skew

write_guides $build/route.guide
write_db $build/grt.odb
