source flow/common/open.tcl
source flow/common/report.tcl

open_corners $out/4_2_repair.odb {slow fast} shift
set ::clock_tree_built 1
read_shift_constraints
set_propagated_clock [all_clocks]
set_dont_use $dont_use
set_level_routing_layers
set_wire_rc -clock -layer M5
estimate_parasitics -placement

if {[info exists partition]} {
  source flow/common/top.tcl
  # the partitions' scan_clk pins on a trunk of their own, brought to the top's registers in this mode
  create_trunk_rule
  build_partition_trunk $partition scan_clk clock_scan $top_trunk_buffer $top_trunk_step -2.0
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set target [register_mean_arrival median]
  puts [format "clock: shift-mode registers' median arrival %.1f ps, mean %.1f ps" $target [register_mean_arrival]]
  if {[catch {balance_taps $partition {} clock_scan $partition_shift_latency $delay_buffer $target} message]} {
    puts $::errorInfo
    error $message
  }
  detailed_placement
  estimate_parasitics -placement
}

# In shift mode every flop runs on scan_clk through its domain's clock mux, so the paths between the
# functional domains, which the functional constraints leave without a hold check, meet a hold check here,
# as do the ports against scan_clk.
if {$repair_hold} {
  advance_scan_inputs $scan_input_hold_margin
  repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
  detailed_placement
}
check_placement -verbose
global_connect
check_supplies

estimate_parasitics -placement
report_worst_hold $out/reports/4_cts_shift_hold.txt
save_stage $out/4_cts.odb
