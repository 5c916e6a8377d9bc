source flow/common/open.tcl
source flow/common/scan.tcl

open_stage $out/2_floorplan.odb slow
check_macros {R0 MY}
check_supplies 0
read_constraints constraints/$level.func.sdc
set_dont_use $dont_use
set_level_routing_layers

# A band of lower density along a pin edge, for global placement only: the pin registers and the port
# buffers beside them otherwise pack the edge, and the hold buffers that their inputs need come on top.
set bands {}
if {[info exists pin_band]} {
  lassign $pin_band side depth density
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set d [expr {round($depth * [$block getDbUnitsPerMicron])}]
  switch $side {
    south {set box [list [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMin] + $d}]]}
    north {set box [list [$core xMin] [expr {[$core yMax] - $d}] [$core xMax] [$core yMax]]}
    default {error "pin_band: side $side"}
  }
  set band [odb::dbBlockage_create $block {*}$box]
  $band setMaxDensity [expr {100.0 * $density}]
  lappend bands $band
  puts "place: $side band of $depth um at [expr {round(100 * $density)}]% density"
}

# the top's steps beside its partition row (flow/common/top_place.tcl)
if {[info exists partition]} {
  source flow/common/top_place.tcl
  keep_partition_gaps_free $partition
}

global_placement -density $place_density {*}$place_modes -pad_left 1 -pad_right 1

# chains by location, then their gates into the supply
stitch_scan_chains $scan_plan [expr {[info exists scan_chain_first] ? $scan_chain_first : 0}] $scan_chain_limit
global_connect

# A buffer at every port that switches, placed by global placement with the rest: legalized where they were
# inserted, at the pins, they packed the partition's pin edge to 92-101% (runs/fcb_port_route.rst). scan_en
# and test_mode switch between the modes, which each hold them constant, so the ports' buffers are built
# with both free.
unset_case_analysis [get_ports {scan_en test_mode}]
set before [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set before [$inst getName] 1
}
buffer_ports -inputs -outputs
set_case_analysis 0 [get_ports {scan_en test_mode}]
set added 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![dict exists $before [$inst getName]]} {
    $inst setPlacementStatus UNPLACED
    incr added
  }
}
puts "place: $added port buffers placed with the rest"
global_connect
global_placement -incremental -density $place_density {*}$place_modes -pad_left 1 -pad_right 1
foreach band $bands {
  odb::dbBlockage_destroy $band
}
global_connect

# cells sit on rows only once legalized, so the grid itself is checked before and after this stage
check_supplies 0
estimate_parasitics -placement
check_constrained $out/reports/3_place_check_setup.txt $inputs_without_delay
report_design_area

save_stage $out/3_place.odb
