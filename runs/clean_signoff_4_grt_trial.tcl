# Run record clean_signoff_4: the trial script, run once as "LEVEL=dpe_top TRIAL_ROOT=<checkout> openroad -exit -threads 4"
# in a checkout of 25df10e whose build/ held a copy of that run's dpe_top/grt.odb beside its platform and dpe_slice.
# Trial: the global route's last repair rounds, continued from a finished global-route database, with the exit rule
# "no pin over the slew limit and setup at SS not below 0" after a round's route
source [file join $::env(TRIAL_ROOT) flow scripts setup.tcl]
source $root/flow/scripts/report.tcl
source $root/flow/scripts/corners.tcl
load_clocked_stage grt {slow fast}
set_global_routing_layer_adjustment M2-$top_signal_layer 0.25
estimate_parasitics -global_routing
proc setup_wns {} {
  return [expr {[sta::worst_slack_cmd max] * 1e12}]
}
puts [format "Trial start: %d pins over, setup at SS %.1f ps" [sta::max_slew_violation_count] [setup_wns]]
report_checks -path_delay max -scenes slow -fields {fanout capacitance slew} -digits 1
for {set round 1} {$round <= 5} {incr round} {
  set cells_before [llength [[ord::get_db_block] getInsts]]
  repair_design {*}$grt_design_margins
  set added [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}]
  repair_timing -setup -setup_margin 25 -repair_tns 100
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental {*}$grt_route_args
  estimate_parasitics -global_routing
  set over [sta::max_slew_violation_count]
  set wns [setup_wns]
  puts [format "Trial round %d: %d buffers; %d pins over the limit, setup at SS %.1f ps after its route" $round $added $over $wns]
  if {$over == 0 && $wns >= 0} {
    break
  }
}
report_corners trial {slow fast}
report_checks -path_delay max -scenes slow -fields {fanout capacitance slew} -digits 1
write_db $build/grt_trial.odb
