# Deliberate test bug: the top's cpg_req_valid pin moved from the west edge to the east edge
# Reads and writes build/dpe_top/gpl.odb unless FAULT_IN and FAULT_OUT name other files.
set source build/dpe_top/gpl.odb
if {[info exists ::env(FAULT_IN)]} {
  set source $::env(FAULT_IN)
}
set target $source
if {[info exists ::env(FAULT_OUT)]} {
  set target $::env(FAULT_OUT)
}
read_db $source

set block [ord::get_db_block]
set die [$block getDieArea]
set bterm [$block findBTerm cpg_req_valid]
if {$bterm eq "NULL"} {
  error "no port cpg_req_valid in $source"
}
foreach bpin [$bterm getBPins] {
  set box [lindex [$bpin getBoxes] 0]
  set layer [$box getTechLayer]
  set width [$box getDX]
  set height [$box getDY]
  set y [$box yMin]
  set x [expr {[$die xMax] - $width}]
  odb::dbBPin_destroy $bpin
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer $x $y [expr {$x + $width}] [expr {$y + $height}]
  $bpin setPlacementStatus PLACED
}

write_db $target
