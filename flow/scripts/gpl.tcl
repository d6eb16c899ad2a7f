# Global placement and scan stitching
source [file join [file dirname [info script]] setup.tcl]
source $root/flow/scripts/report.tcl

load_stage pdn

global_placement -timing_driven -routability_driven -density $place_density -pad_left 1 -pad_right 1
estimate_parasitics -placement

# Buffers from the timing-driven placement join the supplies by the rules stored with the grid
global_connect

# A failed stitch leaves the placed database beside the stage's output, for diagnosis only
if {[catch {source $root/flow/scripts/scan_stitch.tcl} message]} {
  write_db $build/gpl-failed.odb
  error $message
}

report_stage gpl
write_db $build/gpl.odb
