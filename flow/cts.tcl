source flow/common/open.tcl
source flow/common/clock_trunk.tcl

open_stage $out/3_place_dp.odb slow
read_constraints constraints/$level.func.sdc
set_dont_use $dont_use
set_routing_layers -signal M2-$top_routing_layer -clock M2-$top_routing_layer

# The kit's clock estimate is 51 ohm/um. The tree is routed on M5 and above, which has 19.
set_wire_rc -clock -layer M5
set tree_options [list -buf_list $clock_buffers -root_buf $clock_root_buffer -sink_clustering_enable \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter -repair_clock_nets]

set clock_ports {}
foreach clock [all_clocks] {
  lappend clock_ports {*}[get_full_name [get_property $clock sources]]
}
upsize_clock_muxes $clock_ports
if {[info exists partition]} {
  # the designed core_clk trunk to the partitions, and the top's tree below its mux and each clock gate
  set detached [detach_macro_clocks $synth_macros]
  set top_net [build_core_trunk $partition $trunk_buffer $trunk_step]
  set gated {}
  foreach inst [get_cells -hierarchical *] {
    if {![string match ICG* [get_property $inst ref_name]]} continue
    lappend gated [get_full_name [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]]]
  }
  clock_tree_synthesis {*}$tree_options -clk_nets [concat [$top_net getName] $gated]
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  attach_macro_clocks $detached $macro_clock_offset $macro_clock_buffer
} else {
  clock_tree_synthesis {*}$tree_options
}
set_propagated_clock [all_clocks]
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_clock_skew -digits 1 > $out/reports/4_1_cts_skew.txt
report_clock_latency -digits 1 > $out/reports/4_1_cts_latency.txt
save_stage $out/4_1_cts.odb
