# Timing ECO on the routed database: Vt swaps on extracted parasitics
# A faster Vt of the same cell has the same outline and pins, so the routing stays as it is. Repair that also
# moved, resized or buffered cells (repair_timing) needed the touched nets routed again: on the routed slice
# its rebuffering stopped with RSZ-0074 (a 20-pin net whose global route reached one pin), and the detailed
# router's ECO pass grew to 489,728 violations.
source [file join [file dirname [info script]] setup.tcl]
source $root/flow/scripts/report.tcl
source $root/flow/scripts/corners.tcl

# The routed database that the swaps start from: route.odb, or a level's own earlier ECO step's (ECO_SOURCE)
set eco_source [expr {[info exists ::env(ECO_SOURCE)] ? $::env(ECO_SOURCE) : "route"}]
load_clocked_stage $eco_source {slow fast}
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco_routed.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/eco_routed.spef
}
report_corners eco_routed {slow fast}

set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# A logic cell on a failing path goes to the next faster Vt. Registers, clock gates and the clock tree's
# buffers keep theirs, so the tree's latencies stay as built, with two exceptions: a clock gate whose enable
# check fails (a faster gate's latch wants 20 to 25 ps less enable setup at SS), and the driver of a net that
# breaks the slew limit, a register among them.
proc faster_master {inst {kinds logic}} {
  set name [[$inst getMaster] getName]
  if {[regexp {^(TAP|FILL|DECAP)} $name]
      || ([regexp {^ICG} $name] && "gate" ni $kinds)
      || ([regexp {^(SDF|DFF)} $name] && "register" ni $kinds)} {
    return ""
  }
  if {![regexp {^ICG} $name]} {
    foreach net [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getNet] : [continue]}}] {
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        return ""
      }
    }
  }
  if {![regsub {_ASAP7_75t_R$} $name {_ASAP7_75t_L} faster] && ![regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} faster]} {
    return ""
  }
  return [[ord::get_db] findMaster $faster]
}

# The database's cell of a timer's pin, NULL for a port. The timer names cells without the database's escapes
# (g_slice[0] for g_slice\[0\]), so a lookup by name missed every cell inside a generate block.
proc db_inst {pin} {
  if {[get_property $pin is_port]} {
    return NULL
  }
  sta::sta_to_db_inst [$pin instance]
}

proc swap_faster {inst kinds} {
  set master [faster_master $inst $kinds]
  if {$master eq "" || $master eq "NULL"} {
    return 0
  }
  $inst swapMaster $master
  return 1
}

# Setup: failing paths, with 10 ps in hand, since sign-off's extraction read the first routed slice 3 ps
# worse than this one (runs slice_final_2 and slice_signoff_2)
set swapped 0
for {set round 1} {$round <= 12} {incr round} {
  set candidates [dict create]
  set gates [dict create]
  set failing 0
  foreach path_end [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max 10] {
    incr failing
    set end_inst [db_inst [$path_end pin]]
    if {$end_inst ne "NULL" && [string match ICG* [[$end_inst getMaster] getName]]} {
      dict set gates [$end_inst getName] $end_inst
    }
    foreach pin [[$path_end path] pins] {
      set inst [db_inst $pin]
      if {$inst ne "NULL" && ![dict exists $candidates [$inst getName]]} {
        dict set candidates [$inst getName] $inst
      }
    }
  }
  if {$failing == 0} {
    break
  }
  set count 0
  foreach inst [dict values $candidates] {
    incr count [swap_faster $inst logic]
  }
  foreach inst [dict values $gates] {
    incr count [swap_faster $inst gate]
  }
  puts "ECO: round $round, $failing endpoints under 10 ps, $count cells to a faster Vt"
  incr swapped $count
  if {$count == 0} {
    break
  }
}

# Slew: the driver of each net over 300 ps, 20 ps inside the library's limit, goes to a faster Vt
set_max_transition 300 [current_design]
for {set round 1} {$round <= 3} {incr round} {
  report_check_types -max_slew -violators > $build/reports/eco_slew.rpt
  set drivers [dict create]
  set stream [open $build/reports/eco_slew.rpt]
  foreach line [split [read $stream] "\n"] {
    if {![string match *VIOLATED* $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
      error "ECO: unparsed slew report line: $line"
    }
    set pin [get_pins -quiet $pin_name]
    if {[llength $pin] != 1} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach candidate [[$iterm getNet] getITerms] {
      if {[$candidate isOutputSignal]} {
        dict set drivers [[$candidate getInst] getName] [$candidate getInst]
      }
    }
  }
  close $stream
  set count 0
  foreach inst [dict values $drivers] {
    incr count [swap_faster $inst {logic register}]
  }
  puts "ECO: slew round $round, [dict size $drivers] drivers of nets over 300 ps, $count to a faster Vt"
  incr swapped $count
  if {$count == 0} {
    break
  }
}
puts "ECO: $swapped Vt swaps"
report_corners eco {slow fast}
report_stage eco

# The swaps, for a session of their own on the routed database: extraction has dropped the router's patches
# from this one
set stream [open $build/eco_swaps.txt w]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne [dict get $masters [$inst getName]]} {
    puts $stream [list [$inst getName] [[$inst getMaster] getName]]
  }
}
close $stream
