# Deliberate test bug: the top's die stretched west to east to the first full pass's 338.256 x 223.020 um (1.52:1)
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
set dbu [$block getDbUnitsPerMicron]
$block setDieArea [odb::new_Rect 0 0 [expr {round(338.256 * $dbu)}] [expr {round(223.020 * $dbu)}]]

write_db $target
