# Stage report
proc report_stage {stage} {
  global build
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set file $build/reports/$stage.rpt
  set out [open $file w]

  # Cell mix
  set cells 0
  set logic 0
  set flops 0
  set domains [dict create]
  set slvt 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [string match TAPCELL* $name]} {
      continue
    }
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[string match *_SL $name]} {
      incr slvt
    }
    if {[regexp {^(SDF|DFF)} $name]} {
      incr flops
      dict incr domains [clock_root [$inst findITerm CLK]]
    } elseif {![regexp {^(BUF|HB|TIE)} $name]} {
      incr logic
    }
  }
  set core [$block getCoreArea]
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
  }

  puts $out "stage $stage"
  puts $out [format "cells %d (logic without buffers and ties %d, flops %d)" $cells $logic $flops]
  dict for {clock count} $domains {
    puts $out [format "flops_%s %d" $clock $count]
  }
  puts $out [format "slvt_share %.1f%%" [expr {100.0 * $slvt / $cells}]]
  puts $out [format "cell_area_um2 %.1f" $area]
  if {$row_area > 0} {
    puts $out [format "core %.2f x %.2f um, rows %.1f um2, utilization %.1f%%" \
      [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] $row_area [expr {100.0 * $area / $row_area}]]
  }
  puts $out [format "wns_ps %.1f" [expr {[sta::worst_slack_cmd max] * 1e12}]]
  puts $out [format "tns_ps %.1f" [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
  close $out

  report_checks -path_delay max -group_path_count 10 -fields {fanout capacitance slew} -digits 1 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  puts [exec head -8 $file]
}
