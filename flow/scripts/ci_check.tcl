# Landing check of the globally placed slice
source [file join [file dirname [info script]] setup.tcl]

read_db $build/gpl.odb
read_slow_liberty
set_parasitics
set failures {}

# Every object that the SDC names must exist
utl::teeStringBegin
read_sdc $sdc_file
set messages [utl::teeStringEnd]
foreach line [split $messages "\n"] {
  if {[regexp {(WARNING|ERROR) STA-} $line]} {
    lappend failures "sdc: $line"
  }
}

# Every endpoint constrained, every register clocked
estimate_parasitics -placement
check_setup -unconstrained_endpoints -no_clock > $build/reports/ci_check_setup.rpt
set stream [open $build/reports/ci_check_setup.rpt]
set unconstrained [string trim [read $stream]]
close $stream
if {$unconstrained ne ""} {
  lappend failures "constraints: [lrange [split $unconstrained "\n"] 0 10]"
}

# Macros fixed, inside the core, on the manufacturing grid and apart from each other
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
        [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
      lappend failures "macro $name overlaps $other"
    }
  }
  lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Supplies: every supply pin on a net, then the grid reaches every cell once the placement is legal
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is open"
    }
  }
}
detailed_placement
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $build/reports/ci_grid_$net.rpt} message]} {
    lappend failures "grid $net: $message, see $build/reports/ci_grid_$net.rpt"
  }
}

if {[llength $failures] > 0} {
  puts "CI flow check failed:"
  foreach failure [lrange $failures 0 40] {
    puts "  $failure"
  }
  exit 1
}
puts "CI flow check passed"
