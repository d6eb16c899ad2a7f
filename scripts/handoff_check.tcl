# One level's hand-off in a bare sta session: its netlist, Liberty, SPEF and one mode's SDC, nothing else

set failures {}
set figures {}

proc fail {item} {
  global failures
  lappend failures $item
}

proc finish {} {
  global failures figures label
  set line "$label: [join $figures {, }]"
  if {[llength $failures]} {
    puts "FAIL $line; failed: [join $failures {; }]"
    exit 1
  }
  puts "PASS $line"
  exit 0
}

proc give_up {message} {
  fail "could not run ($message)"
  finish
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    give_up "$name is not set"
  }
  return $default
}

proc ps {seconds} {
  return [format "%.1f" [expr {$seconds * 1e12}]]
}

# Clock arrival at a pin, midway between its early and late arrival, or empty where no rising edge arrives
proc midway {pin} {
  set vertex [lindex [$pin vertices] 0]
  set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
  set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$early eq "NULL" || $late eq "NULL"} {
    return ""
  }
  return [expr {([$early arrival] + [$late arrival]) / 2.0}]
}

proc read_text {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

set label "handoff"

if {[catch {

set level [setting HANDOFF_LEVEL]
set mode [setting HANDOFF_MODE]
set corner [setting HANDOFF_CORNER]
set label "handoff $level $mode $corner"
set dir [setting HANDOFF_DIR build/handoff]
set signoff_dir [setting HANDOFF_SIGNOFF build/signoff]
set macros [expr {[info exists ::env(HANDOFF_MACROS_$level)] ? $::env(HANDOFF_MACROS_$level) : ""}]
set blocks [expr {[info exists ::env(HANDOFF_BLOCKS_$level)] ? $::env(HANDOFF_BLOCKS_$level) : ""}]
array set corner_tags {slow SS typical TT fast FF}
if {![info exists corner_tags($corner)]} {
  give_up "no corner $corner, only [array names corner_tags]"
}
set tag $corner_tags($corner)
set platform build/platform/asap7
set lib_dir $platform/lib/NLDM

set netlist $dir/$level/$level.v
set spef $dir/$level/${level}_$corner.spef
set sdc $dir/$level/$level.$mode.sdc
set source_file $dir/$level/$level.source
set report_file $signoff_dir/$level/report.json
foreach file [list $netlist $spef $sdc $source_file] {
  if {![file exists $file]} {
    give_up "$file is missing"
  }
}

# Every warning and error that a reading step prints counts against the hand-off
set warnings {}
proc step {name script} {
  global warnings
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} message]
  set log [sta::redirect_string_end]
  puts -nonewline $log
  if {$failed} {
    give_up "$name: $message"
  }
  foreach line [split $log "\n"] {
    if {[regexp {^(Warning|Error)} $line]} {
      lappend warnings "$name: $line"
    }
  }
  return $message
}

# The SDC must read alone: plain SDC commands on literal objects, with no Tcl variable, expression or file
set sdc_commands {current_design set_units create_clock create_generated_clock set_clock_uncertainty set_clock_latency
  set_propagated_clock set_clock_transition set_clock_groups set_input_delay set_output_delay set_load set_driving_cell
  set_input_transition set_case_analysis set_false_path set_max_delay set_min_delay set_multicycle_path
  set_disable_timing set_timing_derate set_max_transition set_max_capacitance set_max_fanout group_path}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells list}
set number 0
set plain 1
set command_text ""
foreach line [split [read_text $sdc] "\n"] {
  incr number
  append command_text $line "\n"
  if {![info complete $command_text]} {
    continue
  }
  set text [string trim [regsub -all {\\\n\s*} $command_text " "]]
  set command_text ""
  if {$text eq "" || [string match #* $text]} {
    continue
  }
  # Object names go in braces, where Tcl substitutes nothing, so only the words outside them are judged
  set outside [regsub -all {\{[^{}]*\}} $text {{}}]
  set command [lindex [split $outside " "] 0]
  set reason ""
  if {$command ni $sdc_commands} {
    set reason "command $command"
  } elseif {[regexp {[$;\\]} $outside]} {
    set reason "substitution or second command"
  } else {
    foreach {- call} [regexp -all -inline {\[\s*([^\s\]]+)} $outside] {
      if {$call ni $queries} {
        set reason "command $call"
      }
    }
  }
  if {$reason ne ""} {
    fail "SDC line $number is not plain SDC ($reason): [string range $text 0 79]"
    set plain 0
  }
}
if {!$plain} {
  finish
}

# Liberty of the corner: the kit's cells, the level's macros and its hardened blocks' hand-off models
# The kit's TT libraries put timing groups on output pins. The platform's own setup silences that message, and so do we.
suppress_msg 1212
step "Liberty" {
  foreach vt {RVT LVT SLVT} {
    foreach group [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                        OA_${vt}_${tag}_nldm_211120.lib.gz SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
                        SEQ_${vt}_${tag}_nldm_220123.lib] {
      read_liberty $lib_dir/asap7sc7p5t_$group
    }
  }
  foreach macro $macros {
    read_liberty $lib_dir/$macro.lib
  }
  foreach block $blocks {
    read_liberty $dir/$block/${block}_$corner.lib
  }
}

step "netlist" {
  read_verilog $netlist
}
set linked [step "link" {
  link_design $level
}]
if {!$linked} {
  give_up "$level does not link"
}

# Constraints, then parasitics, since a load set after the SPEF is timed wrongly until the SPEF is read again
step "SDC" {
  read_sdc $sdc
}
step "SPEF" {
  read_spef $spef
}

# Annotation: a driver without parasitics must be one that drives nothing
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated 0
set section ""
foreach line [split $annotation "\n"] {
  if {[string trim $line] eq "" || [regexp {^  \S+$} $line]} {
    continue
  }
  if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $line -> count partially]} {
    set section [expr {$partially eq "" ? "whole" : "partial"}]
    set found($section) $count
  } elseif {$section ne "" && [regexp {^ (\S+)$} $line -> name]} {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      set pin [get_ports -quiet $name]
    }
    if {[llength $pin] != 1} {
      give_up "report_parasitic_annotation names $name, which is not a pin"
    }
    if {$section eq "partial" || [llength [get_fanout -from $pin -flat -pin_levels 1]] > 1} {
      incr unannotated
    }
  } else {
    give_up "unparsed line of report_parasitic_annotation: $line"
  }
}
if {![info exists found(whole)] || ![info exists found(partial)]} {
  give_up "report_parasitic_annotation gave no counts"
}
lappend figures "$unannotated loaded drivers without parasitics"
if {$unannotated} {
  fail "$unannotated loaded drivers have no parasitics in $spef"
}

# Every endpoint constrained, every register clocked, no loop
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set setup_log [sta::redirect_string_end]
# check_setup lists an endpoint that only a set_max_delay bounds (a reset synchronizer's first stage) as
# unconstrained, so each one listed is looked up again, and one that has a constrained path counts as constrained.
set unconstrained {}
set section ""
set other_lines {}
foreach line [split $setup_log "\n"] {
  if {[regexp {^Warning: There (?:is|are) \d+ unconstrained endpoints?\.$} $line]} {
    set section endpoints
  } elseif {$section eq "endpoints" && [regexp {^  (\S+)$} $line -> name]} {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      set pin [get_ports -quiet $name]
    }
    if {[llength $pin] != 1} {
      give_up "check_setup names $name, which is not a pin"
    }
    if {![llength [find_timing_paths -to $pin -path_delay max]]} {
      lappend unconstrained $name
    }
  } elseif {[string trim $line] ne ""} {
    set section ""
    lappend other_lines $line
  }
}
lappend figures "[llength $unconstrained] unconstrained endpoints"
if {[llength $unconstrained]} {
  # Count those at registers that no rising clock edge reaches, which points at a stopped clock, not a missing constraint
  set unclocked 0
  foreach name $unconstrained {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      continue
    }
    foreach clock_pin [get_pins -of_objects [$pin instance]] {
      if {[get_property $clock_pin is_register_clock] && [midway $clock_pin] eq ""} {
        incr unclocked
        break
      }
    }
  }
  puts "unconstrained endpoints: [llength $unconstrained], first [lrange $unconstrained 0 9]"
  fail "[llength $unconstrained] unconstrained endpoints, $unclocked of them at registers that no rising clock edge\
    reaches ([lrange $unconstrained 0 1] ...)"
}
if {[llength $other_lines]} {
  puts $setup_log
  fail "check_setup: [join $other_lines { }]"
}
lappend figures "[llength $warnings] warnings"
if {[llength $warnings]} {
  fail "[llength $warnings] warnings while reading ([lindex $warnings 0])"
}

# Slack, against sign-off's figures for the same database and models
if {![file exists $report_file]} {
  give_up "$report_file is missing, so there is no sign-off figure to compare with"
}
set report [read_text $report_file]
proc report_figure {key} {
  global report report_file
  if {![regexp "\"$key\": (-?\[0-9.eE+-\]+)" $report -> value]} {
    give_up "$report_file has no figure $key"
  }
  return $value
}
proc report_input {pattern} {
  global report report_file
  if {![regexp "\"($pattern)\": \"(\[0-9a-f\]{64})\"" $report -> name hash]} {
    give_up "$report_file lists no input $pattern"
  }
  return $hash
}
if {![regexp {^final\.odb ([0-9a-f]{64})$} [string trim [read_text $source_file]] -> odb_hash]} {
  give_up "$source_file does not name the database"
}
set same_inputs 1
if {[report_input "\[^\"\]*/$level/final\\.odb"] ne $odb_hash} {
  fail "$report_file is of another database than the hand-off"
  set same_inputs 0
}
foreach block $blocks {
  set model $dir/$block/${block}_$corner.lib
  if {[report_input "\[^\"\]*/${block}_$corner\\.lib"] ne [lindex [exec sha256sum $model] 0]} {
    fail "$report_file timed the $block with another model than $model"
    set same_inputs 0
  }
}

# Reference registers of the port budgets
# The SDC hangs every port budget on one register clock pin for all three corners, the one nearest the mean clock
# arrival over the three. Sign-off picks its register at each corner alone, and two registers equally near the mean
# can differ by a picosecond or two in their late or early arrival alone. A port path moves by exactly that
# difference, so where sign-off's constraints as read are at hand, the comparison allows it on top of 1 ps.
proc references {text} {
  set found [dict create]
  foreach {- clock pin} [regexp -all -inline {\-clock \[get_clocks \{([^\}]+)\}\][^\n]*?\-reference_pin \[get_pins \{([^\}]+)\}\]} \
                           $text] {
    dict set found $clock $pin
  }
  return $found
}
proc arrival {name side} {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    return ""
  }
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $side]
  return [expr {$path eq "NULL" ? "" : [$path arrival]}]
}
set ours [references [read_text $sdc]]
set effective $signoff_dir/$level/timing/$mode/$tag/effective.sdc
set theirs [expr {[file exists $effective] ? [references [read_text $effective]] : {}}]
array set allowance {max 1.0 min 1.0}
dict for {clock pin} $ours {
  if {![dict exists $theirs $clock]} {
    lappend figures "$clock reference $pin (sign-off's not at hand)"
    continue
  }
  set other [dict get $theirs $clock]
  set shifts {}
  foreach side {max min} {
    set mine [arrival $pin $side]
    set signed [arrival $other $side]
    if {$mine eq ""} {
      fail "no clock arrives at the $clock reference register $pin"
      break
    }
    if {$signed eq ""} {
      fail "no clock arrives at sign-off's $clock reference register $other"
      break
    }
    set shift [expr {($mine - $signed) * 1e12}]
    set allowance($side) [expr {max($allowance($side), 1.0 + abs($shift))}]
    lappend shifts [format %+.2f $shift]
  }
  if {$pin ne $other && [llength $shifts] == 2} {
    lappend figures "$clock reference [lindex $shifts 0] ps late, [lindex $shifts 1] ps early against sign-off's"
  }
}

foreach {side name} {max setup min hold} {
  set worst [sta::worst_slack_cmd $side]
  set total [sta::total_negative_slack_cmd $side]
  set count [sta::endpoint_violation_count $side]
  set signed [expr {[report_figure ${name}_slack_${mode}_${tag}_ns] * 1e-9}]
  set difference [expr {($worst - $signed) * 1e12}]
  lappend figures "$name WNS [ps $worst] ps (sign-off [ps $signed], [format %+.2f $difference]) TNS [ps $total] ps ($count endpoints)"
  if {$same_inputs && abs($difference) > $allowance($side)} {
    fail "$name WNS [ps $worst] ps is [format %.2f [expr {abs($difference)}]] ps from sign-off's [ps $signed] ps\
      (allowed [format %.2f $allowance($side)])"
  }
}

# Worst paths, for the log
report_checks -path_delay max -digits 1
report_checks -path_delay min -digits 1

# Clock at the hardened blocks' clock pins, which the level's tree drives
foreach block $blocks {
  foreach instance [get_cells -filter "ref_name == $block" *] {
    foreach pin [get_pins -of_objects $instance -filter "direction == input"] {
      if {![get_property $pin is_clock]} {
        continue
      }
      set vertex [lindex [$pin vertices] 0]
      set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
      set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
      if {$early eq "NULL" || $late eq "NULL"} {
        fail "no clock reaches [get_full_name $pin]"
        continue
      }
      puts "clock at [get_full_name $pin]: early [ps [$early arrival]] ps, late [ps [$late arrival]] ps"
    }
  }
}

} message]} {
  puts $::errorInfo
  give_up $message
}

finish
