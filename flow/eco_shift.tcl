source flow/common/open.tcl
source flow/common/report.tcl
source flow/common/eco.tcl

# the routed database's last shift-mode hold misses where the level's cfg asks for them
eco_round shift 5_2_eco_func.odb 5_2_eco.odb
