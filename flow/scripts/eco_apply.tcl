# The ECO's cell masters onto the routed database, which keeps the router's patches
source [file join [file dirname [info script]] setup.tcl]

set eco_source [expr {[info exists ::env(ECO_SOURCE)] ? $::env(ECO_SOURCE) : "route"}]
read_db $build/$eco_source.odb
set block [ord::get_db_block]
set stream [open $build/eco_swaps.txt]
set swapped 0
foreach line [split [string trim [read $stream]] "\n"] {
  lassign $line name master_name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "ECO: no instance $name in the routed database"
  }
  if {[[$inst getMaster] getName] ne $master_name} {
    $inst swapMaster [[ord::get_db] findMaster $master_name]
    incr swapped
  }
}
close $stream
puts "ECO: $swapped cells take their new master"
write_db $build/eco.odb
