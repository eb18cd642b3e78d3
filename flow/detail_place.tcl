source flow/load.tcl
read_db $build/3_2_spares.odb
read_sdc constraints/ovc_func.sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers

# LEGALIZATION
detailed_placement

# REPAIR
# Slews and loads are repaired on the legal placement before setup, so that the setup repair sizes gates for the
# wires they drive. Clocks are still ideal; the tree and the hold repair come later. The cells that the repairs add
# or resize are legalized again, close to where they were put.
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns

count_spares
write_db $build/3_3_detail_place.odb
write_def $build/3_3_detail_place.def
