# The flat-timing ECO's swaps (eco_flat.tcl) join the ECO's list for eco_hold.tcl and eco_apply.tcl
# The timer names a cell as the netlist spells it, without the database's escapes (g_slice[0] for g_slice\[0\]), so
# each name is found by its spelling without backslashes, and a name that matches no cell, or more than one, stops
# the stage.
source [file join [file dirname [info script]] .. scripts setup.tcl]

read_db $build/$::env(ECO_SOURCE).odb
set block [ord::get_db_block]
set by_spelling [dict create]
foreach inst [$block getInsts] {
  set spelling [string map {\\ {}} [$inst getName]]
  if {[dict exists $by_spelling $spelling]} {
    dict set by_spelling $spelling ""
  } else {
    dict set by_spelling $spelling [$inst getName]
  }
}

set stream [open $build/eco_flat_swaps.txt]
set lines [split [string trim [read $stream]] "\n"]
close $stream
set added {}
foreach line $lines {
  if {$line eq ""} {
    continue
  }
  lassign $line name master
  set spelling [string map {\\ {}} $name]
  if {![dict exists $by_spelling $spelling] || [dict get $by_spelling $spelling] eq ""} {
    error "ECO flat: $name names no single cell of the routed database"
  }
  if {[[ord::get_db] findMaster $master] eq "NULL"} {
    error "ECO flat: no master $master"
  }
  lappend added [list [dict get $by_spelling $spelling] $master]
}

set stream [open $build/eco_swaps.txt a]
foreach entry $added {
  puts $stream $entry
}
close $stream
puts "ECO flat: [llength $added] swaps added to eco_swaps.txt"
