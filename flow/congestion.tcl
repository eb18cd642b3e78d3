source flow/load.tcl
read_db $build/3_3_detail_place.odb
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers

# A trial global route of the placed design, to judge the channels and bands before the clock tree. Nothing is
# written back to the database.
file mkdir $build/reports
global_route -allow_congestion -congestion_report_file $build/reports/3_3_congestion.rpt -verbose
