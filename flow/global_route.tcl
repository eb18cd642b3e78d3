set timing_corners {slow fast}
source flow/load.tcl
read_db $build/4_1_cts.odb
set ::clock_tree_built 1
read_sdc constraints/ovc_func.sdc
unset_case_analysis [get_ports scan_en]
read_wire_values
set_routing_layers -signal $signal_layers
file mkdir $build/reports

# GLOBAL ROUTE
# Without -allow_congestion the route stops on any overflow, so detailed routing never starts from one.
global_route -congestion_report_file $build/reports/5_1_congestion.rpt -verbose

# REPAIR ON GLOBAL ROUTES
# The repairs move and add cells, so the design is routed globally once more, from scratch, after them.
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
global_route -congestion_report_file $build/reports/5_1_congestion.rpt -verbose

# The legalized repairs and the new routes left setup misses of up to 0.5 ns that the repair had cured, so a second
# pass sizes the cells of the failing paths alone on the new routes, which legalization then moves little.
estimate_parasitics -global_routing
report_worst_slack -max
repair_timing -setup -setup_margin $setup_margin -sequence size -few_cells
detailed_placement
global_route -congestion_report_file $build/reports/5_1_congestion.rpt -verbose

# ANTENNAS AND FILL
# Only plain fill cells go into the rows, because the kit's decap cells break Metal1 spacing (M1.b).
repair_antennas $antenna_diode -ratio_margin $antenna_margin
filler_placement $fill_cells
global_connect
check_placement -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
set worst [sta::worst_slack -max]
if {$worst < $route_start_slack} {
    error [format "setup slack %.3f ns on global routes, below the %.2f ns at which detailed routing starts" $worst $route_start_slack]
}

count_spares
write_db $build/5_1_global_route.odb
write_def $build/5_1_global_route.def
