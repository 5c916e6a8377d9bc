source flow/common/open.tcl

set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set final [expr {![info exists ::env(FLOW_TO)] || $::env(FLOW_TO) ne "place"}]
open_stage $out/[expr {$final ? "6_final.odb" : "3_place_dp.odb"}] $corner $mode

# The views leave out the port driver, which write_timing_model would count into every arc of the model.
proc set_driving_cell {args} {}
set ::clock_tree_built $final
read_constraints constraints/$level.$mode.sdc

# The functional view leaves test_mode free, so that each chain's scan output keeps its arc from the clock of
# its domain. Held low, the test_mode gate would make the output constant, which the model cannot express.
if {$mode eq "func"} {
  unset_case_analysis [get_ports test_mode]
}

# The reset pins carry no check in the views: their paths end at the reset synchronizers inside, bounded by
# this level's SDC, and the top bounds the wire to each pin. A check there would leave the top with an
# endpoint that only an unclocked reset reaches.
set_false_path -from [get_ports $reset_inputs]

if {$final} {
  read_spef $out/6_final.spef
} else {
  # A placed partition has no clock tree, and the model would take the latency of the bare clock nets
  # (6.5 ns). A tree is built in this session only, so that early views have the latency of a built tree.
  set_wire_rc -clock -layer M5
  clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -sink_clustering_enable \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

file mkdir $out/views
set name ${top}_${mode}_[string tolower $corner_tag($corner)]
write_timing_model -library_name $name -cell_name $top $out/views/$name.lib
puts "wrote: $out/views/$name.lib"
if {$corner eq "slow" && $mode eq "func"} {
  write_abstract_lef -bloat_occupied_layers $out/views/$top.lef
  puts "wrote: $out/views/$top.lef"
}
