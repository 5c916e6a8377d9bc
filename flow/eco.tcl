source flow/common/open.tcl
source flow/common/report.tcl
source flow/common/eco.tcl

# the routed database's last functional misses (slew, hold) where the level's cfg asks for them
eco_round func 5_route.odb 5_2_eco_func.odb
