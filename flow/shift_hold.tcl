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
  # the top's own steps (flow/common/top.tcl): the partitions' scan_clk trunk, brought with the top's registers
  # to one target in this mode
  source flow/common/top.tcl
  build_shift_trunk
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
