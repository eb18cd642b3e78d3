# A routed database is timed at both corners on extracted wires with its clock trees; a placed one at the slow corner
# on estimated wires with ideal clocks.
set routed [expr {[info exists ::env(REPORT_ROUTED)] && $::env(REPORT_ROUTED)}]
set timing_corners [expr {$routed ? {slow fast} : "slow"}]
source flow/load.tcl
read_db $build/$::env(REPORT_DB).odb
set ::clock_tree_built $routed
read_sdc constraints/ovc_$::env(MODE).sdc
read_wire_values
if {$routed} {
    extract_wires $::env(REPORT_DB)
} else {
    estimate_parasitics -placement
}

set report $build/reports/$::env(REPORT_DB)_$::env(MODE).rpt
file mkdir [file dirname $report]
report_worst_slack -max > $report
report_tns >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -group_path_count 10 -format end >> $report
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} >> $report
report_checks -path_delay min -group_path_count 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
