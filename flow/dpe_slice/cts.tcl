# Slice clock tree, then setup and hold repair
source [file join [file dirname [info script]] .. scripts setup.tcl]
source $root/flow/scripts/report.tcl
source $root/flow/scripts/corners.tcl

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

# Window bank clock pins off the net
# The tree builder would give the banks a macro tree of their own, balanced only coarsely against the
# registers. We take their rclk and wclk pins off the clock net here and hang them on the register tree below.
set bank_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne $clock_net} {
      error "[$inst getName]/$pin is not on the clock net"
    }
    $iterm disconnect
    lappend bank_pins $iterm
  }
}
puts "Clock tree: [llength $bank_pins] bank clock pins taken off [$clock_net getName]"

# Clock gates split by location
# The tree builder gives a gated net a subtree of its own, two buffer levels even for eight registers, and
# then reaches the gate's clock pin 200 ps before the registers, which the enable loses from its cycle. So
# every gate is cloned until no copy clocks more than 24 registers, which an ICGx4 drives straight, and the
# tree below is built for the root net alone. A gate's registers are split in halves across the longer side
# of their box, and each copy stands at the centre of its registers. Equivalence proves the copies as enables.
set gate_limit 24
proc split_sinks {sinks limit} {
  if {[llength $sinks] <= $limit} {
    return [list $sinks]
  }
  set xs [lmap iterm $sinks {lindex [[$iterm getInst] getLocation] 0}]
  set ys [lmap iterm $sinks {lindex [[$iterm getInst] getLocation] 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -command [list apply {{axis a b} {
    expr {[lindex [[$a getInst] getLocation] $axis] - [lindex [[$b getInst] getLocation] $axis]}
  }} $axis] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [split_sinks [lrange $sorted $half end] $limit]]
}
set clones 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  $gate swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks [lmap iterm [$gated_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set groups [split_sinks $sinks $gate_limit]
  set index 0
  foreach group [lrange $groups 1 end] {
    incr index
    set name [$gate getName]_split$index
    set clone [odb::dbInst_create $block [$gate getMaster] $name]
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block ${name}_gclk]
    $net setSigType CLOCK
    [$clone findITerm GCLK] connect $net
    set x 0
    set y 0
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $net
      lassign [[$iterm getInst] getLocation] sink_x sink_y
      incr x $sink_x
      incr y $sink_y
    }
    $clone setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $clone setPlacementStatus PLACED
    incr clones
  }
  # The original gate moves to the centre of the registers it keeps
  set x 0
  set y 0
  foreach iterm [lindex $groups 0] {
    lassign [[$iterm getInst] getLocation] sink_x sink_y
    incr x $sink_x
    incr y $sink_y
  }
  $gate setLocation [expr {$x / [llength [lindex $groups 0]]}] [expr {$y / [llength [lindex $groups 0]]}]
}
puts "Clock tree: $clones clock gate copies for at most $gate_limit registers each"
global_connect
detailed_placement

# Tree
# Clock wires are estimated on M5, where the tree is routed, instead of the platform's average of all layers.
# Buffers are RVT, and the root buffer drives the trunk from the north-edge pin. The gates' clock pins and the
# ungated registers are the sinks, and the builder's latency balancing evens the two out. Dummy loads are left
# out because the builder finds no master for its dummy inverter with two corners loaded (CTS-0118).
set_wire_rc -clock -layer M5
clock_tree_synthesis -clk_nets clk -root_buf BUFx16f_ASAP7_75t_R \
  -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40 \
  -dont_use_dummy_load -repair_clock_nets
estimate_parasitics -placement

# Bank clocks on the register tree
# A bank pair gets one buffer of its own in its gap, fed from the net that feeds the nearest ungated leaf
# buffer, so the banks take the registers' latency with one buffer level like theirs.
proc is_leaf_buffer {inst} {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    return 0
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}
proc gated {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      return 0
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return 0
    }
    if {[string match ICG* [[[$driver getInst] getMaster] getName]]} {
      return 1
    }
    set iterm [[$driver getInst] findITerm A]
    if {$iterm eq "NULL"} {
      return 0
    }
  }
  return 0
}
set leaves {}
foreach inst [$block getInsts] {
  set input [$inst findITerm A]
  if {[is_leaf_buffer $inst] && [clock_root $input] eq "clk" && ![gated $input]} {
    lappend leaves $inst
  }
}
puts "Clock tree: [llength $leaves] ungated leaf buffers"

set pairs [dict create]
foreach iterm $bank_pins {
  regexp {g_bank\\?\[(\d+)\\?\]} [[$iterm getInst] getName] -> bank
  dict lappend pairs [expr {$bank / 2}] $iterm
}
dict for {pair iterms} $pairs {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set x [expr {$x + $pin_x / [llength $iterms]}]
    set y [expr {$y + $pin_y / [llength $iterms]}]
  }
  set nearest ""
  set best 1e30
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $leaf
    }
  }
  set feed [[$nearest findITerm A] getNet]
  set name bank_pair${pair}_clkbuf
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx8_ASAP7_75t_R] $name]
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $feed
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  puts [format "Clock tree: bank pair %d on %s beside %s, %.1f um away" $pair [$feed getName] [$nearest getName] \
    [expr {$best / double($dbu)}]]
}
global_connect
detailed_placement
estimate_parasitics -placement

# Constraints again, now against the built tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_skew
report_corners cts_tree {slow fast}

# Setup at the slow corner, then hold at the fast one
# Hold keeps 15 ps in hand: flat timing reads 4 to 6 ps worse inside a block, and routing moves it again.
repair_timing -setup -repair_tns 100 -verbose
detailed_placement
estimate_parasitics -placement
repair_timing -hold -hold_margin 15 -verbose
detailed_placement
optimize_mirroring
estimate_parasitics -placement
global_connect

set violations [check_placement -verbose]
if {$violations > 0} {
  error "$violations placement violations"
}
report_clock_skew
report_clock_latency
report_stage cts
report_corners cts {slow fast}

write_db $build/cts.odb
