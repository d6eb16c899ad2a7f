# Scan-enable ECO on the routed top: Vt swaps on the shift mode's scan_en paths
# The flow times the functional mode, where scan_en is held, so nothing sized the buffers that carry it to the
# 1,183 clock-gate copies. In shift mode those gates' SE pins are timed from the port, 4 ns after the edge of the
# 10 ns shift clock, and the chain of placement buffers across the die reached the last gate 290 ps late at SS
# (run top_signoff_3). Each buffer on a failing scan_en path goes to the next faster Vt, as in the timing ECO,
# and the swaps join that ECO's list for eco_apply.tcl.
source [file join [file dirname [info script]] .. scripts setup.tcl]
source $root/flow/scripts/corners.tcl

read_db $build/$::env(ECO_SOURCE).odb
set block [ord::get_db_block]
set swaps_file $build/eco_swaps.txt
set stream [open $swaps_file]
set swaps [string trim [read $stream]]
close $stream
foreach line [split $swaps "\n"] {
  lassign $line name master_name
  [$block findInst $name] swapMaster [[ord::get_db] findMaster $master_name]
}

read_corner_liberty {slow}
read_spef $build/eco_routed.spef
set ::clock_tree_built 1
read_sdc $root/constraints/dpe_top.shift.sdc

proc faster {name} {
  if {[regsub {_ASAP7_75t_R$} $name {_ASAP7_75t_L} faster] || [regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} faster]} {
    return $faster
  }
  return ""
}

set added {}
for {set round 1} {$round <= 3} {incr round} {
  set paths [find_timing_paths -from [get_ports scan_en] -path_delay max -group_path_count 5000 -endpoint_path_count 1 \
    -slack_max 10]
  if {![llength $paths]} {
    break
  }
  set count 0
  set seen [dict create]
  foreach path_end $paths {
    foreach pin [[$path_end path] pins] {
      # The timer names cells without the database's escapes, so the cell is found through the timer
      if {[get_property $pin is_port]} {
        continue
      }
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst eq "NULL" || [dict exists $seen [$inst getName]]} {
        continue
      }
      dict set seen [$inst getName] 1
      set name [[$inst getMaster] getName]
      if {![string match BUF* $name] || [set master [faster $name]] eq ""} {
        continue
      }
      $inst swapMaster [[ord::get_db] findMaster $master]
      lappend added [list [$inst getName] $master]
      incr count
    }
  }
  puts [format "ECO: scan round %d, %d scan_en endpoints under 10 ps (worst %.1f ps), %d buffers to a faster Vt" \
    $round [llength $paths] [expr {[[lindex $paths 0] slack] * 1e12}] $count]
  if {$count == 0} {
    break
  }
}

set worst [lindex [find_timing_paths -from [get_ports scan_en] -path_delay max] 0]
puts [format "ECO: scan_en worst setup in shift mode at SS %.1f ps" [expr {[$worst slack] * 1e12}]]

set stream [open $swaps_file a]
foreach entry $added {
  puts $stream $entry
}
close $stream
puts "ECO: [llength $added] scan_en swaps added to [file tail $swaps_file]"

# The routed top with every swap so far, for the flat-timing ECO (eco_flat.tcl)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build/eco_flat.v
