source flow/common/open.tcl
source flow/common/report.tcl

open_corners $out/5_4_eco.odb {slow fast}

# Fillers only, of every flavour since a row takes the flavour of the cells beside it. Decaps carry M1 shapes
# that a cell added after routing can bring too close to the wires.
set filler_cells {}
foreach flavour {R L SL} {
  lappend filler_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $filler_cells
global_connect
check_placement -verbose
check_supplies

# the database and DEF are written ahead of extraction, which drops the router's patches
save_stage $out/6_final.odb
write_def $out/6_final.def
write_verilog -remove_cells [concat $filler_cells $tap_cell] $out/6_final.v
puts "wrote: $out/6_final.def $out/6_final.v"

# the kit has one set of extraction rules, used at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/6_final.spef
puts "wrote: $out/6_final.spef"
foreach corner {slow fast} {
  read_spef -corner $corner $out/6_final.spef
}

set ::clock_tree_built 1
read_constraints constraints/$level.func.sdc
set_propagated_clock [all_clocks]
report_clock_timing $out/reports/6_final.txt
report_worst_hold $out/reports/6_final_hold.txt
report_design_area
tee -quiet -file $out/reports/6_final_cells.txt {report_cell_usage -verbose}
