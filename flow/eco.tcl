source flow/common/open.tcl
source flow/common/report.tcl
source flow/common/eco.tcl

# the routed database's functional misses (clocks, slew, setup, hold) where the level's cfg asks for them
file delete {*}[lrange [eco_files] 1 end]
eco_round func {slow fast} 5_route.odb 5_2_eco_func.odb
