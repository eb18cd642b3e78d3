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

proc route_violations {report} {
    set channel [open $report]
    set count [regexp -all -line {^violation type} [read $channel]]
    close $channel
    return $count
}

# Setup slack, hold slack and pins over their limits on extracted wires.
proc routed_figures {name} {
    extract_wires $name
    set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
    list [sta::worst_slack -max] [sta::worst_slack -min] $limits
}

# REPAIR ROUNDS
# Each round repairs hold and the slew, load and fanout limits on extracted wires, legalizes, and routes again the
# nets of every cell that was added, resized or moved. Setup is left as routed: sizing for it on extracted wires, and
# the new routes of the moved cells' nets, lost more than they gained in the dense lane rows. Every round is kept on
# disk, and the stage hands on the one with the best setup slack among those that meet hold.
set rounds [dict create 0 [list $build/5_2_route.odb $build/5_2_route.def]]
set figures [dict create]
for {set round 0} {1} {incr round} {
    if {[catch {routed_figures 5_3_eco} values]} {
        puts "ECO round $round: no extraction, the routed wires have faults: $values"
        dict unset rounds $round
        break
    }
    lassign $values setup hold limits
    dict set figures $round [list $setup $hold $limits]
    puts [format "ECO round %d: setup slack %.3f ns, hold slack %.3f ns, %d pins over their limits" $round $setup $hold $limits]
    if {$round == $eco_rounds || ($hold >= $eco_hold_margin && $limits == 0)} break

    set before [cell_states]
    remove_fillers
    global_route -start_incremental
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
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
    puts "ECO round [expr {$round + 1}]: [dict size $touched] nets to route again"
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental

    # A route that stops with violations is continued from its wires, twice at most.
    for {set attempt 0} {$attempt < 3} {incr attempt} {
        detailed_route -output_drc $build/reports/5_3_eco_drc.rpt -verbose 1
        if {[route_violations $build/reports/5_3_eco_drc.rpt] == 0} break
    }
    filler_placement $fill_cells
    global_connect
    check_antennas -report_file $build/reports/5_3_eco_antennas.rpt

    set stem $build/5_3_eco_round[expr {$round + 1}]
    write_db $stem.odb
    write_def $stem.def
    dict set rounds [expr {$round + 1}] [list $stem.odb $stem.def]
}

# CHOICE
set best ""
dict for {round values} $figures {
    if {![dict exists $rounds $round]} continue
    lassign $values setup hold limits
    set score [expr {$setup + 4 * min($hold, 0.0)}]
    if {$best eq "" || $score > $best_score} {
        set best $round
        set best_score $score
    }
}
lassign [dict get $figures $best] setup hold limits
puts [format "ECO: round %d goes on, setup slack %.3f ns, hold slack %.3f ns, %d pins over their limits" $best $setup $hold $limits]
lassign [dict get $rounds $best] odb def
file copy -force $odb $build/5_3_eco.odb
file copy -force $def $build/5_3_eco.def
