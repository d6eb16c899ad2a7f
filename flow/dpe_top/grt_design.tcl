# Global route of the top, first session: slew repair on placement parasitics, then the top's own repair step
# With global-route parasitics, every buffer that repair_design makes has the global router route its dirty nets
# again before the buffer is sized (updateDirtyRoutes under Resizer::resizeToTargetSlew, read from stack samples
# of the top's global-route stage): about 6 s a buffer, and the two repairs of the top ran over 4 hours in the
# rebuild at 78113fb. So this session repairs on placement parasitics, and the global-route script, in a session
# of its own from this one's database, repairs on its global routes only what that estimate missed: the estimate
# knows no detour round the slices, and left 269 pins over the slew limit on the global routes, up to 728 ps, on
# nets that the router took 2 times their half perimeter round a slice on M2 to M4 (trial on the tree database of
# top_grt_8's flow). Incremental routes in this session after such a repair stopped with GRT-0228 (edge usage
# 65535, an underflow), and a repair on the routes after a second full route with GRT-0183 (heap underflow in the
# 3D maze), both with layers by resistance; the second session routes without them (the top's settings say why).
source [file join [file dirname [info script]] .. scripts setup.tcl]
source $root/flow/scripts/report.tcl
source $root/flow/scripts/corners.tcl

load_clocked_stage cts {slow fast}

set_global_routing_layer_adjustment M2-$top_signal_layer 0.25
pin_access
global_route -congestion_iterations 50 -verbose {*}$grt_design_route_args
estimate_parasitics -global_routing
report_corners grt_design_first {slow fast}

estimate_parasitics -$grt_design_parasitics
repair_design {*}$grt_design_margins
detailed_placement

# The slice pins to buffer are chosen on the global routes' slews, as before
global_route -congestion_iterations 50 {*}$grt_design_route_args
estimate_parasitics -global_routing
level_repair

write_db $build/grt_design.odb
