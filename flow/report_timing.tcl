source flow/load.tcl
read_db $build/$::env(REPORT_DB).odb
read_sdc constraints/ovc_$::env(MODE).sdc
source $platform/setRC.tcl
estimate_parasitics -placement

set report $build/reports/$::env(REPORT_DB)_$::env(MODE).rpt
file mkdir [file dirname $report]
report_worst_slack -max > $report
report_tns >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -group_path_count 10 -format end >> $report
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} >> $report
report_checks -path_delay min -group_path_count 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
