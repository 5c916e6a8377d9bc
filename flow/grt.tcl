source flow/common/open.tcl
source flow/common/report.tcl

open_corners $out/4_cts.odb {slow fast}
set ::clock_tree_built 1
read_constraints constraints/$level.func.sdc
set_propagated_clock [all_clocks]
set_dont_use $dont_use

# global route
set_level_routing_layers
if {[info exists partition]} {
  source flow/common/top.tcl
  block_partition_edges $partition $partition_edge_strip
}
set_global_routing_layer_adjustment M2-$top_routing_layer $route_adjustment
tee -quiet -variable log [list global_route -congestion_iterations $route_iterations -allow_congestion \
  -congestion_report_file $out/reports/5_1_grt_congestion.rpt -verbose]
set total [regexp -inline -line {^Total\s.*$} $log]
puts "route: $total"

# Detailed routing starts only from a global route without overflow; with overflow the database and the
# congestion picture are kept for the next floorplan or placement change.
if {![regexp {(\d+)\s*$} [lindex $total 0] -> overflow] || $overflow > 0} {
  save_stage $out/5_1_grt_congested.odb
  save_image -width 1200 -display_option {Nets/* false} -display_option [list "Heat Maps/Routing Congestion" true] \
    runs/${level}_grt_congestion.png
  error "global route left overflow: $total"
}
estimate_parasitics -global_routing

# repair against the routed estimate, setup then hold; cells that legalization moves are routed again
repair_design -slew_margin $slew_margin
repair_timing -setup -repair_tns 100 -max_passes 10000
if {$repair_hold} {
  unset_case_analysis [get_ports scan_en]
  advance_scan_inputs $scan_input_hold_margin
  repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
  set_case_analysis 0 [get_ports scan_en]
}
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/reports/5_1_grt_congestion_final.rpt
check_placement -verbose
global_connect

# the kit has no antenna rules, so this finds nothing today; it stays for a kit that has them
repair_antennas -iterations 5 -ratio_margin 30
check_antennas

estimate_parasitics -global_routing
check_constrained $out/reports/5_1_grt_check_setup.txt $inputs_without_delay
report_clock_timing $out/reports/5_1_grt.txt
report_worst_hold $out/reports/5_1_grt_hold.txt
save_stage $out/5_1_grt_func.odb
