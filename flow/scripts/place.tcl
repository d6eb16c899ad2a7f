# Detailed placement and setup repair
source [file join [file dirname [info script]] setup.tcl]
source $root/flow/scripts/report.tcl

load_stage gpl
estimate_parasitics -placement

buffer_ports -inputs -outputs
repair_design
detailed_placement
estimate_parasitics -placement

repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
estimate_parasitics -placement

global_connect

set violations [check_placement -verbose]
if {$violations > 0} {
  error "$violations placement violations"
}
report_stage place

write_db $build/place.odb
