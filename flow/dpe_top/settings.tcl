# Top settings
set slice_views $root/build/dpe_slice/views
set macro_lefs [list $platform/lef/fakeram7_256x34.lef $platform/lef/fakeram7_256x32.lef $slice_views/dpe_slice.lef]
set macro_libs [list $lib_dir/fakeram7_256x34.lib $lib_dir/fakeram7_256x32.lib $slice_views/dpe_slice_slow.lib]

set sdc_file $root/constraints/dpe_top.place.sdc

set top_signal_layer M7
set place_density 0.55

# Global-route repair
# Slew is repaired to 20% inside the limit: the detailed routes came out longer than their global-route estimate,
# and the routed top broke 0.32 ns on 181 pins, up to 0.4127 ns (run top_signoff_1). Hold keeps 25 ps in hand,
# since the scan links in the fetch lost 10 ps from global route to extraction there.
# In run top_signoff_4 the misses were 2-pin and 5-pin nets of 153 to 207 um (half perimeter) that routing made
# longer than global route had them, up to 0.3822 ns at SS, and the scan-enable nets of the collector's clock gates,
# up to 94 SE pins on one BUFx24 (0.337 ns at FF). So the margin is 30%, and level_repair cuts fanout at 32. Cutting
# wires at 100 or 150 um stopped global route's incremental update with GRT-0183 (heap underflow in the 3D maze) in
# trials on the tree stage of run top_grt_8.
set grt_design_margins {-slew_margin 30 -cap_margin 10}
set grt_hold_margin 25
# Slew repair reads placement parasitics first, in a global-route session of its own (grt_design.tcl says why)
set grt_design_parasitics placement

# Global route
# Layers by resistance in the first session (grt_design.tcl), for the critical nets: the router otherwise left the
# long nets across the die on the thin lower layers. On the tree stage's database of run top_grt_7, its first
# global route read setup at SS -437.5 ps on 1,552 endpoints before repair, and -54.2 ps on 311 with
# resistance-aware layers (trial in run record top_grt_8).
# The second session (the global-route script) routes without them. With them, each buffer of its repair on the
# global routes cost about 6 s in the router's update of its dirty nets (the 3D maze), and on the first session's
# database the update stopped with GRT-0183 (heap underflow in the 3D maze, fixed after the OpenROAD version
# installed here). Without them, on the same database, that repair made 848 buffers in 4 minutes and setup repair
# reached +25.3 ps at SS from -481.6 ps (run record top_grt_9).
set grt_design_route_args {-resistance_aware}
set grt_route_args {}

# Slice inputs
# The slice's Liberty view gives its inputs scalar setup and hold, so the top sees no cost in a slow slew at a
# slice pin, while the slice was closed with a BUFx4 on every input. Flat timing read setup 53 ps short at SS on
# slice inputs with 0.3 to 0.4 ns of slew (run top_final_1). So every data input of a slice whose slew is over
# a limit gets a BUFx4 of its own beside the pin, which drives the pin as the slice's constraints do.
# The limit was 100 ps until run clean_signoff_1, where flat timing still read setup -18.3 ps at SS on slice 1's
# parser behind in_data[109]: its routed slew was 93.8 ps, under the limit, and the first cell inside the slice
# took 69.9 ps after it, while the model's scalar setup there (20.0 ps) holds only for a BUFx4's slew; the path
# needs about 54 ps at most. The limit is now 40 ps on the global routes, which leaves room for the 30% that
# detailed routes add to a slew (the global-route margins below say where that figure comes from).
# insert_buffer crashes in this hierarchical database (signal 11 in makeNewInstName), so the buffers are made in odb.
# They are made outside any incremental global route, and the global-route script routes the design again in full
# after this step, since the slew repair here reads placement parasitics (grt_design_parasitics above).
proc level_repair {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
  set limit 40.0
  set count 0
  foreach pin [get_pins u_slice*/*] {
    if {[get_property $pin direction] ne "input" || [regexp {/(clk|scan_en)$} [get_full_name $pin]]} {
      continue
    }
    if {[get_property $pin slew_max] <= $limit} {
      continue
    }
    set iterm [$block findITerm [get_full_name $pin]]
    set feed [$iterm getNet]
    lassign [$iterm getAvgXY] found x y
    set buffer [odb::dbInst_create $block $master slice_input_buffer_$count]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $feed
    set net [odb::dbNet_create $block slice_input_buffer_${count}_net]
    [$buffer findITerm Y] connect $net
    $iterm disconnect
    $iterm connect $net
    incr count
  }
  puts "Slice inputs: $count buffers at pins over [format %.0f $limit] ps"
  # The slice's Liberty view states no slew limit at its inputs, so repair_design left the nets into them as
  # long as placement made them: up to 255 um, whose slew at the new buffers' inputs read 790 ps at global
  # route and 851 ps at sign-off (run top_final_2). With the buffers in place their nets are repaired again.
  global grt_design_margins
  estimate_parasitics -$::grt_design_parasitics
  set_max_fanout 32 [current_design]
  repair_design {*}$grt_design_margins
  detailed_placement
}
