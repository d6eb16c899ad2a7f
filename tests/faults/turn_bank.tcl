# Deliberate test bug: window bank 0 turned to R0, so its pins face away from its pair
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

set bank ""
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64" && [regexp {g_bank\\?\[0\\?\]} [$inst getName]]} {
    set bank $inst
  }
}
if {$bank eq ""} {
  error "no window bank 0 in $source"
}
set status [$bank getPlacementStatus]
$bank setPlacementStatus PLACED
$bank setOrient [expr {[$bank getOrient] eq "R0" ? "MY" : "R0"}]
$bank setPlacementStatus $status

write_db $target
