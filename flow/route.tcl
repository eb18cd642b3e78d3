set timing_corners {slow fast}
source flow/load.tcl
read_db $build/5_1_global_route.odb
set ::clock_tree_built 1
read_sdc constraints/ovc_func.sdc
unset_case_analysis [get_ports scan_en]
read_wire_values
set_routing_layers -signal $signal_layers

# DETAILED ROUTE
# A route that stops with violations goes on from its wires, twice at most.
for {set attempt 0} {$attempt < 3} {incr attempt} {
    detailed_route -output_drc $build/reports/5_2_route_drc.rpt -verbose 1
    set channel [open $build/reports/5_2_route_drc.rpt]
    set violations [regexp -all -line {^violation type} [read $channel]]
    close $channel
    if {$violations == 0} break
}
check_antennas -report_file $build/reports/5_2_route_antennas.rpt

# The database and DEF are written before extraction, which drops the router's patches.
count_spares
write_db $build/5_2_route.odb
write_def $build/5_2_route.def

# TIMING ON EXTRACTED WIRES
extract_wires 5_2_route
report_worst_slack -max
report_worst_slack -min
report_tns
