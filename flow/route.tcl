source flow/common/open.tcl

open_stage $out/5_1_grt.odb
set_routing_layers -signal M2-$top_routing_layer -clock M2-$top_routing_layer

detailed_route -output_drc $out/reports/5_route_drc.rpt \
  -save_guide_updates -verbose 1
check_antennas
save_stage $out/5_route.odb
