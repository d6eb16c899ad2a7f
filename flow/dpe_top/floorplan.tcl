# Top floorplan
source [file join [file dirname [info script]] .. scripts setup.tcl]
source $root/flow/scripts/report.tcl

read_physical
read_slow_liberty
read_verilog $build/synth.v
link_design dpe_top
set_parasitics
read_constraints
report_stage synth

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Outline from the slice and the strips around the array
# The west strip holds the fetch beside the west pins, the east strip the intake, the collector and the tables,
# and the north and south strips the 128-bit streams between the strips and the slices.
set slice_master [$db findMaster dpe_slice]
set slice_width [expr {[$slice_master getWidth] / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]
# Every bit of the 512-bit read data runs both north and south from its west pin, so the west strip must hold
# about 512 vertical wires. At the plan's 8 um it held about 380 and the first global route did not converge
# (run top_grt_1).
# The north and south strips are sized for an outline of about 1.4:1 within the area goal. At 22 um the east
# strip had to be 52.6 um and the die came to 1.52:1 (run top_signoff_1).
set west_strip 18.0
set north_strip 26.0
set south_strip 26.0
set channel 8.0
set die_height [expr {0.540 * ceil(($south_strip + 2 * $slice_height + $channel + $north_strip) / 0.540)}]

# The east strip is sized from the units that must sit beside the east pins, the intake and the collector,
# at the slices' utilization, plus the tables' column. The collector's streams come out of the slices' north
# and south edges, so those units also take the north and south strips over the eastern half of the east
# column's slices. The planned 25 um is the least the strip gets.
set east_area 0.0
foreach inst [$block getInsts] {
  if {[regexp {^u_(intake|collect)/} [$inst getName]] && ![[$inst getMaster] isBlock]} {
    set name [[$inst getMaster] getName]
    regsub {^DFFHQNx([123])_} $name {SDFHx\1_} name
    set master [$db findMaster $name]
    set east_area [expr {$east_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
# The tables stand 4.32 um east of the eastern slices, a routing channel with no rows: at their 2 um halo, the
# 1.9 um left between them held two repair buffers' nets that the router led into the slice's outline, one short
# on M6 left after 64 passes (run top_final_2).
set table_channel 4.32
set table_column [expr {[[$db findMaster fakeram7_256x34] getWidth] / double($dbu) + $table_channel + 2.0}]
set corner_room [expr {($north_strip + $south_strip) * $slice_width / 2.0}]
set east_strip [expr {max(25.0, ($east_area / 0.48 - $corner_room) / $die_height + $table_column)}]
puts [format "Floorplan: intake and collector %.1f um2, east strip %.2f um" $east_area $east_strip]
set die_width [expr {0.432 * ceil(($west_strip + 2 * $slice_width + $channel + $east_strip) / 0.432)}]
set margin 0.540
puts [format "Floorplan: slice %.3f x %.3f um, die %.3f x %.3f um" $slice_width $slice_height $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform/openRoad/make_tracks.tcl

# Slices
# The north row faces its pins north (R0), the south row is mirrored (MX) to face south, so no stream crosses
# the channel between the rows. Origins sit on a 0.432 um grid in x, common to the sites and the M5 tracks.
proc snap {value step} {
  return [expr {$step * round($value / $step)}]
}
set slices [lsort -dictionary [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "dpe_slice" ? [$inst getName] : [continue]}
}]]
if {[llength $slices] != 4} {
  error "expected 4 slices, found [llength $slices]"
}
set west_column [snap $west_strip 0.432]
set east_column [snap [expr {$west_strip + $slice_width + $channel}] 0.432]
set south_row [snap $south_strip 0.540]
set north_row [snap [expr {$south_strip + $slice_height + $channel}] 0.540]
foreach name $slices location [list [list $west_column $north_row] [list $east_column $north_row] \
                                     [list $west_column $south_row] [list $east_column $south_row]] \
        orientation {R0 R0 MX MX} {
  place_macro -macro_name $name -location $location -orientation $orientation
}

# Channels
# The channels between the slices are kept for wires. Cells that global placement put there talked to both
# strips, and their wires ran over the slices, where only M7 is left (run top_grt_2). The blockages are soft,
# so that legalization can still use the channels for buffers that repair drops over the slices.
foreach box [list \
    [list [expr {$west_column + $slice_width}] $south_row $east_column [expr {$north_row + $slice_height}]] \
    [list $west_column [expr {$south_row + $slice_height}] [expr {$east_column + $slice_width}] $north_row]] {
  lassign [lmap value $box {expr {round($value * $dbu)}}] x0 y0 x1 y1
  [odb::dbBlockage_create $block $x0 $y0 $x1 $y1] setSoft
}

# Tables
# They stand against the east column's slices, pins facing east into the intake and the control logic. The
# free list sits north of the two pending-miss tables, towards the control unit under the AXI4-Lite pins.
set halo 2.0
set tables {}
foreach master {fakeram7_256x34 fakeram7_256x34 fakeram7_256x32} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [$inst getName] ni $tables} {
      lappend tables [$inst getName]
      break
    }
  }
}
if {[llength $tables] != 3} {
  error "expected 3 tables, found [llength $tables]"
}
set table_height 42.0
set table_gap [expr {2 * $halo}]
set table_x [snap [expr {$east_column + $slice_width + $table_channel}] 0.432]
set table_y [snap [expr {($die_height - 3 * $table_height - 2 * $table_gap) / 2.0}] 0.540]
foreach name $tables {
  place_macro -macro_name $name -location [list $table_x $table_y] -orientation MY
  set table_y [snap [expr {$table_y + $table_height + $table_gap}] 0.540]
}

# Pins
# Each edge takes its ports in data-flow order, spread evenly from end to end.
proc port_names {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]] && [$bterm getSigType] ni {POWER GROUND}} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}
set edge_placed {}
proc place_edge {edge layer groups} {
  global die_width die_height edge_placed
  set names {}
  foreach group $groups {
    foreach name [port_names $group] {
      if {$name ni $edge_placed && $name ni $names} {
        lappend names $name
      }
    }
  }
  lappend edge_placed {*}$names
  set length [expr {$edge in {north south} ? $die_width : $die_height}]
  set pitch [expr {($length - 4.0) / [llength $names]}]
  set position [expr {2.0 + $pitch / 2.0}]
  # One track wide across the wire's direction: the deck allows no even multiple of the least width there
  set size [expr {$layer eq "M4" ? {0.192 0.024} : {0.024 0.192}}]
  foreach name $names {
    switch $edge {
      north {set location [list [snap $position 0.048] $die_height]}
      south {set location [list [snap $position 0.048] 0]}
      west {set location [list 0 [snap [expr {$die_height - $position}] 0.048]]}
      east {set location [list $die_width [snap [expr {$die_height - $position}] 0.048]]}
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $pitch}]
  }
  return [llength $names]
}

# West, north to south: requests, then read data with its tags
set placed [place_edge west M4 {cpg_req_* cpg_rd_valid cpg_rd_ready cpg_rd_slot* cpg_rd_sub* cpg_rd_last cpg_rd_bytes*
                                cpg_rd_err cpg_rd_data*}]
# East, north to south: responses, host reads by the pending-miss tables, frame writes
incr placed [place_edge east M4 {hrsp_* hreq_* fw_*}]
# South, west to east: the south row's scan chains, which from the north edge ran across the slices
set south_scan {}
foreach chain [lsort -integer [lmap name [port_names {scan_in*}] {regsub {scan_in\[(\d+)\]} $name {\1}}]] {
  if {$chain >= 20 && $chain < 40} {
    lappend south_scan "scan_in\\\[$chain\\\]" "scan_out\\\[$chain\\\]"
  }
}
incr placed [place_edge south M5 $south_scan]
# North, west to east: scan over the slices, clocks and resets in the middle, AXI4-Lite above the control unit
incr placed [place_edge north M5 {scan_en scan_in* scan_out* clk ctl_clk rst_n ctl_rst_n axil_*}]
if {$placed != [llength [port_names *]]} {
  error "[expr {[llength [port_names *]] - $placed}] ports without an edge"
}

# Taps, with rows cut around the slices and tables
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo

# Row slivers in the tables' channel
# The halos leave 0.432 um of rows between the eastern slices and the tables, room for taps and no logic. They
# are taken out with their taps, so that the channel holds only wires.
set slivers 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box dx] >= 1.0 * $dbu} {
    continue
  }
  foreach inst [$block getInsts] {
    set cell [$inst getBBox]
    if {[$cell xMin] >= [$box xMin] && [$cell xMax] <= [$box xMax] && [$cell yMin] >= [$box yMin] && [$cell yMax] <= [$box yMax]} {
      odb::dbInst_destroy $inst
    }
  }
  odb::dbRow_destroy $row
  incr slivers
}
puts "Floorplan: $slivers row slivers under 1 um taken out"

repair_tie_fanout -separation 1 [get_lib_pins */TIELOx1_ASAP7_75t_R/L]
repair_tie_fanout -separation 1 [get_lib_pins */TIEHIx1_ASAP7_75t_R/H]
remove_buffers
report_stage floorplan

write_db $build/floorplan.odb
