# Slew ECO on the routed top: buffers on the nets that break the slew limit, ahead of the timing ECO
# The timing ECO's Vt swaps leave the nets whose slew comes from their wire, not their driver: the routed top of
# run top_final_3 broke 0.32 ns on 17 pins at SS, up to 0.3667 ns, on the nets from u_slice0's bit-50 output
# pins across the die to the collector's chunk registers, on five slice input buffers' feed nets that routing
# made longer than global route had them, and on clock-gate SE pins of the scan_en net (run top_signoff_3).
# So repair_design runs once more on the extracted parasitics of the routed nets, 20 ps inside the limit. Cells
# already placed stay where they are: only the buffers that it makes and the cells that it resizes are legalized,
# and only their nets are routed again. The result (slew.odb) is where the timing ECO starts, so that its Vt swaps
# also take back what the new buffers cost.
# A first form of this step put a chain of BUFx4 every 60 um on each such net. Tried on the routed top of run
# top_final_3, it left 2 pins over 0.32 ns but cost 48 ps of setup on a slice input path, with five buffers where
# one long wire had been; repair_design picks the buffers and their spacing by its own model.
# Two sessions (ECO_SLEW_STEP): extraction, whose session can't write the database since extraction drops the
# router's patches from it, and the repair.
source [file join [file dirname [info script]] .. scripts setup.tcl]
source $root/flow/scripts/report.tcl
source $root/flow/scripts/corners.tcl

load_clocked_stage route {slow fast}
if {$::env(ECO_SLEW_STEP) eq "extract"} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/slew_routed.spef
  exit
}
foreach corner {slow fast} {
  read_spef -corner $corner $build/slew_routed.spef
}
set_max_transition 300 [current_design]
set block [ord::get_db_block]

proc slew_misses {file} {
  report_check_types -max_slew -violators > $file
  set stream [open $file]
  set count [regexp -all -line {\(VIOLATED\)$} [read $stream]]
  close $stream
  return $count
}
puts "ECO: [slew_misses $build/reports/eco_slew_before.rpt] pins over 300 ps before"

# Existing cells are locked, so that legalization moves only what the repair makes or resizes
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [$inst getMaster]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

global_route -start_incremental
repair_design
set made 0
set resized 0
set changed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    incr made
  } elseif {[dict get $masters $name] ne [$inst getMaster]} {
    incr resized
    $inst setPlacementStatus PLACED
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set changed [$net getName] $net
    }
  }
}
puts "ECO: repair_design made $made buffers and resized $resized cells, [dict size $changed] nets to route again"
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $build/reports/eco_slew_congestion.rpt
global_connect
set violations [check_placement -verbose]
if {$violations > 0} {
  error "$violations placement violations"
}

detailed_route -output_drc $build/reports/eco_slew_drc.rpt -verbose 1
set antenna_nets [check_antennas -report_file $build/reports/eco_slew_antennas.rpt]
if {$antenna_nets > 0} {
  error "$antenna_nets nets break antenna rules after the slew ECO's routing"
}
if {![design_is_routed]} {
  error "nets left unrouted after the slew ECO"
}
write_db $build/slew.odb
