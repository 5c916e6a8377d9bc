source flow/common/open.tcl
source flow/common/report.tcl

# Shift-mode hold repaired again on global-route parasitics. Repaired on placement parasitics alone, the
# partition's functional inputs into the receive path's gated leaf lost up to 32 ps to routing in shift mode
# and missed hold at sign-off even with a 20 ps margin (runs/fcb_port_route.rst).
open_corners $out/5_1_grt_func.odb {slow fast} shift
if {![info exists shift_hold_at_grt] || !$shift_hold_at_grt} {
  puts "route: no shift-mode repair at global routing at this level"
  save_stage $out/5_1_grt.odb
  exit
}
set ::clock_tree_built 1
read_shift_constraints
set_propagated_clock [all_clocks]
set_dont_use $dont_use

set_level_routing_layers
set_global_routing_layer_adjustment M2-$top_routing_layer $route_adjustment
tee -quiet -variable log [list global_route -congestion_iterations $route_iterations -allow_congestion -verbose]
set total [regexp -inline -line {^Total\s.*$} $log]
puts "route: $total"
if {![regexp {(\d+)\s*$} [lindex $total 0] -> overflow] || $overflow > 0} {
  error "global route left overflow: $total"
}
estimate_parasitics -global_routing

advance_scan_inputs $scan_input_hold_margin
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_worst_hold $out/reports/5_1_grt_shift_hold.txt
save_stage $out/5_1_grt.odb
