set timing_corners {slow fast}
source flow/load.tcl
read_db $build/5_3_eco.odb
set ::clock_tree_built 1
read_sdc constraints/ovc_capture.sdc
read_wire_values
set_routing_layers -signal $signal_layers

set block [ord::get_db_block]

# CAPTURE HOLD
# In capture the reset pins are inputs of their clocks' domains, and rst_axi_n reaches the first stage of its
# synchronizer through one buffer. The functional constraints that the repairs read never time that path, and sign-off
# read it 0.045 to 0.091 ns short of hold in capture at every corner, behind a clk_axi tree delayed to meet clk_core.
# A delay cell goes in front of that stage's D pin, where it costs nothing in function.
remove_fillers
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
global_route -start_incremental

set stage [$block findInst {u_reset_sync_axi.stage[0]$_DFF_P_}]
if {$stage eq "NULL"} {
    error "capture hold: the first stage of the clk_axi reset synchronizer is missing"
}
set dbu [$block getDbUnitsPerMicron]
lassign [$stage getLocation] x y
set pin [get_pins {u_reset_sync_axi.stage\[0\]$_DFF_P_/D}]
set delay [insert_buffer -buffer_cell $capture_hold_cell -load_pins $pin \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name capture_hold -net_name capture_hold]
puts "capture hold: [get_name $delay] in front of [$stage getName]/D"

detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
global_route -end_incremental
detailed_route -output_drc $build/reports/5_4_capture_hold_drc.rpt -verbose 1
set channel [open $build/reports/5_4_capture_hold_drc.rpt]
set violations [regexp -all -line {^violation type} [read $channel]]
close $channel
if {$violations > 0} {
    error "capture hold: the router left $violations violations"
}
filler_placement $fill_cells
global_connect

count_spares
write_db $build/5_4_capture_hold.odb
write_def $build/5_4_capture_hold.def
