source flow/common/open.tcl
source flow/common/report.tcl
source flow/common/eco.tcl

# slew at SS and FF once more in a session of its own, then the detailed route where any session changed the
# level
if {[info exists ::env(ECO_DETAIL)]} {
  eco_detail_session
} elseif {[info exists ::env(ECO_SESSION)]} {
  eco_round func {slow fast} 5_2_eco_shift.odb 5_2_eco.odb 1
} else {
  file delete $out/5_2_eco_unrouted.odb
  exec env LEVEL=$level ECO_SESSION=1 [info nameofexecutable] -no_init -no_splash -exit flow/eco_route.tcl \
    >@ stdout 2>@ stderr
  if {[file exists $out/5_2_eco_unrouted.odb]} {
    eco_detail_route 5_2_eco.odb
  }
}
