# Flat-timing ECO on the routed top, in sta: Vt swaps of top cells on the paths that fail in the flat design
# The top's flow times each slice through its timing model, and the flat check (the top's netlist with every slice
# copy as the slice's own gate netlist and parasitics) read worse on paths into the slices: in run clean_signoff_2
# the model gave the top +10.5 ps at SS after the timing ECO while the flat design read -1.0 ps on a path from the
# fetch into u_slice1's parser. The model's input pin sees one scalar slew and load, while the flat design sees the
# top's driver on the slice's own input net. So this step times the same flat design as the check, at SS, in one
# session for each mode (ECO_FLAT_MODE), since a session holds one mode's constraints.
#
# func: each top logic cell on a path with less than the margin goes to the next faster Vt, as in the timing
# ECO. Slice cells, registers, clock gates and the clock tree's cells keep theirs, with one exception. In run
# clean_signoff_5 the flat design read -4.8 ps at SS from u_slice0's out_valid register to the enables of the
# collector's clock-gate copies, with every top cell on the path already at SLVT, and the port skew at that pin was
# -59.9 ps (limit 58.8): the slice's register is clocked late against the top's. So where a path under the margin
# still launches in a slice once the logic rounds are done, the top buffer that drives that slice's clock pin goes
# to the next faster Vt. That moves every path across the slice's edges and none inside it: the swap is kept only if
# the flat design's worst setup at SS improves and its worst hold at SS stays at 0 or above, and the logic rounds
# then run again. Hold at FF is left to the hold ECO and the flat check.
# shift: the scan enable reaches each slice's clock gates through the slice's own buffers, which the slice's model
# does not time in shift mode, so the scan-enable ECO (eco_scan.tcl) read +74.2 ps in clean_signoff_5 where the flat
# design read -2.7 ps to a clock gate inside u_slice3. The session takes the functional session's swaps, then each
# top buffer on a scan_en path under the margin goes to the next faster Vt, as in eco_scan.tcl.
#
# Inputs: eco_flat.v (the routed top with the ECO's swaps so far, written by eco_scan.tcl), eco_routed.spef, and the
# slice's final netlist and parasitics. Output: eco_flat_swaps.txt, the swaps with the timer's names (written by the
# functional session, added to by the shift session), which eco_flat_join.tcl adds to the ECO's list.
set root [file normalize [file join [file dirname [info script]] .. ..]]
set build $root/build/dpe_top
set platform $root/build/platform/asap7
set lib_dir $platform/lib/NLDM
set macro_libs [list $lib_dir/fakeregfile_64x64.lib $lib_dir/fakeram7_256x34.lib $lib_dir/fakeram7_256x32.lib]
# The margin covers sign-off's extraction against the ECO's (up to 3 ps, runs slice_final_2 and slice_signoff_2)
set margin 10.0
set max_rounds 8
set mode [expr {[info exists ::env(ECO_FLAT_MODE)] ? $::env(ECO_FLAT_MODE) : "func"}]
set swaps_file $build/eco_flat_swaps.txt

# sta goes on after an error in a script, so any error ends the session with a failing status
if {[catch {

  if {$mode ni {func shift}} {
    error "ECO flat: ECO_FLAT_MODE must be func or shift, not $mode"
  }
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
  if {$mode eq "func"} {
    set ::SCAN_EN_CASE 0
    set ::env(SCAN_EN_CASE) 0
  }
  read_sdc $root/constraints/dpe_top.$mode.sdc

  # The slice that holds a cell, or "" for a top cell
  proc slice_of {name} {
    global slices
    foreach slice $slices {
      if {[string first "$slice/" $name] == 0} {
        return $slice
      }
    }
    return ""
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

  # The top cell that drives a slice's clock pin
  proc clock_entry {slice} {
    set cells [get_fanin -to [get_pins $slice/clk] -flat -only_cells -levels 1]
    set cells [lmap cell $cells {expr {[slice_of [get_full_name $cell]] eq "" ? $cell : [continue]}}]
    if {[llength $cells] != 1} {
      error "ECO flat: [llength $cells] top cells drive $slice/clk, expected 1"
    }
    return [lindex $cells 0]
  }

  set swaps [dict create]
  proc swap {inst master} {
    global swaps
    replace_cell $inst $master
    dict set swaps [get_full_name $inst] $master
  }

  # Rounds of swaps on the top cells of the paths under the margin that the command gives; a cell is taken when
  # the predicate accepts its master
  proc rounds {label paths_command accept} {
    global margin max_rounds
    for {set round 1} {$round <= $max_rounds} {incr round} {
      set ends [{*}$paths_command]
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
          if {[dict exists $seen $name] || [slice_of $name] ne ""} {
            continue
          }
          dict set seen $name 1
          if {[on_clock_network $inst]} {
            continue
          }
          set cell [get_property $inst ref_name]
          if {![{*}$accept $cell] || [set master [faster $cell]] eq ""} {
            continue
          }
          swap $inst $master
          incr count
        }
      }
      puts "ECO flat: $label round $round, [llength $ends] endpoints under $margin ps\
        (worst [format %.1f [expr {[[lindex $ends 0] slack] * 1e12}]] ps), $count top cells to a faster Vt"
      if {$count == 0} {
        break
      }
    }
  }

  proc logic_cell {cell} {
    return [expr {![regexp {^(SDF|DFF|ICG|TAP|FILL|DECAP)} $cell]}]
  }
  proc buffer_cell {cell} {
    return [string match BUF* $cell]
  }

  puts "ECO flat: $mode mode, setup WNS at SS [worst_setup] ps before, margin $margin ps"
  if {$mode eq "func"} {
    set under_margin [list find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max $margin]
    rounds logic $under_margin logic_cell

    # The clock entry of a slice that still launches a path under the margin
    # The launching slices are listed first, as a swap retimes the design and ends the paths found before it
    set launching {}
    foreach end [{*}$under_margin] {
      set slice [slice_of [get_full_name [[[$end path] start_path] pin]]]
      if {$slice ne "" && $slice ni $launching} {
        lappend launching $slice
      }
    }
    set kept 0
    foreach slice $launching {
      set entry [clock_entry $slice]
      while {[set master [faster [set cell [get_property $entry ref_name]]]] ne ""} {
        set setup_before [sta::worst_slack_cmd max]
        set hold_before [sta::worst_slack_cmd min]
        replace_cell $entry $master
        set setup_after [sta::worst_slack_cmd max]
        set hold_after [sta::worst_slack_cmd min]
        set verdict [expr {$setup_after > $setup_before && $hold_after >= min(0.0, $hold_before) ? "kept" : "undone"}]
        puts [format "ECO flat: clock entry of %s, %s to %s: setup WNS at SS %.1f to %.1f ps, hold WNS at SS %.1f to %.1f ps, %s" \
          $slice [get_full_name $entry] $master [expr {$setup_before * 1e12}] [expr {$setup_after * 1e12}] \
          [expr {$hold_before * 1e12}] [expr {$hold_after * 1e12}] $verdict]
        if {$verdict eq "undone"} {
          replace_cell $entry $cell
          break
        }
        dict set swaps [get_full_name $entry] $master
        incr kept
      }
    }
    if {$kept} {
      rounds logic $under_margin logic_cell
    }
  } else {
    # The functional session's swaps, found by the timer's names
    set by_name [dict create]
    foreach inst [get_cells -hierarchical *] {
      dict set by_name [get_full_name $inst] $inst
    }
    set stream [open $swaps_file]
    set lines [split [string trim [read $stream]] "\n"]
    close $stream
    set applied 0
    foreach line $lines {
      if {$line eq ""} {
        continue
      }
      lassign $line name master
      if {![dict exists $by_name $name]} {
        error "ECO flat: the functional session's $name names no cell"
      }
      replace_cell [dict get $by_name $name] $master
      incr applied
    }
    puts "ECO flat: $applied swaps of the functional session applied, setup WNS at SS [worst_setup] ps"
    set under_margin [list find_timing_paths -from [get_ports scan_en] -path_delay max -group_path_count 5000 \
      -endpoint_path_count 1 -slack_max $margin]
    rounds scan_en $under_margin buffer_cell
  }
  puts "ECO flat: $mode mode, setup WNS at SS [worst_setup] ps after, hold WNS at SS\
    [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps, [dict size $swaps] swaps"

  set stream [open $swaps_file [expr {$mode eq "func" ? "w" : "a"}]]
  dict for {name master} $swaps {
    puts $stream [list $name $master]
  }
  close $stream

} message]} {
  puts $::errorInfo
  exit 1
}
