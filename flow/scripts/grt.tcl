# Global route, repair on its parasitics and antenna check
source [file join [file dirname [info script]] setup.tcl]
source $root/flow/scripts/report.tcl
source $root/flow/scripts/corners.tcl

# The stage that the route starts from: the tree's, or a level's own earlier global-route step's (GRT_SOURCE),
# which has then made that level's own repair step (level_repair) already
set grt_source [expr {[info exists ::env(GRT_SOURCE)] ? $::env(GRT_SOURCE) : "cts"}]
load_clocked_stage $grt_source {slow fast}

# A level may set its own repair margins, options of its own for the global router, and a repair step of its own
# (level_repair) after repair_design. The slice takes the default slew margin of 20%: its detailed route and the FF
# corner's larger pin capacitances took the loads of two 79- and 91-pin buffer nets in the copy engine from 0.316 ns
# at SS to 0.3395 ns at FF, over the 0.32 ns limit (sign-off of run clean_signoff_5).
foreach {name default} {grt_design_margins {-slew_margin 20} grt_hold_margin 15 grt_route_args {}} {
  if {![info exists $name]} {
    set $name $default
  }
}

# Incremental route, or the whole design routed again where the router's 3D maze fails
# The installed router can stop an incremental update with GRT-0183 (heap underflow in the 3D maze), a fault that
# later versions of the router recover from. In run clean_signoff_7 the second slew round's update stopped so on a
# clock net, 2 h 45 min into the top's stage. The fallback has not yet met that failure in a run.
proc end_incremental_route {args} {
  if {[catch {global_route -end_incremental {*}$args} message]} {
    puts "Global route: incremental update failed ($message); routing the whole design again"
    global_route -congestion_iterations 50 {*}$args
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
repair_design {*}$grt_design_margins
if {[llength [info procs level_repair]] && $grt_source eq "cts"} {
  level_repair
}
global_route -start_incremental
detailed_placement
end_incremental_route {*}$grt_route_args
estimate_parasitics -global_routing

# Setup keeps 25 ps in hand: the first routed slice lost 36 ps from global-route estimates to extraction
# (run slice_final_1).
repair_timing -setup -setup_margin 25 -repair_tns 100 -verbose
repair_timing -hold -hold_margin $grt_hold_margin -verbose
global_route -start_incremental
detailed_placement
end_incremental_route -congestion_report_file $build/reports/grt_congestion_repair.rpt {*}$grt_route_args
estimate_parasitics -global_routing

# Slew once more, on the routes that the timing repairs left: their buffers and the incremental route after them
# left 55 pins of the top over the 320 ps limit, up to 547.5 ps, on nets that the incremental route led round a
# slice on M2 and M3 (global route of run top_final_5). Detailed routing kept those nets as routed here.
# Its buffers cost setup in turn: from -9.4 ps after setup repair to -33.8 ps at SS on the fetch's select paths
# into slice 2 (run top_grt_10), so where it made buffers, setup is repaired once more, with the same margin, before
# the last route. The slice's global route has no slew miss left at this point, and its flow stays as it was.
# The incremental route after this repair can itself lead a net round a slice: in run clean_signoff_2 it left two
# pins of the intake over the limit (1,091.7 and 435.9 ps at global route, 529.1 and 361.7 ps routed, a 2-pin net
# of 130 um half perimeter from the east strip to the north strip), which the routed ECO, which only swaps Vt,
# could not mend. So the repair and its route repeat, up to five rounds, until a repair makes no buffer. On that
# run's global-route database, routed afresh (32 pins over the limit, since the router does not repeat), the rounds
# left 4, 13 and 0 pins over the limit after their routes, with 150, 14 and 4 buffers, and setup at SS +25.7 ps
# (trial in run record clean_signoff_2); a round can make new misses, so two rounds are kept beyond those three.
# The rounds also stop once a route leaves no pin over the limit: in run clean_signoff_3 the third round left none,
# and the fourth's repair made one buffer and its route left 19 pins over the limit (the fifth left none again).
for {set round 1} {$round <= 5} {incr round} {
  set cells_before [llength [[ord::get_db_block] getInsts]]
  repair_design {*}$grt_design_margins
  set added [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}]
  if {$added > 0} {
    repair_timing -setup -setup_margin 25 -repair_tns 100
  }
  global_route -start_incremental
  detailed_placement
  end_incremental_route {*}$grt_route_args
  estimate_parasitics -global_routing
  set over [sta::max_slew_violation_count]
  puts "Global route: last slew repair, round $round: $added buffers; $over pins over the limit after its route"
  if {$added == 0 || $over == 0} {
    break
  }
}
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
