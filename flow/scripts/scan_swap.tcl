# Scan flop swap
source [file join [file dirname [info script]] setup.tcl]

load_stage floorplan
set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# Each DFFHQNx1-3 becomes the SDFHx1-3 of its Vt. ASAP7's scan flops have only QN, like the flops that synthesis
# maps to, so D, CLK and QN carry over and the chains invert at every flop. SI stays open until stitching.
set swapped 0
set left {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
    if {[regexp {^(DFF|DHL|DLL|ASYNC)} $master_name]} {
      lappend left "[$inst getName] ($master_name)"
    }
    continue
  }
  set name [$inst getName]
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

puts "Scan swap: $swapped flops replaced"
if {[llength $left] > 0} {
  error "sequential cells without a scan twin: [join $left {, }]"
}

write_db $build/scan.odb
