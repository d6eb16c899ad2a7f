# Scan stitching by location
set block [ord::get_db_block]
set chain_limit 500

set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_port [clock_root [$inst findITerm CLK]]
  if {$clock_port eq ""} {
    error "scan flop [$inst getName] has no clock port behind it"
  }
  dict lappend domains $clock_port $inst
}

# Chain ports: the scan_in bits that the RTL leaves unread, in index order. The others feed a block's chains.
set chain_ports {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> bit]} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
    lappend chain_ports $bit
  }
}
set chain_ports [lsort -integer $chain_ports]
set chain_count [llength $chain_ports]

# Chains per domain: each domain gets what its size needs, and the spare chains go to the largest one
set needed [dict create]
set total 0
dict for {clock_port flops} $domains {
  dict set needed $clock_port [expr {int(ceil([llength $flops] / double($chain_limit)))}]
  incr total [dict get $needed $clock_port]
}
if {$total > $chain_count} {
  set tally [lmap {clock_port flops} $domains {format "%s %d flops" $clock_port [llength $flops]}]
  error "scan: $total chains of at most $chain_limit flops needed ([join $tally {, }]), the level has $chain_count free scan ports"
}
set largest ""
dict for {clock_port flops} $domains {
  if {$largest eq "" || [llength $flops] > [llength [dict get $domains $largest]]} {
    set largest $clock_port
  }
}
dict incr needed $largest [expr {$chain_count - $total}]

proc flop_x {inst} {
  return [lindex [$inst getLocation] 0]
}
proc flop_y {inst} {
  return [lindex [$inst getLocation] 1]
}

# Order by location
# A domain is cut into vertical bands with equal flop counts, one band a chain. Each chain runs down the
# west half of its band and back up the east half, so both ends sit near the north edge, where the scan pins are.
proc is_first_sync_stage {inst} {
  return [string match *meta* [$inst getName]]
}
set chains {}
dict for {clock_port flops} $domains {
  set count [dict get $needed $clock_port]
  set flops [lsort -integer -command {apply {{a b} {expr {[flop_x $a] - [flop_x $b]}}}} $flops]
  set size [llength $flops]
  for {set band 0} {$band < $count} {incr band} {
    set first [expr {$band * $size / $count}]
    set last [expr {($band + 1) * $size / $count - 1}]
    set members [lrange $flops $first $last]
    set half [expr {[llength $members] / 2}]
    set down [lsort -integer -decreasing -command {apply {{a b} {expr {[flop_y $a] - [flop_y $b]}}}} [lrange $members 0 [expr {$half - 1}]]]
    set up [lsort -integer -command {apply {{a b} {expr {[flop_y $a] - [flop_y $b]}}}} [lrange $members $half end]]
    set chain [concat $down $up]
    # A chain must not end on a synchronizer's first stage, so move such a flop to the front
    while {[is_first_sync_stage [lindex $chain end]]} {
      set chain [linsert [lrange $chain 0 end-1] 0 [lindex $chain end]]
    }
    if {[llength $chain] > $chain_limit} {
      error "chain of [llength $chain] flops in domain $clock_port"
    }
    lappend chains [list $clock_port $chain]
  }
}

# Chains take the scan ports from west to east in the order of their bands
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}
foreach entry $chains index $chain_ports {
  lassign $entry clock_port chain
  set previous [port_net $block "scan_in\[$index\]"]
  foreach flop $chain {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_scan"]
      [$flop findITerm QN] connect $previous
    }
  }

  # The RTL ties scan_out low, so the port leaves the tie net for the last flop's output
  set out [$block findBTerm "scan_out\[$index\]"]
  set tie_net [$out getNet]
  $out disconnect
  $out connect $previous
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] <= 1 && [llength [$tie_net getBTerms]] == 0} {
    foreach iterm [$tie_net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $tie_net
  }
  puts [format "Scan chain %2d: %-8s %4d flops" $index $clock_port [llength $chain]]
}
