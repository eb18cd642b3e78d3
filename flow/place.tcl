source flow/load.tcl
read_db $build/2_3_pdn.odb
read_sdc constraints/ovc_func.sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers

# TIE CELLS
# Every tied input gets a tie cell of its own, which the placer puts beside it. A shared tie net would be buffered into
# a tree that the repairs leave alone, because a constant net carries no timing, while sign-off still holds its slews
# to the limit.
repair_tie_fanout sg13g2_tiehi/L_HI
repair_tie_fanout sg13g2_tielo/L_LO

# GLOBAL PLACEMENT
# Flops are already scan twins, so the placer sees their final size. The chains are stitched after this pass, by location.
global_placement -timing_driven -routability_driven -density 0.65

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $build/3_1_place.odb
write_def $build/3_1_place.def
