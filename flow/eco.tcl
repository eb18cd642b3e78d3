set timing_corners {slow fast}
source flow/load.tcl
read_db $build/5_2_route.odb
set ::clock_tree_built 1
read_sdc constraints/ovc_func.sdc
unset_case_analysis [get_ports scan_en]
read_wire_values
set_routing_layers -signal $signal_layers

set block [ord::get_db_block]

# Cells as they stand, by name: master and location.
proc cell_states {} {
    set states {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isFiller]} continue
        dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $states
}

# REPAIR ROUNDS
# Each round times the routed design on extracted wires, repairs what misses by the ECO margins, and routes again
# only the nets whose cells were added, resized or moved. Setup is repaired by sizing alone, because new buffers in
# the dense lane rows are legalized far from their nets and come back slower once routed.
for {set round 1} {$round <= $eco_rounds} {incr round} {
    extract_wires 5_3_eco
    set setup [sta::worst_slack -max]
    set hold [sta::worst_slack -min]
    set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
    puts [format "ECO round %d: setup slack %.3f ns, hold slack %.3f ns, %d pins over their limits" $round $setup $hold $limits]
    if {$setup >= $eco_setup_margin && $hold >= $eco_hold_margin && $limits == 0} break

    set before [cell_states]
    remove_fillers
    global_route -start_incremental
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
    repair_timing -setup -setup_margin $eco_setup_margin -skip_buffering -skip_gate_cloning
    repair_timing -hold -hold_margin $eco_hold_margin
    detailed_placement

    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set state [list [[$inst getMaster] getName] {*}[$inst getLocation]]
        if {[dict exists $before $name] && [dict get $before $name] eq $state} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
        }
    }
    puts "ECO round $round: [dict size $touched] nets to route again"
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
    detailed_route -output_drc $build/reports/5_3_eco_drc.rpt -verbose 1
    filler_placement $fill_cells
    global_connect
}
check_antennas -report_file $build/reports/5_3_eco_antennas.rpt

write_db $build/5_3_eco.odb
write_def $build/5_3_eco.def

extract_wires 5_3_eco
report_worst_slack -max
report_worst_slack -min
report_tns
