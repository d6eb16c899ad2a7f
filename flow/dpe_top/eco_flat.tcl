# Flat-timing ECO on the routed top, in sta: Vt swaps of top cells on the paths that fail in the flat design
# The top's flow times each slice through its timing model, and the flat check (the top's netlist with every slice
# copy as the slice's own gate netlist and parasitics) read worse on paths into the slices: in run clean_signoff_2
# the model gave the top +10.5 ps at SS after the timing ECO while the flat design read -1.0 ps on a path from the
# fetch into u_slice1's parser. The model's input pin sees one scalar slew and load, while the flat design sees the
# top's driver on the slice's own input net. So this step times the same flat design as the check, at SS in the
# functional mode, and each top logic cell on a path with less than FLAT_ECO_MARGIN goes to the next faster Vt,
# as in the timing ECO. Slice cells, registers, clock gates and the clock tree's cells keep theirs.
# Inputs: eco_flat.v (the routed top with the ECO's swaps so far, written by eco_scan.tcl), eco_routed.spef, and the
# slice's final netlist and parasitics. Output: eco_flat_swaps.txt, the swaps with the timer's names, which
# eco_flat_join.tcl adds to the ECO's list.
set root [file normalize [file join [file dirname [info script]] .. ..]]
set build $root/build/dpe_top
set platform $root/build/platform/asap7
set lib_dir $platform/lib/NLDM
set macro_libs [list $lib_dir/fakeregfile_64x64.lib $lib_dir/fakeram7_256x34.lib $lib_dir/fakeram7_256x32.lib]
# The margin covers sign-off's extraction against the ECO's (up to 3 ps, runs slice_final_2 and slice_signoff_2)
set margin 10.0
set max_rounds 8

# sta goes on after an error in a script, so any error ends the session with a failing status
if {[catch {

  proc suppress_message {tool id} {
    suppress_msg $id
  }
  source $root/flow/scripts/corners.tcl
  read_corner_liberty {slow}

  read_verilog $root/build/dpe_slice/final.v
  read_verilog $build/eco_flat.v
  if {![link_design dpe_top]} {
    error "ECO flat: dpe_top does not link"
  }
  set slices [lmap cell [get_cells -filter "ref_name == dpe_slice" *] {get_full_name $cell}]
  if {[llength $slices] != 4} {
    error "ECO flat: [llength $slices] slice instances, expected 4"
  }
  read_spef $build/eco_routed.spef
  foreach slice $slices {
    read_spef -path $slice $root/build/dpe_slice/final.spef
  }
  set ::clock_tree_built 1
  set ::SCAN_EN_CASE 0
  set ::env(SCAN_EN_CASE) 0
  read_sdc $root/constraints/dpe_top.func.sdc

  proc in_slice {name} {
    global slices
    foreach slice $slices {
      if {[string first "$slice/" $name] == 0} {
        return 1
      }
    }
    return 0
  }

  proc faster {name} {
    if {[regsub {_ASAP7_75t_R$} $name {_ASAP7_75t_L} faster] || [regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} faster]} {
      return $faster
    }
    return ""
  }

  # Cells with a pin on the clock network keep their Vt, so the tree's latencies stay as built
  proc on_clock_network {inst} {
    foreach pin [get_pins -of_objects $inst] {
      if {[sta::is_clock $pin]} {
        return 1
      }
    }
    return 0
  }

  proc worst_setup {} {
    return [format "%.1f" [expr {[sta::worst_slack_cmd max] * 1e12}]]
  }

  puts "ECO flat: setup WNS at SS [worst_setup] ps before, margin $margin ps"
  set swaps [dict create]
  for {set round 1} {$round <= $max_rounds} {incr round} {
    set ends [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max $margin]
    if {![llength $ends]} {
      break
    }
    set count 0
    set seen [dict create]
    foreach end $ends {
      foreach pin [[$end path] pins] {
        if {[get_property $pin is_port]} {
          continue
        }
        set inst [$pin instance]
        set name [get_full_name $inst]
        if {[dict exists $seen $name] || [in_slice $name]} {
          continue
        }
        dict set seen $name 1
        if {[on_clock_network $inst]} {
          continue
        }
        set cell [get_property $inst ref_name]
        if {[regexp {^(SDF|DFF|ICG|TAP|FILL|DECAP)} $cell] || [set master [faster $cell]] eq ""} {
          continue
        }
        replace_cell $inst $master
        dict set swaps $name $master
        incr count
      }
    }
    puts "ECO flat: round $round, [llength $ends] endpoints under $margin ps (worst [format %.1f [expr {[[lindex $ends 0] slack] * 1e12}]] ps),\
      $count top cells to a faster Vt"
    if {$count == 0} {
      break
    }
  }
  puts "ECO flat: setup WNS at SS [worst_setup] ps after, [dict size $swaps] swaps"

  set stream [open $build/eco_flat_swaps.txt w]
  dict for {name master} $swaps {
    puts $stream [list $name $master]
  }
  close $stream

} message]} {
  puts $::errorInfo
  exit 1
}
