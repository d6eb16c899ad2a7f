# Hand-off views of a routed block for one corner (CORNER = slow, typical or fast)
source [file join [file dirname [info script]] setup.tcl]
source $root/flow/scripts/corners.tcl

# One corner a session: with several loaded, every model takes the slow corner's clock-to-output
set corner $::env(CORNER)
read_db $build/final.odb
read_corner_liberty [list $corner]
set_parasitics

# The SDC drives every input, the clock port too, and the model would count that driver into every arc.
# So for this session set_driving_cell leaves the clock ports out.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
  sdc_set_driving_cell {*}[lrange $args 0 end-1] [delete_from_list [lindex $args end] [get_ports -quiet {clk ctl_clk}]]
}
set ::clock_tree_built 1
read_sdc $sdc_file
read_spef $build/final.spef

# The model must not count the clock's source latency
set_clock_latency -source 0 [all_clocks]

set views $build/views
file mkdir $views
write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib
file copy -force $build/final.spef $views/${level}_$corner.spef

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
  write_verilog -remove_cells {TAPCELL* FILLER*} $views/$level.v
  write_sdc -no_timestamp $views/$level.sdc
}

# Insertion delay from the clock port to the registers, which the level above balances its tree against
set arrivals {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend arrivals [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
  }
}
if {[llength $arrivals] == 0} {
  error "no registers to measure the insertion delay at"
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

# Port registers: those that a data input reaches in one stage, whose edge the level above must meet. Outputs
# are left out, since get_fanin from an output port crashes OpenROAD's sta (findFaninPins, signal 11).
set port_clocks [dict create]
foreach port [all_inputs] {
  if {[regexp {^(clk|ctl_clk|rst_n|ctl_rst_n|scan_.*)$} [get_name $port]]} {
    continue
  }
  foreach pin [get_fanout -from $port -endpoints_only -flat] {
    if {[get_property $pin is_port]} {
      continue
    }
    foreach clock_pin [get_pins -of_objects [$pin instance]] {
      if {[get_property $clock_pin is_register_clock]} {
        dict set port_clocks [get_full_name $clock_pin] [get_property $clock_pin arrival_max_rise]
      }
    }
  }
}
set port_arrivals [dict values $port_clocks]
if {[llength $port_arrivals] == 0} {
  error "no port registers to measure the insertion delay at"
}
set port_mean [expr {[tcl::mathop::+ {*}$port_arrivals] / [llength $port_arrivals]}]

# The same arrivals pin by pin, for the level above to meet each pin's registers: the earliest and latest
# register clock behind each data input, and ahead of each data output (reached from the output's driver pin)
set stream [open $views/${level}_$corner.ports w]
puts $stream "# port direction earliest latest registers (ps, clock arrival at the port's registers; made by views.tcl)"
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_name $port]
  if {[regexp {^(clk|ctl_clk|scan_.*)$} $name]} {
    continue
  }
  set direction [get_property $port direction]
  set clock_pins {}
  if {$direction eq "input"} {
    set ends [get_fanout -from $port -endpoints_only -flat]
  } else {
    set drivers {}
    foreach iterm [[[[ord::get_db_block] findBTerm $name] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
    set ends [expr {[llength $drivers] ? [get_fanin -to $drivers -startpoints_only -flat] : {}}]
  }
  foreach pin $ends {
    if {[get_property $pin is_port]} {
      continue
    }
    foreach clock_pin [get_pins -of_objects [$pin instance]] {
      if {[get_property $clock_pin is_register_clock]} {
        lappend clock_pins [get_property $clock_pin arrival_max_rise]
      }
    }
  }
  if {[llength $clock_pins]} {
    puts $stream [format "%s %s %.1f %.1f %d" $name $direction [tcl::mathfunc::min {*}$clock_pins] \
      [tcl::mathfunc::max {*}$clock_pins] [llength $clock_pins]]
  }
}
close $stream

set stream [open $views/${level}_$corner.latency w]
puts $stream [format "mean %.1f min %.1f max %.1f registers %d port_mean %.1f port_min %.1f port_max %.1f port_registers %d" \
  $mean [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [llength $arrivals] \
  $port_mean [tcl::mathfunc::min {*}$port_arrivals] [tcl::mathfunc::max {*}$port_arrivals] [llength $port_arrivals]]
close $stream
