# Corners of the stages from the clock tree on
array set corner_tags {slow SS typical TT fast FF}

# Every corner reads the window banks' and tables' typical view, which the SDC derates by 10%. A hardened
# block reads its own view of the corner, named LEVEL_CORNER.lib beside its typical one.
proc read_corner_liberty {corners} {
  global lib_dir macro_libs platform corner_tags
  source $platform/liberty_suppressions.tcl
  define_corners {*}$corners
  foreach corner $corners {
    set tag $corner_tags($corner)
    foreach vt {RVT LVT SLVT} {
      foreach group [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                          OA_${vt}_${tag}_nldm_211120.lib.gz SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
                          SEQ_${vt}_${tag}_nldm_220123.lib] {
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_$group
      }
    }
    foreach lib $macro_libs {
      regsub {_slow\.lib$} $lib "_$corner.lib" lib
      read_liberty -corner $corner $lib
    }
  }
}

# A stage after the tree: propagated clocks, and port delays against the registers' mean arrival
proc load_clocked_stage {stage corners} {
  global build top_signal_layer
  read_db $build/$stage.odb
  read_corner_liberty $corners
  set_parasitics
  set ::clock_tree_built 1
  read_constraints
  set_routing_layers -signal M2-$top_signal_layer -clock M4-$top_signal_layer
}

# Worst setup and hold slack, setup TNS and violating endpoints at each corner, in ps
proc corner_slack {corner} {
  set figures {}
  foreach side {max min} {
    set worst 1e30
    set total 0.0
    set count 0
    foreach path [find_timing_paths -path_delay $side -scenes $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
      set slack [$path slack]
      set worst [expr {min($worst, $slack)}]
      set total [expr {$total + $slack}]
      incr count
    }
    # Nothing fails: the worst over every path group, since each group gives its own worst path
    if {$count == 0} {
      set slacks [lmap path [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -endpoint_path_count 1] {
        $path slack
      }]
      if {![llength $slacks]} {
        error "no $side path at the $corner corner"
      }
      set worst [tcl::mathfunc::min {*}$slacks]
    }
    lappend figures [sta::time_sta_ui $worst] [sta::time_sta_ui $total] $count
  }
  return $figures
}

proc report_corners {stage corners} {
  global build
  set out [open $build/reports/$stage.corners.rpt w]
  foreach corner $corners {
    lassign [corner_slack $corner] wns tns setup_count hold hold_tns hold_count
    set line [format "%-8s setup WNS %7.1f ps TNS %10.1f ps (%d endpoints), hold WNS %7.1f ps TNS %9.1f ps (%d endpoints)" \
      $corner $wns $tns $setup_count $hold $hold_tns $hold_count]
    puts $out $line
    puts "Corner $line"
  }
  close $out
}
