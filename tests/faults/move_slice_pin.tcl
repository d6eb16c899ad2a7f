# Deliberate test bug: the slice's in_valid pin moved to the edge opposite the other signal pins
# Reads and writes build/dpe_slice/gpl.odb unless FAULT_IN and FAULT_OUT name other files.
set source build/dpe_slice/gpl.odb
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
set bterm [$block findBTerm in_valid]
if {$bterm eq "NULL"} {
  error "no port in_valid in $source"
}
foreach bpin [$bterm getBPins] {
  set box [lindex [$bpin getBoxes] 0]
  set layer [$box getTechLayer]
  set width [$box getDX]
  set height [$box getDY]
  set x [$box xMin]
  set y [expr {[$box yMax] >= [$die yMax] ? [$die yMin] : [$die yMax] - $height}]
  odb::dbBPin_destroy $bpin
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer $x $y [expr {$x + $width}] [expr {$y + $height}]
  $bpin setPlacementStatus PLACED
}

write_db $target
