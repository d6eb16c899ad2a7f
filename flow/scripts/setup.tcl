# Shared setup of the placement stages
set root [file normalize [file join [file dirname [info script]] .. ..]]
set level $::env(LEVEL)
set build $root/build/$level
set platform $root/build/platform/asap7
set lib_dir $platform/lib/NLDM
set vts {R L SL}
file mkdir $build/reports

source $root/flow/$level/settings.tcl

# Physical views
proc read_physical {} {
  global platform vts macro_lefs
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $vts {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach lef $macro_lefs {
    read_lef $lef
  }
}

# Slow corner only, the corner that placement repairs
proc read_slow_liberty {} {
  global lib_dir vts macro_libs platform
  source $platform/liberty_suppressions.tcl
  foreach vt {RVT LVT SLVT} {
    foreach group {AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz
                   OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz
                   SEQ_${vt}_SS_nldm_220123.lib} {
      read_liberty $lib_dir/asap7sc7p5t_[subst $group]
    }
  }
  foreach lib $macro_libs {
    read_liberty $lib
  }
}

proc set_parasitics {} {
  global platform
  source $platform/setRC.tcl
  # The platform leaves M8 and M9 without resistance, so take the extraction rules' values
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# Constraints, with their OCV derates, and the cells that placement must not pick
proc read_constraints {} {
  global sdc_file
  read_sdc $sdc_file
  # scan_en moves only between shift and capture, at the shift clock, and sign-off holds it constant in every mode.
  # Its setup paths at the functional clock are not real, so we keep them out of placement and repair. Hold stays.
  set_false_path -setup -from [get_ports scan_en]
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
}

proc load_stage {stage} {
  global build top_signal_layer
  read_db $build/$stage.odb
  read_slow_liberty
  set_parasitics
  read_constraints
  set_routing_layers -signal M2-$top_signal_layer -clock M4-$top_signal_layer
  set_global_routing_layer_adjustment M2-$top_signal_layer 0.25
}

# Clock domain of a flop: walk back from its clock pin through clock gates, buffers and inverters to a port
proc clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}
