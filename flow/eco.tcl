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

# Legalizes with every cell that is unchanged since the states before locked, so that only new and resized cells
# move and the routes of the rest stand.
proc legalize_changes {before} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
        if {[dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
}

# Routes again the nets of every cell that was added, resized or moved since the states before, and fills the rows.
# A route that stops with violations is continued from its wires, twice at most.
proc route_changes {before report} {
    global build fill_cells
    set touched {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        set state [list [[$inst getMaster] getName] {*}[$inst getLocation]]
        if {[dict exists $before $name] && [dict get $before $name] eq $state} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
        }
    }
    puts "ECO: [dict size $touched] nets to route again"
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
    for {set attempt 0} {$attempt < 3} {incr attempt} {
        detailed_route -output_drc $report -verbose 1
        if {[route_violations $report] == 0} break
    }
    filler_placement $fill_cells
    global_connect
    check_antennas -report_file $build/reports/5_3_eco_antennas.rpt
}

# EDITS
# Two faults that the repairs leave are mended by hand on the routed design. A clock net over the fanout limit (a
# tree net that also feeds macro branches) hands its branch feeds, or its last loads, to a new buffer beside them. An
# input port that reaches logic other than buffers gets a buffer of its own, so that no logic sits on a port.
set before [cell_states]
remove_fillers
global_route -start_incremental
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set feeds {}
    set others {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        if {[string match *_clock_feed [[$iterm getInst] getName]]} {
            lappend feeds $pin
        } else {
            lappend others $pin
        }
    }
    set load_count [expr {[llength $feeds] + [llength $others]}]
    if {$load_count <= $max_fanout} continue
    set moved $feeds
    while {[llength $moved] < $load_count - $max_fanout + 1} {
        lappend moved [lindex $others end]
        set others [lrange $others 0 end-1]
    }
    insert_buffer -buffer_cell $macro_clock_buffer -load_pins [get_pins $moved] -buffer_name clock_split -net_name clock_split
    puts "ECO: [$net getName] drove $load_count pins; [llength $moved] of them now hang on a new buffer"
}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [string match clk_* [$bterm getName]] || $net eq "NULL"} continue
    set logic 0
    foreach iterm [$net getITerms] {
        if {![regexp {^sg13g2_(buf|dlygate)} [[[$iterm getInst] getMaster] getName]]} { incr logic }
    }
    if {$logic == 0} continue
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] -buffer_name port_buffer -net_name port_buffer
    puts "ECO: port [$bterm getName] reached $logic logic pins; it now drives a buffer"
}
legalize_changes $before
route_changes $before $build/reports/5_3_eco_edits_drc.rpt
write_db $build/5_3_eco_edits.odb
write_def $build/5_3_eco_edits.def

# REPAIR ROUNDS
# From the edited design, each round repairs hold and the slew, load and fanout limits on extracted wires, legalizes,
# and routes again the nets of every cell that was added, resized or moved. Setup is left as routed: sizing for it on
# extracted wires, and the new routes of the moved cells' nets, lost more than they gained in the dense lane rows.
# Every round is kept on disk, and the stage hands on the one with the best setup slack among those that meet hold.
set rounds [dict create 0 [list $build/5_3_eco_edits.odb $build/5_3_eco_edits.def $build/reports/5_3_eco_edits_drc.rpt]]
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
    legalize_changes $before

    set stem $build/5_3_eco_round[expr {$round + 1}]
    route_changes $before $build/reports/[file tail $stem]_drc.rpt
    write_db $stem.odb
    write_def $stem.def
    dict set rounds [expr {$round + 1}] [list $stem.odb $stem.def $build/reports/[file tail $stem]_drc.rpt]
}

# CHOICE
# A round that meets setup and hold goes on with the fewest pins over their limits. Failing that, setup and hold
# misses are weighed together, a hold miss four times as heavily.
set best ""
dict for {round values} $figures {
    if {![dict exists $rounds $round]} continue
    lassign $values setup hold limits
    if {$setup >= 0 && $hold >= 0} {
        set score [expr {1e6 - $limits + 0.01 * min($setup, 1.0)}]
    } else {
        set score [expr {$setup + 4 * min($hold, 0.0)}]
    }
    if {$best eq "" || $score > $best_score} {
        set best $round
        set best_score $score
    }
}
if {$best eq ""} {
    error "ECO: no round could be extracted"
}
lassign [dict get $figures $best] setup hold limits
puts [format "ECO: round %d goes on, setup slack %.3f ns, hold slack %.3f ns, %d pins over their limits" $best $setup $hold $limits]
lassign [dict get $rounds $best] odb def drc
file copy -force $odb $build/5_3_eco.odb
file copy -force $def $build/5_3_eco.def
file copy -force $drc $build/reports/5_3_eco_drc.rpt
