# Hand-off SDC of one mode, written from a level's routed database
set root [file normalize [file join [file dirname [info script]] .. ..]]
set level $::env(LEVEL)
set mode $::env(HANDOFF_MODE)
set input $::env(HANDOFF_INPUT)
set out_file $::env(HANDOFF_SDC)
set platform $root/build/platform/asap7
set lib_dir $platform/lib/NLDM
array set corner_tags {slow SS typical TT fast FF}

# Database and Liberty at every corner
# Each corner gets its own parasitics before the constraints are read, so that the port budgets' reference register,
# the one nearest the mean clock arrival at every corner, is picked on routed delays.
read_db $input/final.odb
source $platform/liberty_suppressions.tcl
define_corners slow typical fast
foreach corner {slow typical fast} {
  set tag $corner_tags($corner)
  foreach vt {RVT LVT SLVT} {
    foreach group [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                        OA_${vt}_${tag}_nldm_211120.lib.gz SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
                        SEQ_${vt}_${tag}_nldm_220123.lib] {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_$group
    }
  }
  foreach macro $::env(HANDOFF_MACROS) {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
  foreach block $::env(HANDOFF_BLOCKS) {
    read_liberty -corner $corner $::env(HANDOFF_DIR)/$block/${block}_$corner.lib
  }
}
foreach corner {slow typical fast} {
  read_spef -corner $corner $input/final.spef
}

# Constraints as sign-off reads them: the mode's variables set, the tree built
set ::clock_tree_built 1
foreach setting $::env(HANDOFF_VARS) {
  lassign [split $setting =] name value
  set ::env($name) $value
  set ::$name $value
}

# Every constraint is recorded as it is set, so that the written file can be held to the same list
namespace eval ::handoff {
  variable commands {create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_propagated_clock
    set_clock_transition set_clock_groups set_input_delay set_output_delay set_load set_driving_cell set_input_transition
    set_case_analysis set_false_path set_max_delay set_min_delay set_multicycle_path set_disable_timing set_timing_derate
    set_max_transition set_max_capacitance set_max_fanout group_path}
  variable read {}
}

# Object handles become typed names, which is how the written file's queries name them
proc ::handoff::name_of {handle} {
  if {![regexp {^_[0-9a-f]+_p_(\w+)$} $handle -> type]} {
    return $handle
  }
  switch $type {
    Port {return "port:[sta::get_full_name $handle]"}
    Pin {return "pin:[sta::get_full_name $handle]"}
    Instance {return "cell:[sta::get_full_name $handle]"}
    Net {return "net:[sta::get_full_name $handle]"}
    Clock {return "clock:[sta::get_name $handle]"}
    LibertyCell {return "lib_cell:[[$handle liberty_library] name]/[$handle name]"}
    LibertyLibrary {return "lib:[$handle name]"}
  }
  error "no name for a $type handle"
}

proc ::handoff::names {value} {
  return [lmap item $value {name_of $item}]
}

set ::handoff::commands [lmap command $::handoff::commands {
  if {[info commands ::sta::$command] eq ""} {
    continue
  }
  set command
}]
# The wrapper hands its arguments on as a plain list. OpenSTA reads the text of the calling command back as a list when
# it records an exception, and a {*} in that text stops it.
foreach command $::handoff::commands {
  rename ::sta::$command ::sta::handoff_original_$command
  proc ::sta::$command {args} [format {
    lappend ::handoff::read [list %1$s [lmap argument $args {::handoff::names $argument}]]
    uplevel 1 [linsert $args 0 ::sta::handoff_original_%1$s]
  } $command]
  catch {rename ::$command {}}
  interp alias {} ::$command {} ::sta::$command
}

foreach sdc $::env(HANDOFF_SDC_FILES) {
  read_sdc $root/$sdc
}

foreach command $::handoff::commands {
  rename ::$command {}
  rename ::sta::$command {}
  rename ::sta::handoff_original_$command ::sta::$command
  namespace eval ::sta [list namespace export $command]
  namespace import ::sta::$command
}

write_sdc -no_timestamp -digits 4 $out_file

# Constraint list
# Each constraint is broken into one entry for each object it is set on, with its options in a fixed order and the
# defaults that write_sdc spells out filled in. Both lists must then hold the same entries the same number of times.
namespace eval ::handoff {
  variable valued {-clock -reference_pin -name -period -waveform -lib_cell -library -pin -from_pin -input_transition_rise
    -input_transition_fall -from -to -through -rise_from -rise_to -fall_from -fall_to -rise_through -fall_through
    -comment -corner -source -master_clock -divide_by -multiply_by -edges -edge_shift -group -duty_cycle}
}

proc ::handoff::number {text} {
  if {[string is double -strict $text]} {
    return [format %.4f $text]
  }
  return $text
}

proc ::handoff::entries {command arguments} {
  variable valued
  set flags {}
  set options [dict create]
  set positional {}
  for {set i 0} {$i < [llength $arguments]} {incr i} {
    set word [lindex $arguments $i]
    if {[regexp {^-[a-z_]+$} $word]} {
      if {$word in $valued} {
        incr i
        set value [lindex $arguments $i]
        if {$word in {-from -to -through -rise_from -rise_to -fall_from -fall_to -rise_through -fall_through}} {
          set value [lsort [concat {*}$value]]
        }
        if {$word in {-clock -master_clock} && ![string match *:* $value]} {
          set value clock:$value
        }
        dict lappend options $word [lmap item $value {number $item}]
      } else {
        lappend flags $word
      }
    } else {
      lappend positional $word
    }
  }

  # Defaults that write_sdc writes out
  set flags [lsearch -all -inline -not -exact $flags -add_delay]
  switch $command {
    set_load {
      if {"-wire_load" ni $flags} {
        set flags [lsearch -all -inline -not -exact $flags -pin_load]
      }
    }
    set_driving_cell {
      foreach key {-input_transition_rise -input_transition_fall} {
        if {[dict exists $options $key] && [dict get $options $key] eq [list [number 0]]} {
          dict unset options $key
        }
      }
    }
    create_clock {
      if {![dict exists $options -waveform]} {
        set period [lindex [dict get $options -period] 0]
        dict set options -waveform [list [list [number 0] [number [expr {$period / 2.0}]]]]
      }
    }
  }
  set sides [list {}]
  if {$command in {set_input_delay set_output_delay} && "-min" ni $flags && "-max" ni $flags} {
    set sides {-min -max}
  }
  if {$command eq "set_clock_uncertainty" && "-setup" ni $flags && "-hold" ni $flags} {
    set sides {-setup -hold}
  }

  # One entry for each object of the last argument, where that argument names objects
  set objects [list {}]
  set values $positional
  set last [lindex $positional end]
  if {[llength $positional] && [llength $last] && [regexp {^(port|pin|cell|net|clock|lib_cell):} [lindex $last 0]]} {
    set objects [lsort $last]
    set values [lrange $positional 0 end-1]
  } elseif {[llength $positional] && $command in {set_clock_uncertainty set_propagated_clock}} {
    set objects [lmap item [lsort $last] {expr {[string match *:* $item] ? $item : "clock:$item"}}]
    set values [lrange $positional 0 end-1]
  }
  set values [lmap value $values {number $value}]
  set found {}
  foreach side $sides {
    set entry_flags [lsort [concat $flags [expr {$side eq "" ? {} : [list $side]}]]]
    foreach object $objects {
      lappend found [list $command $entry_flags [lsort -index 0 -stride 2 $options] $values $object]
    }
  }
  return $found
}

# The written file, read by a bare interpreter whose queries return typed names
set reader [interp create -safe]
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} prefix {port pin cell net clock lib_cell} {
  $reader alias $query ::handoff::query $prefix
}
proc ::handoff::query {prefix args} {
  set patterns [lindex $args end]
  return [lmap pattern $patterns {format %s:%s $prefix $pattern}]
}
$reader alias current_design ::handoff::ignore
proc ::handoff::ignore {args} {}
set ::handoff::written {}
foreach command $::handoff::commands {
  $reader alias $command ::handoff::record $command
}
proc ::handoff::record {command args} {
  lappend ::handoff::written [list $command $args]
}
set stream [open $out_file]
set text [read $stream]
close $stream
$reader eval $text
interp delete $reader

foreach side {read written} {
  set tally($side) [dict create]
  foreach call [set ::handoff::$side] {
    foreach entry [::handoff::entries {*}$call] {
      dict incr tally($side) $entry
    }
  }
}

set differences {}
foreach key [lsort -unique [concat [dict keys $tally(read)] [dict keys $tally(written)]]] {
  set count_read [expr {[dict exists $tally(read) $key] ? [dict get $tally(read) $key] : 0}]
  set count_written [expr {[dict exists $tally(written) $key] ? [dict get $tally(written) $key] : 0}]
  if {$count_read != $count_written} {
    lappend differences "$key: read $count_read, written $count_written"
  }
}
set kinds [dict create]
dict for {key count} $tally(read) {
  dict incr kinds [lindex $key 0] $count
}
puts "constraints of $level $mode, as read and as written:"
dict for {command count} $kinds {
  puts [format "  %-24s %6d" $command $count]
}
if {[llength $differences]} {
  puts "[llength $differences] constraints differ between the mode's SDC as read and $out_file:"
  foreach difference [lrange $differences 0 19] {
    puts "  $difference"
  }
  file delete $out_file
  error "the written SDC does not keep every constraint"
}
puts "written SDC keeps all [tcl::mathop::+ {*}[dict values $tally(read)]] constraint entries"
