source flow/common/open.tcl
source flow/common/clock_mux.tcl
source flow/common/scan.tcl

open_stage $out/3_place_dp.odb slow
read_constraints constraints/$level.func.sdc
set_dont_use $dont_use
set_level_routing_layers

# The kit's clock estimate is 51 ohm/um. Both levels route the tree on M5 and above (clock_layers), which has 19.
set_wire_rc -clock -layer M5
set tree_options [list -buf_list $clock_buffers -root_buf $clock_root_buffer -sink_clustering_enable \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter -repair_clock_nets]

set clock_ports {}
foreach clock [all_clocks] {
  lappend clock_ports {*}[get_full_name [get_property $clock sources]]
}
upsize_clock_muxes $clock_ports
if {[info exists partition]} {
  # the top's own steps (flow/common/top.tcl): tie cells, its tree, the trunk, the SRAM clock offsets
  source flow/common/top.tcl
  build_top_tree $tree_options
} else {
  # the partition's own steps (flow/common/port_tree.tcl): the mux at the clock pin, a short tree root
  source flow/common/port_tree.tcl
  build_port_tree $tree_options
}
set_propagated_clock [all_clocks]
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_clock_skew -digits 1 > $out/reports/4_1_cts_skew.txt
report_clock_latency -digits 1 > $out/reports/4_1_cts_latency.txt
save_stage $out/4_1_cts.odb
