# Top clock trees, then setup and hold repair
source [file join [file dirname [info script]] .. scripts setup.tcl]
source $root/flow/scripts/report.tcl
source $root/flow/scripts/corners.tcl
source $root/flow/scripts/clock.tcl

read_db $build/place.odb
read_corner_liberty {slow fast}
set_parasitics
read_constraints
set_routing_layers -signal M2-$top_signal_layer -clock M4-$top_signal_layer
set_global_routing_layer_adjustment M2-$top_signal_layer 0.25
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm clk] getNet]

# Slices and tables off the clock net
set slices [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq "dpe_slice" ? $inst : [continue]}}]
set tables [lmap inst [$block getInsts] {expr {[string match fakeram* [[$inst getMaster] getName]] ? $inst : [continue]}}]
set slice_pins [take_off_clock $slices clk $clock_net]
set table_pins [take_off_clock $tables clk $clock_net]
puts "Clock tree: [llength $slice_pins] slice and [llength $table_pins] table clock pins taken off [$clock_net getName]"

# Clock gates split
puts "Clock tree: [split_gates 24 25.0] clock gate copies, at most 24 registers and 25 um each"

# Gate enables fanned out by location
# Splitting leaves every copy of a gate on its original's enable net. The collector's response and write gates
# became 30 copies along the east strip on one net, which global-route repair drove from one BUFx16f with
# 180 ps of slew, and each gate then wanted 81 ps of enable setup: the ten worst setup endpoints of the routed
# top (run top_final_2). So the gate enables of a net with more than 8 of them are split by location into groups
# of at most 8 within 30 um, each driven by a BUFx4 at its centre.
proc split_enables {limit span} {
  set block [ord::get_db_block]
  set span [expr {$span * [$block getDbUnitsPerMicron]}]
  set nets [dict create]
  foreach gate [$block getInsts] {
    if {[string match ICG* [[$gate getMaster] getName]]} {
      set enable [$gate findITerm ENA]
      dict lappend nets [[$enable getNet] getName] $enable
    }
  }
  set made 0
  dict for {name enables} $nets {
    if {[llength $enables] <= $limit} {
      continue
    }
    set feed [$block findNet $name]
    foreach group [split_sinks $enables $limit $span] {
      set net [add_clock_buffer gate_enable_buffer_$made BUFx4_ASAP7_75t_R $feed $group [centre $group]]
      $net setSigType SIGNAL
      incr made
    }
  }
  return $made
}
puts "Clock tree: [split_enables 8 30.0] gate enable buffers"
global_connect
detailed_placement

# Trunk and regional taps
# The registers stand in a ring of strips round the four slices, and over a slice only M7 is left. A tree
# built by the builder for the whole die joined sinks on both sides of a slice with one net (264 um of half
# perimeter), which the global route then led round the slices: registers were clocked from 424 to 852 ps,
# against a balanced 498 ps on the placement estimate (run top_grt_3). So the clock runs from its port down
# the channel between the slices to their crossing, and from there along the channels to a tap in each strip,
# through buffers at most 60 um apart; the builder then makes one tree under each tap, inside its strip. A
# 60 um run of M5 adds about 11 ps to a BUFx12f's delay, so detours in the channels cost little.
set trunk_step 60.0
set west_edge 1e30
set east_edge 0
set south_edge 1e30
set north_edge 0
foreach inst $slices {
  set box [$inst getBBox]
  set west_edge [expr {min($west_edge, [$box xMin])}]
  set east_edge [expr {max($east_edge, [$box xMax])}]
  set south_edge [expr {min($south_edge, [$box yMin])}]
  set north_edge [expr {max($north_edge, [$box yMax])}]
}
# The crossing of the channels: between the columns' facing edges and the rows' facing edges
set column_gap {}
set row_gap {}
foreach inst $slices {
  set box [$inst getBBox]
  lappend column_gap [$box xMin] [$box xMax]
  lappend row_gap [$box yMin] [$box yMax]
}
set column_gap [lsort -integer -unique $column_gap]
set row_gap [lsort -integer -unique $row_gap]
set hub_x [expr {([lindex $column_gap 1] + [lindex $column_gap 2]) / 2}]
set hub_y [expr {([lindex $row_gap 1] + [lindex $row_gap 2]) / 2}]

# Each strip is cut in two at the crossing's line, and each half gets a tap of its own. With one tap a strip, the
# builder fed a leaf at the north strip's east end from a branch at x 100 um, 146 um along the strip: the
# collector's quarter-3 response registers on it came 60.7 ps after the port registers' mean at SS, against
# 58.8 (sign-off's port skew, run top_signoff_3).
proc strip_of {x y} {
  global west_edge east_edge south_edge north_edge hub_x hub_y
  set across [expr {$x < $hub_x ? "west" : "east"}]
  set along [expr {$y < $hub_y ? "south" : "north"}]
  if {$x < $west_edge} { return west_$along }
  if {$x > $east_edge} { return east_$along }
  if {$y > $north_edge} { return north_$across }
  if {$y < $south_edge} { return south_$across }
  return channel
}
set strips [dict create]
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  lassign [[$iterm getInst] getLocation] x y
  dict lappend strips [strip_of $x $y] $iterm
}
dict for {strip sinks} $strips {
  puts "Clock tree: [llength $sinks] clk sinks in the $strip strip"
}

# Points at most STEP um apart from A to B, both ends left out
proc trunk_points {a b step} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign $a x0 y0
  lassign $b x1 y1
  set length [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
  set count [expr {int(ceil($length / $step))}]
  set points {}
  for {set i 1} {$i < $count} {incr i} {
    lappend points [list [expr {int($x0 + ($x1 - $x0) * $i / double($count))}] [expr {int($y0 + ($y1 - $y0) * $i / double($count))}]]
  }
  return $points
}

# A chain of buffers at POINTS from FEED to LOADS; returns the first buffer's input pin
set trunk_count 0
proc trunk_chain {feed points loads} {
  global trunk_count
  set block [ord::get_db_block]
  foreach point [lreverse $points] {
    set name clk_trunk_$trunk_count
    incr trunk_count
    add_clock_buffer $name BUFx12f_ASAP7_75t_R $feed $loads $point
    set loads [list [[$block findInst $name] findITerm A]]
  }
  return $loads
}

# Taps at their strips' sink centres, then the arms from the crossing, then the run from the port
set tap_nets {}
set hub_loads {}
set port_box [[$block findBTerm clk] getBBox]
set port_point [list [$port_box xMin] [expr {[$port_box yMin] - 2 * $dbu}]]
set hub_point [list $hub_x $hub_y]
set port_loads {}
dict for {strip sinks} $strips {
  set tap_point [centre $sinks]
  set tap_net [add_clock_buffer clk_tap_$strip BUFx16f_ASAP7_75t_R $clock_net $sinks $tap_point]
  lappend tap_nets [$tap_net getName]
  set tap_input [[$block findInst clk_tap_$strip] findITerm A]
  # Along the channel to the strip's edge, then to the tap. The north strip, where the port stands, is fed from
  # the crossing too: fed from the port, it needed ten delay buffers to wait for the others (a trial on the
  # third floorplan).
  switch -glob $strip {
    west_*  { set entry [list $west_edge $hub_y] }
    east_*  { set entry [list $east_edge $hub_y] }
    south_* { set entry [list $hub_x $south_edge] }
    north_* { set entry [list $hub_x $north_edge] }
    default { set entry $hub_point }
  }
  set points [concat [trunk_points $hub_point $entry $trunk_step] [list $entry] [trunk_points $entry $tap_point $trunk_step]]
  if {$entry eq $hub_point} {
    set points {}
  }
  lappend hub_loads {*}[trunk_chain $clock_net $points [list $tap_input]]
}
set hub_input [trunk_chain $clock_net [list $hub_point] $hub_loads]
set down_points [trunk_points [list $hub_x [lindex $port_point 1]] $hub_point $trunk_step]
lappend port_loads {*}[trunk_chain $clock_net [concat [list [list $hub_x [lindex $port_point 1]]] $down_points] $hub_input]
foreach iterm $port_loads {
  if {[$iterm getNet] ne $clock_net} {
    $iterm disconnect
    $iterm connect $clock_net
  }
}
puts "Clock tree: $trunk_count trunk buffers, taps [join $tap_nets {, }]"
global_connect
detailed_placement

# Trees
# As in the slice: wires estimated on M5, RVT buffers, no dummy loads (CTS-0118 with two corners). Leaves take
# at most 12 sinks within 24 um: a BUFx8 leaf with 21 registers along the north strip gave 119 ps of clock slew
# at TT against 60 (run top_signoff_1).
set_wire_rc -clock -layer M5
clock_tree_synthesis -clk_nets [concat $tap_nets ctl_clk] -root_buf BUFx16f_ASAP7_75t_R \
  -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
  -sink_clustering_enable -sink_clustering_size 12 -sink_clustering_max_diameter 24 \
  -dont_use_dummy_load -repair_clock_nets
set ::clock_tree_built 1
read_constraints
# The clock gates' setup uncertainty for the stages before the tree (the placement constraints) goes with the tree
set gate_clock_pins [lmap pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"]] {
  expr {[string match */CLK [get_full_name $pin]] ? $pin : [continue]}
}]
unset_clock_uncertainty -setup $gate_clock_pins
estimate_parasitics -placement

# Strips to one latency
# The trees under the taps are not balanced against each other, so each early strip gets BUFx8 ahead of its
# tap until its sinks' mean arrival comes within 10 ps of the latest strip's. A buffer that overshoots the latest
# strip by more than it was short is taken out again: the west strip's second buffer took it from 463.3 to
# 525.9 ps against 508.2 (run top_final_3).
set strip_means [dict create]
dict for {strip sinks} $strips {
  dict set strip_means $strip [mean_arrival $sinks]
}
set latest [tcl::mathfunc::max {*}[dict values $strip_means]]
dict for {strip sinks} $strips {
  set tap [$block findInst clk_tap_$strip]
  set tap_input [$tap findITerm A]
  set count 0
  while {[set before [mean_arrival $sinks]] < $latest - 10.0 && $count < 16} {
    set feed [$tap_input getNet]
    set name clk_tap_${strip}_delay_$count
    add_clock_buffer $name BUFx8_ASAP7_75t_R $feed [list $tap_input] [$tap getLocation]
    estimate_parasitics -placement
    if {[mean_arrival $sinks] - $latest > $latest - $before} {
      set buffer [$block findInst $name]
      set net [[$buffer findITerm Y] getNet]
      $tap_input disconnect
      $tap_input connect $feed
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
      estimate_parasitics -placement
      break
    }
    incr count
  }
  puts [format "Clock tree: %s strip from %.1f to %.1f ps with %d delay buffers (latest %.1f)" $strip \
    [dict get $strip_means $strip] [mean_arrival $sinks] $count $latest]
}
global_connect
detailed_placement
estimate_parasitics -placement

# Ungated registers to the gated ones' latency
set target [balance_ungated clk]

# Wide delay nets split by location
# The builder's sink clustering left some leaf nets far wider than 24 um, and the ungated registers of such a
# leaf share one delay chain: the last buffer of clkdelay_129 and 130 drove three registers 135 um apart in the
# west strip, the worst clock slew of the routed top (97.6 ps at TT against 60, run top_signoff_2), and eight
# more delay nets spanned 30 to 85 um (read from that run's tree database). So the registers of each last delay
# buffer are split like gated registers, at most 12 within 24 um, and every further group gets a copy of the
# buffer at its centre, fed from the same net.
proc split_delay_nets {prefix limit span} {
  set block [ord::get_db_block]
  set span [expr {$span * [$block getDbUnitsPerMicron]}]
  set copies 0
  foreach buffer [$block getInsts] {
    if {![string match ${prefix}_* [$buffer getName]]} {
      continue
    }
    set sinks [lmap iterm [[[$buffer findITerm Y] getNet] getITerms] {
      expr {[$iterm isInputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]] ? $iterm : [continue]}
    }]
    if {![llength $sinks]} {
      continue
    }
    set groups [split_sinks $sinks $limit $span]
    # The original keeps the first group and moves to its centre: left where it stood, clkdelay_149 drove its one
    # register from 77 um away, 75.3 ps of clock slew at TT (run top_signoff_3)
    $buffer setLocation {*}[centre [lindex $groups 0]]
    set index 0
    foreach group [lrange $groups 1 end] {
      incr index
      add_clock_buffer [$buffer getName]_split$index [[$buffer getMaster] getName] \
        [[$buffer findITerm A] getNet] $group [centre $group]
      incr copies
    }
  }
  return $copies
}
puts "Clock tree: [split_delay_nets clkdelay 12 24.0] delay buffer copies for wide delay nets"
global_connect
detailed_placement
estimate_parasitics -placement

# Early gates delayed to the target
# The builder balances the gates' clock pins only coarsely: the fetch buffers' registers spread from 566 to 643 ps
# at this stage and from 472 to 583 ps once routed, and the earliest of buffers 4 to 7 stood 114 ps before the
# parser registers that they feed in slices 2 and 3, against the 58.8 ps that flat timing allows at a slice
# pin (run top_final_2, flat timing at SS). So each gate copy whose registers' mean arrival is more than 20 ps
# before the target gets up to two BUFx4 ahead of its clock pin, one for each 35 ps short.
proc delay_early_gates {target margin step} {
  set block [ord::get_db_block]
  set late {}
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} {
      continue
    }
    set sinks [lmap iterm [[[$gate findITerm GCLK] getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {![llength $sinks]} {
      continue
    }
    set short [expr {$target - [mean_arrival $sinks]}]
    if {$short > $margin} {
      lappend late [list $gate [expr {min(2, int($short / $step + 0.5))}]]
    }
  }
  set added 0
  foreach entry $late {
    lassign $entry gate count
    set clock_pin [$gate findITerm CLK]
    for {set stage 0} {$stage < $count} {incr stage} {
      add_clock_buffer [$gate getName]_delay$stage BUFx4_ASAP7_75t_R [$clock_pin getNet] [list $clock_pin] \
        [$gate getLocation]
      incr added
    }
  }
  puts "Clock tree: $added delay buffers ahead of [llength $late] gate copies over $margin ps early"
  global_connect
  detailed_placement
  estimate_parasitics -placement
}
delay_early_gates $target 20.0 35.0

# Late gates fed earlier
# The builder also leaves some gate copies late: at the tree stage of run top_final_3 a fetch buffer-2 copy's
# registers came 150 ps after the mean and the collector's quarter-3 response copy's 100 ps, and these were the
# worst pairs of flat timing's port skew (95.4 ps at SS against 58.8) and of sign-off's (60.7 ps). So each gate
# copy whose registers' mean arrival is more than 20 ps after the target gets its clock pin from a BUFx4 fed by
# the tree net (an ungated buffer's output, or the port) that best gives the registers the target, with half
# a ps counted for each um to that net; a feed more than 50 um away gets a second buffer at its end.
proc advance_late_gates {target margin} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  # The trunk's nets are left to the taps
  set feeds [lmap feed [tree_feeds clk] {expr {[string match clk_trunk_* [[lindex $feed 0] getName]] ? [continue] : $feed}}]
  set late {}
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]] || [clock_root [$gate findITerm CLK]] ne "clk"} {
      continue
    }
    set sinks [lmap iterm [[[$gate findITerm GCLK] getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {![llength $sinks]} {
      continue
    }
    set over [expr {[mean_arrival $sinks] - $target}]
    if {$over > $margin} {
      lappend late [list $gate $sinks $over]
    }
  }
  set index 0
  set moves {}
  foreach entry $late {
    lassign $entry gate sinks over
    set clock_pin [$gate findITerm CLK]
    lassign [$gate getLocation] x y
    set wanted [expr {[arrival $clock_pin] - $over}]
    lassign [best_feed $feeds $wanted 35.0 $x $y] net feed_arrival feed_x feed_y
    set name clk_early_$index
    set old_net [$clock_pin getNet]
    add_clock_buffer $name BUFx4_ASAP7_75t_R $net [list $clock_pin] [list $x $y]
    set made [list [$block findInst $name]]
    if {abs($feed_x - $x) + abs($feed_y - $y) > 50.0 * $dbu} {
      add_clock_buffer ${name}_drive BUFx4_ASAP7_75t_R $net [list [[$block findInst $name] findITerm A]] \
        [list $feed_x $feed_y]
      lappend made [$block findInst ${name}_drive]
    }
    lappend moves [list $gate $sinks $over $old_net $made]
    incr index
  }
  global_connect
  detailed_placement
  estimate_parasitics -placement
  # A gate that the new feed made no earlier goes back to its old net
  set kept 0
  set still 0
  foreach move $moves {
    lassign $move gate sinks over old_net made
    set now [expr {[mean_arrival $sinks] - $target}]
    if {$now >= $over - 5.0} {
      set clock_pin [$gate findITerm CLK]
      $clock_pin disconnect
      $clock_pin connect $old_net
      foreach buffer $made {
        set net [[$buffer findITerm Y] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
      }
      set now $over
    } else {
      incr kept
    }
    if {$now > $margin} {
      incr still
    }
  }
  estimate_parasitics -placement
  puts "Clock tree: [llength $late] gate copies over $margin ps late, $kept fed earlier, $still still over"
}
advance_late_gates $target 20.0

# Control clock to the core clock's latency
# Paths between the two clocks are timed as ordinary single-cycle paths, so the small ctl_clk tree gets a
# chain of BUFx8 at its root until its registers meet the core registers.
lassign [register_clock_pins ctl_clk] control_gated control_ungated
set control_pins [concat $control_gated $control_ungated]
set control_port_net [[$block findBTerm ctl_clk] getNet]
set control_roots [lmap iterm [$control_port_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
set count 0
set feed $control_port_net
while {[mean_arrival $control_pins] < $target - 17.0 && $count < 24} {
  set feed [add_clock_buffer ctl_clkdelay_$count BUFx8_ASAP7_75t_R $feed $control_roots [centre $control_roots]]
  incr count
  estimate_parasitics -placement
}
global_connect
detailed_placement
estimate_parasitics -placement
puts [format "Clock tree: %d buffers ahead of the ctl_clk tree, its registers at %.1f ps (mean)" $count \
  [mean_arrival $control_pins]]

# Top registers across a slice's pins
# The slice's per-pin view gives, for each data pin, the earliest and latest clock arrival of the registers behind
# it, counted from the slice's clock pin. Each top register that launches into a slice input or captures from a
# slice output is returned with the pin's figures, once for each pin that it meets.
proc read_slice_ports {file} {
  set ports {}
  set stream [open $file]
  foreach line [split [read $stream] "\n"] {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
      continue
    }
    if {[llength $line] != 5} {
      error "unparsed line in [file tail $file]: $line"
    }
    lappend ports $line
  }
  close $stream
  if {![llength $ports]} {
    error "no pins in [file tail $file]"
  }
  return $ports
}
proc slice_port_registers {slice ports} {
  set found {}
  foreach entry $ports {
    lassign $entry port direction earliest latest
    set pin [get_pins -quiet [$slice getName]/$port]
    if {![llength $pin]} {
      error "no pin [$slice getName]/$port"
    }
    set ends [expr {$direction eq "input" ? [get_fanin -to $pin -startpoints_only -flat] \
      : [get_fanout -from $pin -endpoints_only -flat]}]
    foreach end $ends {
      if {[get_property $end is_port]} {
        continue
      }
      set inst [sta::sta_to_db_inst [$end instance]]
      if {$inst ne "NULL" && [string match SDFH* [[$inst getMaster] getName]]} {
        lappend found [list [$inst findITerm CLK] $earliest $latest]
      }
    }
  }
  return $found
}
# The slice clock pin's arrival that puts every register pair across its pins nearest the limit's middle: each pair
# bounds the pin from below by the top register's arrival less the slice register's latest less the limit, and
# from above by the arrival less the earliest plus the limit
proc slice_pin_wanted {registers limit} {
  set low -1e30
  set high 1e30
  foreach entry $registers {
    lassign $entry clock_pin earliest latest
    set at [arrival $clock_pin]
    set low [expr {max($low, $at - $earliest - $limit)}]
    set high [expr {min($high, $at - $latest + $limit)}]
  }
  list [expr {($low + $high) / 2.0}] [expr {($high - $low) / 2.0}]
}

# Slice pins nearer their wanted arrival
# hang_on_tree keeps the first feed within 15 ps, and the slice pins stood at 357.7, 383.1, 379.0 and 346.8 ps for
# 363.4 to 369.1 wanted (run top_grt_7); routed they spread over 37 ps (338.5 to 375.8 ps at SS). The collector's
# registers that take data from all four slices have only the room that all four pins leave them, and flat timing's
# port skew read 74.1 ps at SS on them (run top_final_4). So a slice pin more than LIMIT ps off is tried on its feed
# and the next COUNT feeds, ranked as hang_on_tree ranks them with its buffer's measured delay, each with a buffer of
# each of MASTERS, and the closest is kept.
proc refine_hang {name iterms wanted feeds count masters limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [[lindex $iterms 0] getAvgXY] found x y
  set buffer [$block findInst $name]
  set driver [$block findInst ${name}_drive]
  set feed_net [[[expr {$driver ne "NULL" ? $driver : $buffer}] findITerm A] getNet]
  set current ""
  foreach feed $feeds {
    if {[lindex $feed 0] eq $feed_net} {
      set current $feed
    }
  }
  if {$current eq ""} {
    error "$name hangs on no tree net"
  }
  set master [[$buffer getMaster] getName]
  set arrived [mean_arrival $iterms]
  set start $arrived
  set best [list $current $master]
  set best_error [expr {abs($arrived - $wanted)}]
  if {$best_error <= $limit} {
    return
  }
  set delay [expr {$arrived - [lindex $current 1]}]
  set ranked {}
  foreach feed $feeds {
    lassign $feed net feed_arrival feed_x feed_y
    if {$net ne $feed_net} {
      set distance [expr {(abs($feed_x - $x) + abs($feed_y - $y)) / double($dbu)}]
      lappend ranked [list [expr {abs($feed_arrival + $delay - $wanted) + 0.5 * $distance}] $feed]
    }
  }
  set choices [concat [list $current] [lmap entry [lrange [lsort -real -index 0 $ranked] 0 [expr {$count - 1}]] {
    lindex $entry 1
  }]]
  set last $best
  foreach feed $choices {
    foreach size $masters {
      $buffer swapMaster [[ord::get_db] findMaster $size]
      set now [feed_buffer $name $size $feed $x $y $iterms]
      set last [list $feed $size]
      if {abs($now - $wanted) < $best_error} {
        set best_error [expr {abs($now - $wanted)}]
        set best $last
        set arrived $now
      }
      if {$best_error <= $limit} {
        break
      }
    }
    if {$best_error <= $limit} {
      break
    }
  }
  lassign $best feed size
  if {$last ne $best} {
    $buffer swapMaster [[ord::get_db] findMaster $size]
    set arrived [feed_buffer $name $size $feed $x $y $iterms]
  }
  puts [format "Clock tree: %s from %.1f to %.1f ps for %.1f wanted, a %s on %s at %.1f ps" $name $start $arrived \
    $wanted $size [[lindex $feed 0] getName] [lindex $feed 1]]
}

# Slices and tables on the tree
# A slice's port registers sit their own insertion delay behind its clock pin (the slice's hand-off figure), and
# flat timing holds each pair of registers across a slice pin within 58.8 ps. The slice's port registers spread
# from port_min to port_max (137.8 to 231.7 ps at SS in the slice's latency view): hung on their mean (199.3), the
# earliest stands 61.5 ps off a top register at the target. Hung on the middle of that range, flat timing's worst
# pairs were still 65 to 95 ps apart at SS (run top_final_3), since the top registers across a pin sit around the
# target and the pin's own registers at one end of the range. So each slice pin is hung where the pairs across its
# own pins, pin by pin, leave the most room (slice_pin_wanted). The tables are clocked with the registers: 50 ps ahead,
# as the slice's banks are, the head table's address paths missed setup by 66 ps after the tree, and its 50 ps
# of input hold is left to repair.
set feeds [tree_feeds clk]
set stream [open $slice_views/dpe_slice_slow.latency]
set slice_view [read $stream]
set slice_latency [expr {([dict get $slice_view port_min] + [dict get $slice_view port_max]) / 2.0}]
close $stream
set slice_ports [read_slice_ports $slice_views/dpe_slice_slow.ports]
set slice_registers [dict create]
foreach iterm $slice_pins {
  set slice [$iterm getInst]
  set registers [slice_port_registers $slice $slice_ports]
  dict set slice_registers [$slice getName] $registers
  lassign [slice_pin_wanted $registers 58.8] wanted room
  puts [format "Clock tree: %s pin wanted at %.1f ps, %.1f ps either side for its %d register pairs (%.1f at the mean)" \
    [$slice getName] $wanted $room [llength $registers] [expr {$target - $slice_latency}]]
  hang_on_tree [$slice getName]_clkbuf BUFx16f_ASAP7_75t_R [list $iterm] $wanted 35.0 $feeds
  refine_hang [$slice getName]_clkbuf [list $iterm] $wanted $feeds 3 \
    {BUFx16f_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx24_ASAP7_75t_R} 4.0
}
foreach iterm $table_pins {
  hang_on_tree [[$iterm getInst] getName]_clkbuf BUFx8_ASAP7_75t_R [list $iterm] $target 40.0 $feeds
}
global_connect
detailed_placement
estimate_parasitics -placement
puts [format "Clock tree: slice pins at %.1f ps (registers %.1f ps behind), tables at %.1f ps (mean)" \
  [mean_arrival $slice_pins] $slice_latency [mean_arrival $table_pins]]

# Port registers to their slice pins
# Flat timing holds each pair of registers across a slice pin within 58.8 ps, and a pin's registers inside the
# slice sit anywhere from 137.8 to 235.4 ps behind its clock pin (the slice's per-pin view at SS). A top register
# at the target met the slice's mean but missed the pins whose registers sit at either end: the credit returns
# (slice register at 235.4 ps) and the core reset (197.2 to 235.4 ps) read 65 to 90 ps at SS (run top_final_3).
# So each top register across a slice pin gets the window that every pin it meets leaves it, a margin inside the
# limit, and the registers early for their window get a BUFx4 chain of their own, fed from their clock net,
# one buffer for each 30 ps short and no more than the window's room. Late registers are counted, not moved.
proc port_windows {slice_pins slice_registers limit margin} {
  set windows [dict create]
  foreach slice_clock $slice_pins {
    set base [arrival $slice_clock]
    foreach entry [dict get $slice_registers [[$slice_clock getInst] getName]] {
      lassign $entry clock_pin earliest latest
      set low [expr {$base + $latest - $limit + $margin}]
      set high [expr {$base + $earliest + $limit - $margin}]
      set name [[$clock_pin getInst] getName]
      if {[dict exists $windows $name]} {
        lassign [dict get $windows $name] old_low old_high
        set low [expr {max($low, $old_low)}]
        set high [expr {min($high, $old_high)}]
      }
      dict set windows $name [list $low $high]
    }
  }
  return $windows
}
proc align_port_registers {slice_pins slice_registers limit margin step} {
  set block [ord::get_db_block]
  set windows [port_windows $slice_pins $slice_registers $limit $margin]
  set nets [dict create]
  set late 0
  set closed 0
  dict for {name window} $windows {
    lassign $window low high
    set clock_pin [[$block findInst $name] findITerm CLK]
    set at [arrival $clock_pin]
    if {$high < $low} {
      incr closed
    } elseif {$at < $low} {
      dict lappend nets [[$clock_pin getNet] getName] [list $clock_pin [expr {$low - $at}] [expr {$high - $at}]]
    } elseif {$at > $high} {
      incr late
    }
  }
  set added 0
  set moved 0
  dict for {net_name entries} $nets {
    # The count that leaves the least miss either side, none if no buffer helps; a chain takes the registers
    # that it brings nearer their window, and the others stay where they are
    set count 0
    set best [tcl::mathfunc::max {*}[lmap entry $entries {lindex $entry 1}]]
    for {set try 1} {$try <= 3} {incr try} {
      set miss 0.0
      foreach entry $entries {
        lassign $entry pin short room
        set miss [expr {max($miss, min($short, max($short - $try * $step, $try * $step - $room)))}]
      }
      if {$miss < $best - 1.0} {
        set best $miss
        set count $try
      }
    }
    if {$count == 0} {
      continue
    }
    set pins {}
    foreach entry $entries {
      lassign $entry pin short room
      if {max($short - $count * $step, $count * $step - $room) < $short} {
        lappend pins $pin
      }
    }
    set feed [$block findNet $net_name]
    for {set stage 0} {$stage < $count} {incr stage} {
      set feed [add_clock_buffer clk_port_$added BUFx4_ASAP7_75t_R $feed $pins [centre $pins]]
      incr added
    }
    incr moved [llength $pins]
  }
  global_connect
  detailed_placement
  estimate_parasitics -placement
  set outside 0
  set worst 0.0
  dict for {name window} $windows {
    lassign $window low high
    set at [arrival [[$block findInst $name] findITerm CLK]]
    if {$at < $low || $at > $high} {
      incr outside
      set worst [expr {max($worst, $low - $at, $at - $high)}]
    }
  }
  puts "Clock tree: [dict size $windows] top registers across slice pins: $moved early ones on $added buffers,\
    $late late, $closed with no window; $outside outside their window after, by up to [format %.1f $worst] ps"
}
# The margin inside the limit was 5 ps until run clean_signoff_1, whose routed flat timing read 61.0 ps at SS
# (limit 58.8) between the control unit's core_reset register and slice 3's u_parse/in_credit behind rst_n: the
# arrivals move between the tree's placement estimate and the routed extraction by more than 5 ps, so 8 ps are kept.
set port_margin 8.0
align_port_registers $slice_pins $slice_registers 58.8 $port_margin 30.0

# Late port registers fed earlier
# The step above can only delay a register. The late ones stayed: at the tree stage of run top_grt_10, 41
# top registers were up to 7.1 ps after their window, and routed, flat timing read 66.2 and 61.5 ps at SS against
# 58.8 between the collector's out_ready registers of slices 2 and 3 (clocked at 509.5 and 510.1 ps) and the slices'
# bank macros behind those pins (443.4 and 448.6 ps; run top_signoff_5). So each ungated late register gets its
# clock pin from a BUFx4 of its own, fed by the tree net that best gives it its window's middle, as late gate copies
# are (advance_late_gates), with a second buffer at a feed more than 50 um away. A register behind a clock gate
# keeps its gate. A register that the new feed made no earlier goes back to its old net.
proc advance_late_port_registers {slice_pins slice_registers limit margin} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set windows [port_windows $slice_pins $slice_registers $limit $margin]
  set feeds [lmap feed [tree_feeds clk] {expr {[string match clk_trunk_* [[lindex $feed 0] getName]] ? [continue] : $feed}}]
  set moves {}
  set gated_late 0
  set gated_worst 0.0
  dict for {name window} $windows {
    lassign $window low high
    set clock_pin [[$block findInst $name] findITerm CLK]
    set at [arrival $clock_pin]
    if {$high < $low || $at <= $high} {
      continue
    }
    if {[gated $clock_pin]} {
      incr gated_late
      set gated_worst [expr {max($gated_worst, $at - $high)}]
      continue
    }
    lassign [[$block findInst $name] getLocation] x y
    set wanted [expr {($low + $high) / 2.0}]
    lassign [best_feed $feeds $wanted 30.0 $x $y] net feed_arrival feed_x feed_y
    set buffer clk_port_early_[llength $moves]
    set old_net [$clock_pin getNet]
    add_clock_buffer $buffer BUFx4_ASAP7_75t_R $net [list $clock_pin] [list $x $y]
    set made [list [$block findInst $buffer]]
    if {abs($feed_x - $x) + abs($feed_y - $y) > 50.0 * $dbu} {
      add_clock_buffer ${buffer}_drive BUFx4_ASAP7_75t_R $net [list [[$block findInst $buffer] findITerm A]] \
        [list $feed_x $feed_y]
      lappend made [$block findInst ${buffer}_drive]
    }
    lappend moves [list $name $clock_pin $at $high $old_net $made]
  }
  global_connect
  detailed_placement
  estimate_parasitics -placement
  set kept 0
  set still 0
  set worst 0.0
  foreach move $moves {
    lassign $move name clock_pin before high old_net made
    set now [arrival $clock_pin]
    if {$now >= $before - 2.0} {
      $clock_pin disconnect
      $clock_pin connect $old_net
      foreach buffer $made {
        set net [[$buffer findITerm Y] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
      }
      set now $before
    } else {
      incr kept
    }
    if {$now > $high} {
      incr still
      set worst [expr {max($worst, $now - $high)}]
    }
  }
  estimate_parasitics -placement
  puts [format "Clock tree: %d ungated late top registers across slice pins, %d fed earlier, %d still late by up to %.1f ps; %d behind clock gates left, late by up to %.1f ps" \
    [llength $moves] $kept $still $worst $gated_late $gated_worst]
}
advance_late_port_registers $slice_pins $slice_registers 58.8 $port_margin
repair_after_tree
