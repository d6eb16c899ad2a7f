# Floorplan and scan targets of one level, against its placed database and the flow's settings

set root [pwd]
set passed 0
set failed 0

proc result {ok name detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

proc setup_failure {detail} {
  global failed
  incr failed
  puts "FAIL setup: $detail"
  finish
}

proc finish {} {
  global passed failed level
  puts "check_floorplan $level: $passed passed, $failed failed"
  exit [expr {$failed > 0 ? 1 : 0}]
}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc layer_number {name} {
  if {![regexp {^M(\d+)$} $name -> number]} {
    error "not a metal layer: $name"
  }
  return $number
}

# Chain counts as the RTL's package gives them
set file [open rtl/dpe_pkg.sv]
set package [read $file]
close $file
foreach name {SLICES SLICE_CHAINS TOP_CHAINS} {
  if {![regexp "localparam\\s+int\\s+$name\\s*=\\s*(\\d+)" $package -> count]} {
    setup_failure "rtl/dpe_pkg.sv gives no $name"
  }
  set package_count($name) $count
}
set slice_ports [expr {$package_count(SLICES) * $package_count(SLICE_CHAINS)}]

# Targets
# Utilization is standard-cell area, taps included, over the placement rows. We allow 4 points either way, because
# the outline is sized on the synthesized netlist and taps, ties and scan flops come after. The keep-out is the
# clear band that every macro keeps from the rows, wide enough for its pin access.
set targets [dict create \
  dpe_slice [dict create utilization 48.0 tolerance 4.0 keepout 2.0 top_layer M6 supply_layer M6 \
    chains $package_count(SLICE_CHAINS) own_chains $package_count(SLICE_CHAINS) first_port 0] \
  dpe_top [dict create keepout 2.0 top_layer M7 supply_layer M9 channel 12.0 \
    chains [expr {$slice_ports + $package_count(TOP_CHAINS)}] own_chains $package_count(TOP_CHAINS) first_port $slice_ports]]
set chain_limit 500

if {![info exists ::env(LEVEL)] || ![dict exists $targets $::env(LEVEL)]} {
  setup_failure "LEVEL must be one of [dict keys $targets]"
}
set level $::env(LEVEL)
set target [dict get $targets $level]
# Placed database of the flow, or another one named by PLACED
set placed build/$level/gpl.odb
if {[info exists ::env(PLACED)]} {
  set placed $::env(PLACED)
}

# Flow settings
set settings flow/$level/settings.tcl
if {![file exists $settings]} {
  setup_failure "$settings is missing"
}
set platform $root/build/platform/asap7
set lib_dir $platform/lib/NLDM
if {[catch {source $settings} message]} {
  setup_failure "$settings does not read: $message"
}
foreach name {top_signal_layer} {
  if {![info exists $name]} {
    setup_failure "$settings sets no $name"
  }
}

# A crash anywhere below counts as a failure
if {[catch {

# Placed database
if {![file exists $placed]} {
  setup_failure "$placed is missing"
}
if {[catch {read_db $placed} message]} {
  setup_failure "$placed does not read: $message"
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# Placement status
set unplaced {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    lappend unplaced [$inst getName]
  }
}
result [expr {[llength $unplaced] == 0}] placed "[llength $unplaced] unplaced instances [lrange $unplaced 0 4]"

# Utilization
if {[dict exists $target utilization]} {
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
  }
  set cell_area 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  if {$row_area <= 0} {
    result 0 utilization "no placement rows"
  } else {
    set percent [expr {100.0 * $cell_area / $row_area}]
    set goal [dict get $target utilization]
    set tolerance [dict get $target tolerance]
    result [expr {abs($percent - $goal) <= $tolerance}] utilization \
      [format "%.1f%% (%.0f um2 of cells on %.0f um2 of rows), target %.0f%% +/- %.0f" $percent $cell_area $row_area $goal $tolerance]
  }
}

# Macro keep-outs
# Judged on the placement rows, since cells only reach their rows at legalization, after global placement.
set keepout [expr {round([dict get $target keepout] * $dbu)}]
set intruders {}
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $keepout}]
  set y0 [expr {[$box yMin] - $keepout}]
  set x1 [expr {[$box xMax] + $keepout}]
  set y1 [expr {[$box yMax] + $keepout}]
  foreach row [$block getRows] {
    set span [$row getBBox]
    if {[$span xMax] > $x0 && [$span xMin] < $x1 && [$span yMax] > $y0 && [$span yMin] < $y1} {
      lappend intruders "[$row getName] by [$macro getName]"
    }
  }
}
result [expr {[llength $macros] > 0 && [llength $intruders] == 0}] keepout \
  "[llength $intruders] rows within [dict get $target keepout] um of [llength $macros] macros [lrange $intruders 0 2]"

# Signal pins by die edge
proc pin_edges {} {
  global block die
  set edges [dict create]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$bterm getBBox]
    if {[$box yMax] >= [$die yMax]} {
      set edge north
    } elseif {[$box yMin] <= [$die yMin]} {
      set edge south
    } elseif {[$box xMin] <= [$die xMin]} {
      set edge west
    } elseif {[$box xMax] >= [$die xMax]} {
      set edge east
    } else {
      set edge inside
    }
    dict lappend edges $edge [$bterm getName]
  }
  return $edges
}
set edges [pin_edges]

# Side on which a macro's signal pins lie, from the centre of their shapes
proc pin_side {inst} {
  set box [$inst getBBox]
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    set sum_x [expr {$sum_x + ([$pin xMin] + [$pin xMax]) / 2.0 - ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$pin yMin] + [$pin yMax]) / 2.0 - ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
  }
  if {$count == 0} {
    return none
  }
  set dx [expr {$sum_x / $count / [$box getDX]}]
  set dy [expr {$sum_y / $count / [$box getDY]}]
  if {abs($dx) >= abs($dy)} {
    return [expr {$dx < 0 ? "west" : "east"}]
  }
  return [expr {$dy < 0 ? "south" : "north"}]
}

if {$level eq "dpe_slice"} {
  # Every signal pin on one long edge
  set long_edges [expr {[$die dx] >= [$die dy] ? {north south} : {west east}}]
  set used [dict keys $edges]
  result [expr {[llength $used] == 1 && [lindex $used 0] in $long_edges}] "pin side" \
    "signal pins on [join [lmap edge $used {format "%s (%d)" $edge [llength [dict get $edges $edge]]}] {, }]; all must be on one long edge"

  # Window banks in facing pairs, west to east, each pair's pins turned into the gap between its banks
  set banks [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
    [lsearch -all -inline -glob [lmap inst $macros {expr {[[$inst getMaster] getName] eq "fakeregfile_64x64" ? $inst : ""}}] ?*]]
  set wrong {}
  foreach inst $banks {
    if {[$inst getOrient] ni {R0 MY MX R180}} {
      lappend wrong "[$inst getName] turned [$inst getOrient]"
    }
  }
  if {[llength $banks] != 8} {
    lappend wrong "[llength $banks] window banks, 8 expected"
  } else {
    foreach {west east} $banks {
      if {[pin_side $west] ne "east" || [pin_side $east] ne "west"} {
        lappend wrong "[$west getName] ([$west getOrient], pins [pin_side $west]) and [$east getName] ([$east getOrient], pins [pin_side $east]) do not face"
      }
    }
  }
  result [expr {[llength $wrong] == 0}] "macro orientation" [expr {[llength $wrong] ? [join $wrong {; }] : "8 banks in 4 facing pairs"}]
} else {
  # Edges of the top's interfaces: the south row's scan chains (20 to 39) on the south edge, the rest of scan north
  set wanted {cpg_* west hreq_* east hrsp_* east fw_* east axil_* north clk north ctl_clk north rst_n north ctl_rst_n north
              scan_in\\\[2?\\\] south scan_out\\\[2?\\\] south scan_in\\\[3?\\\] south scan_out\\\[3?\\\] south scan_* north}
  set misplaced {}
  dict for {edge names} $edges {
    foreach name $names {
      set side ""
      foreach {pattern place} $wanted {
        if {[string match $pattern $name]} {
          set side $place
          break
        }
      }
      if {$side ne $edge} {
        lappend misplaced "$name on $edge"
      }
    }
  }
  result [expr {[llength $misplaced] == 0}] "pin side" "[llength $misplaced] pins off their edge [lrange $misplaced 0 4]"

  # Slices in a 2 x 2 array, the south row mirrored to face south
  set slices [lsearch -all -inline -glob [lmap inst $macros {expr {[[$inst getMaster] getName] eq "dpe_slice" ? $inst : ""}}] ?*]
  set middle [expr {([$die yMin] + [$die yMax]) / 2.0}]
  set wrong {}
  foreach inst $slices {
    set box [$inst getBBox]
    set south [expr {([$box yMin] + [$box yMax]) / 2.0 < $middle}]
    set expected [expr {$south ? "MX" : "R0"}]
    if {[$inst getOrient] ne $expected} {
      lappend wrong "[$inst getName] is [$inst getOrient], [expr {$south ? "south" : "north"}] row wants $expected"
    }
  }
  if {[llength $slices] != 4} {
    lappend wrong "[llength $slices] slices, 4 expected"
  }
  result [expr {[llength $wrong] == 0}] "macro orientation" [expr {[llength $wrong] ? [join $wrong {; }] : "north row R0, south row MX"}]

  # Plain channels between the slices
  set channels {}
  foreach a $slices {
    foreach b $slices {
      if {$a eq $b} {
        continue
      }
      set p [$a getBBox]
      set q [$b getBBox]
      set overlap_y [expr {min([$p yMax], [$q yMax]) - max([$p yMin], [$q yMin])}]
      set overlap_x [expr {min([$p xMax], [$q xMax]) - max([$p xMin], [$q xMin])}]
      if {$overlap_y > 0 && [$q xMin] >= [$p xMax]} {
        lappend channels [um [expr {[$q xMin] - [$p xMax]}]]
      }
      if {$overlap_x > 0 && [$q yMin] >= [$p yMax]} {
        lappend channels [um [expr {[$q yMin] - [$p yMax]}]]
      }
    }
  }
  set limit [dict get $target channel]
  set too_wide {}
  foreach width $channels {
    if {$width > $limit} {
      lappend too_wide $width
    }
  }
  result [expr {[llength $channels] == 4 && [llength $too_wide] == 0}] channels \
    "widths [lsort -real -unique $channels] um between neighbouring slices, at most $limit"

  # Outline
  # The statement of work asks for about 1.4:1 with the long side west to east, which we hold to within 5%. The
  # area goal is the one in the top's limits.
  set file [open signoff/dpe_top.limits.toml]
  set limits [read $file]
  close $file
  if {![regexp {figure\s*=\s*"die_area_um2"\s*\n\s*max\s*=\s*([0-9.]+)} $limits -> area_limit]} {
    setup_failure "signoff/dpe_top.limits.toml gives no die_area_um2 goal"
  }
  set die_width [um [$die dx]]
  set die_height [um [$die dy]]
  set aspect [expr {$die_width / $die_height}]
  set area [expr {$die_width * $die_height}]
  result [expr {$aspect >= 1.33 && $aspect <= 1.47}] "outline aspect" \
    [format "%.3f x %.3f um, %.3f:1 west to east, 1.33 to 1.47 wanted" $die_width $die_height $aspect]
  result [expr {$area <= $area_limit}] "outline area" [format "%.0f um2, at most %.0f" $area $area_limit]

  # Bump feed points of the sign-off configuration, each on a strap of its own net
  set file [open signoff/dpe_top.toml]
  set text [read $file]
  close $file
  set feeds [dict create]
  set net ""
  foreach line [split $text "\n"] {
    if {[regexp {^sources\.(\w+)\s*=} $line -> net]} {
      dict set feeds $net {}
    }
    if {$net ne ""} {
      foreach {- layer x y} [regexp -all -inline {\["(\w+)",\s*([-\d.]+),\s*([-\d.]+)\]} $line] {
        dict lappend feeds $net [list $layer $x $y]
      }
    }
    if {[regexp {^\]} $line]} {
      set net ""
    }
  }
  set points 0
  set missed {}
  dict for {net list} $feeds {
    set wires {}
    set supply [$block findNet $net]
    if {$supply ne "NULL"} {
      foreach swire [$supply getSWires] {
        foreach wire [$swire getWires] {
          if {![$wire isVia]} {
            lappend wires [list [[$wire getTechLayer] getName] [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
          }
        }
      }
    }
    foreach point $list {
      lassign $point layer x y
      incr points
      set px [expr {round($x * $dbu)}]
      set py [expr {round($y * $dbu)}]
      set hit 0
      foreach wire $wires {
        lassign $wire wire_layer x0 y0 x1 y1
        if {$wire_layer eq $layer && $px >= $x0 && $px <= $x1 && $py >= $y0 && $py <= $y1} {
          set hit 1
          break
        }
      }
      if {!$hit} {
        lappend missed "$net $layer ($x, $y)"
      }
    }
  }
  result [expr {$points > 0 && [llength $missed] == 0}] "bump feeds" \
    "[llength $missed] of $points feed points lie on no strap of their net [lrange $missed 0 3]"
}

# Routing layers
set top_layer [dict get $target top_layer]
result [expr {$top_signal_layer eq $top_layer}] "signal layers" "the flow routes signals up to $top_signal_layer, the target is $top_layer"
set high_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [layer_number [$layer getName]] > [layer_number $top_layer]} {
        lappend high_pins "[$bterm getName] on [$layer getName]"
      }
    }
  }
}
result [expr {[llength $high_pins] == 0}] "pin layers" "[llength $high_pins] signal pins above $top_layer [lrange $high_pins 0 4]"
set supply_layer [dict get $target supply_layer]
set high_wires {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      set name [[$wire getTechLayer] getName]
      set number [layer_number $name]
      if {$number > [layer_number $supply_layer] || ($number > [layer_number $top_layer] && [$net getSigType] ni {POWER GROUND})} {
        dict set high_wires "[$net getName] on $name" 1
      }
    }
  }
}
result [expr {[dict size $high_wires] == 0}] "supply layers" \
  "[dict size $high_wires] nets with special wires where they don't belong (power up to $supply_layer, signals up to $top_layer) [lrange [dict keys $high_wires] 0 4]"

# Scan chains
proc is_scan_flop {inst} {
  return [string match SDF* [[$inst getMaster] getName]]
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
}

# The clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
  for {set depth 0} {$depth < 100} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set iterm [$inst findITerm CLK]
    } elseif {[is_repeater $inst]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

# The next link of a chain from a net: scan inputs of flops or of slices, or scan_out ports, through repeaters
proc next_links {net} {
  set found {}
  set waiting [list $net]
  set seen [dict create]
  while {[llength $waiting]} {
    set net [lindex $waiting 0]
    set waiting [lrange $waiting 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[is_scan_flop $inst] && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
        lappend found [list block "[$inst getName]/$pin"]
      } elseif {[is_repeater $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend waiting [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

set flops [lsearch -all -inline -glob [lmap inst $cells {expr {[is_scan_flop $inst] ? $inst : ""}}] ?*]
set plain [lsearch -all -inline -glob [lmap inst $cells {
  expr {[regexp {^(DFF|DHL|DLL|ASYNC)} [[$inst getMaster] getName]] ? [$inst getName] : ""}}] ?*]
result [expr {[llength $plain] == 0 && [llength $flops] > 0}] "full scan" \
  "[llength $flops] scan flops, [llength $plain] flops or latches without scan [lrange $plain 0 4]"

set chain_count [dict get $target chains]

set on_chain [dict create]
set problems {}
set lengths {}
set own 0
for {set index 0} {$index < $chain_count} {incr index} {
  set port [$block findBTerm "scan_in\[$index\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend problems "scan_in\[$index\] is missing or unconnected"
    continue
  }
  set net [$port getNet]
  set length 0
  set domains [dict create]
  set last ""
  set end ""
  while {1} {
    set links [next_links $net]
    if {[llength $links] != 1} {
      lappend problems "chain $index splits or stops after $length flops ([llength $links] next links)"
      break
    }
    lassign [lindex $links 0] kind what
    if {$kind eq "port"} {
      set end $what
      break
    }
    if {$kind eq "block"} {
      set end $what
      break
    }
    if {[dict exists $on_chain [$what getName]]} {
      lappend problems "chain $index meets [$what getName] a second time"
      break
    }
    dict set on_chain [$what getName] $index
    dict set domains [clock_port [$what findITerm CLK]] 1
    set last $what
    incr length
    set net [[$what findITerm QN] getNet]
    if {$net eq "NULL"} {
      lappend problems "chain $index stops at [$what getName], whose output is open"
      break
    }
  }
  if {$end eq ""} {
    continue
  }
  if {$length > 0} {
    incr own
    lappend lengths $length
    if {$end ne "scan_out\[$index\]"} {
      lappend problems "chain $index ends at $end"
    }
    if {$length > $chain_limit} {
      lappend problems "chain $index holds $length flops"
    }
    if {[dict size $domains] != 1 || [dict keys $domains] eq ""} {
      lappend problems "chain $index spans clock domains {[dict keys $domains]}"
    }
    if {[string match *meta* [$last getName]]} {
      lappend problems "chain $index ends on a synchronizer's first stage [$last getName]"
    }
  } elseif {$level eq "dpe_top"} {
    # The first chains pass through the slices, each slice taking SLICE_CHAINS ports in turn
    set number [expr {$index / $package_count(SLICE_CHAINS)}]
    set slice [$block findInst u_slice$number]
    set bit [expr {$index % $package_count(SLICE_CHAINS)}]
    if {$slice eq "NULL" || $end ne "u_slice$number/scan_in\[$bit\]"} {
      lappend problems "scan_in\[$index\] reaches $end"
      continue
    }
    set output [$slice findITerm "scan_out\[$bit\]"]
    set links [expr {$output eq "NULL" || [$output getNet] eq "NULL" ? {} : [next_links [$output getNet]]}]
    if {$links ne [list [list port "scan_out\[$index\]"]]} {
      lappend problems "[$slice getName]/scan_out\[$bit\] does not reach scan_out\[$index\]"
    }
  } else {
    lappend problems "chain $index holds no flop"
  }
}
set stray [lsearch -all -inline -glob [lmap inst $flops {expr {[dict exists $on_chain [$inst getName]] ? "" : [$inst getName]}}] ?*]
if {[llength $stray]} {
  lappend problems "[llength $stray] scan flops on no chain [lrange $stray 0 2]"
}
if {$own != [dict get $target own_chains]} {
  lappend problems "$own chains of own flops, [dict get $target own_chains] expected"
}
set longest [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] : 0}]
result [expr {[llength $problems] == 0}] "scan chains" \
  "$own chains, longest $longest of at most $chain_limit flops [expr {[llength $problems] ? [join [lrange $problems 0 4] {; }] : ""}]"


} message]} {
  result 0 crash "$message"
}

finish
