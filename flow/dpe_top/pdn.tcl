# Top power grid
source [file join [file dirname [info script]] .. scripts setup.tcl]

load_stage scan

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The top is fed from the bump grid on M9
# In sign-off's analysis each slice draws its current at the middle of its M6 strap pins, so the drop is set
# by the M7 straps next to those points and by the M8 and M9 mesh above them. With M7 at 10.8 um and M8 and M9
# at 21.6 um the top dropped 6.70% against 2% (run top_signoff_1). A trial with the slices' power alone read
# 4.85% on that grid, 1.51% with M7 at 5.4 um, 0.544 um wide, and M8 and M9 at 5.4 um, 2 um wide (the LEF's
# and the deck's widest), and 1.30% with M7 0.8 um wide. The deck allows M7 at most 0.64 um wide (M7.W.2), and
# only in odd multiples of its least width (M7.W.3), so M7 takes 0.608 um. M7 is the only signal layer over the
# slices, and its straps take a quarter of it.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.608 -spacing 0.128 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 0.4 -pitch 5.4 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 0.4 -pitch 5.4 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Via pitches that the DRC deck accepts: pdngen's default V6 and V8 arrays break its spacing rules
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Slices: their M6 strap pins are joined from the M7 straps that cross them
define_pdn_grid -name slices -voltage_domains CORE -macro -cells dpe_slice -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

# Tables: their M4 rails are joined from the M5 straps that cross them
define_pdn_grid -name tables -voltage_domains CORE -macro -cells {fakeram7_256x34 fakeram7_256x32} \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid tables -layers {M4 M5}

pdngen

set open {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
if {[llength $open] > 0} {
  error "supply pins left open: [lrange $open 0 20]"
}

write_db $build/pdn.odb
