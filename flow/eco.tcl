set timing_corners {slow fast}
source flow/load.tcl
read_db $build/5_2_route.odb
set ::clock_tree_built 1
read_sdc constraints/ovc_func.sdc
unset_case_analysis [get_ports scan_en]

# The flow's extraction reads the slews of long nets up to 2% under sign-off's, so the rounds mend against a limit
# eco_slew_margin below the constraints' own.
set_max_transition [expr {$max_transition * (1 - $eco_slew_margin / 100.0)}] [current_design]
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

# Setup slack, hold slack, pins over their limits, clk_core skew (early arrivals at the fast corner) and the gap
# between the mean arrivals of clk_core and clk_axi (slow corner), on extracted wires.
proc routed_figures {name} {
    extract_wires $name
    set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
    set arrivals [lsort -real [dict values [fast_registers]]]
    set skew [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]
    set gap [expr {[mean_arrival clk_core] - [mean_arrival clk_axi]}]
    list [sta::worst_slack -max] [sta::worst_slack -min] $limits $skew $gap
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
# Their wires are kept: the incremental global route takes off the parts that no longer fit, and the router goes on
# from the rest. Taking the wires off whole sent long nets across the coefficient store round the macros at up to
# three times their length, and the router then moved about 680 neighbouring nets, clock trunks among them.
# A net whose pin the router cannot reach (DRT-1231) loses its wire and is routed again from a new guide. A route
# that stops with violations is continued from its wires, twice at most.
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
    global_route -end_incremental
    for {set attempt 0} {$attempt < 3} {incr attempt} {
        tee -variable log [list detailed_route -output_drc $report -verbose 1]
        set blocked [unreached_nets $log]
        if {[dict size $blocked] > 0} {
            puts "ECO: [dict size $blocked] nets with pins out of the router's reach lose their wires"
            global_route -start_incremental
            dict for {name net} $blocked {
                set wire [$net getWire]
                if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
            }
            global_route -end_incremental
            continue
        }
        if {[route_violations $report] == 0} break
    }
    filler_placement $fill_cells
    global_connect
    check_antennas -report_file $build/reports/5_3_eco_antennas.rpt
}

# Nets named in the router's DRT-1231 messages, by a net name or a pin name (instance/terminal).
proc unreached_nets {log} {
    set block [ord::get_db_block]
    set nets {}
    foreach line [split $log \n] {
        if {![string match *DRT-1231* $line]} continue
        set found 0
        foreach word [regexp -all -inline {[^\s,;:'"()]+} $line] {
            set net [$block findNet $word]
            if {$net eq "NULL"} {
                set iterm [$block findITerm $word]
                if {$iterm ne "NULL"} { set net [$iterm getNet] }
            }
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set nets [$net getName] $net
                set found 1
            }
        }
        if {!$found} {
            error "ECO: no net found in the router's message: $line"
        }
    }
    return $nets
}

# CLOCK TRIM AND ALIGNMENT
# Both work on extracted arrivals, which differ from the tree stage's estimates: release 1.2's first build read
# 0.11 ns of clk_core skew at the slow corner on estimated wires and 0.345 ns extracted; at the fast corner the
# registers behind clock gates in the coefficient bands came 0.187 ns after the earliest, against a budget of
# 0.14 ns, and the mean arrival of clk_axi ended 0.219 ns after clk_core's, against 0.10 ns.
#
# Trim: the arrivals are the early ones at the fast corner (arrival_min_rise with both corners loaded). The tree
# builder puts single-load buffers in front of clock gates to balance the branches behind them. A single-load buffer
# of the clk_core tree whose registers include the latest is bypassed, where that leaves them no earlier than the
# earliest register; a leaf driver whose registers include the earliest gets a small buffer in front, where that
# leaves them no later than the latest. Each call makes one pass; nets keep their load counts.
proc plain_name {name} { string map {\\ ""} $name }
proc exact_pin {name} {
    foreach pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]] {
        if {[plain_name [get_full_name $pin]] eq $name} { return $pin }
    }
    error "ECO: no pin named $name"
}
proc cell_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}
proc is_tree_cell {inst} {
    set master [[$inst getMaster] getName]
    expr {[regexp {^sg13g2_(buf|inv)_} $master] || $master eq $::clock_gate_cell}
}
# The cells of a clock tree below a net, parents before children: buffers, inverters and clock gates.
proc clock_tree_cells {net} {
    set cells {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match spare_* [$inst getName]] || ![is_tree_cell $inst]} continue
        if {[[$inst getMaster] getName] eq $::clock_gate_cell && [[$iterm getMTerm] getName] ne "CLK"} continue
        lappend cells $inst
        set output [cell_output $inst]
        if {$output ne "" && [$output getNet] ne "NULL"} {
            set cells [concat $cells [clock_tree_cells [$output getNet]]]
        }
    }
    return $cells
}
# Register clock pins at and below a net, by plain name.
proc sinks_below {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_tree_cell $inst]} {
            set output [cell_output $inst]
            if {$output ne "" && [$output getNet] ne "NULL"} {
                set sinks [concat $sinks [sinks_below [$output getNet]]]
            }
        } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
            lappend sinks [plain_name "[$inst getName]/[[$iterm getMTerm] getName]"]
        }
    }
    return $sinks
}
proc fast_registers {} {
    set registers {}
    foreach pin [all_registers -clock clk_core -clock_pins] {
        set name [plain_name [get_full_name $pin]]
        if {[string match *.u_macro/* $name]} continue
        dict set registers $name [get_property $pin arrival_min_rise]
    }
    return $registers
}
proc trim_clock {apply} {
    global clock_trim_buffer clock_trim_delay clock_trim_target
    set block [ord::get_db_block]
    set registers [fast_registers]
    set arrivals [lsort -real [dict values $registers]]
    set earliest [lindex $arrivals 0]
    set latest [lindex $arrivals end]
    puts [format "ECO: clk_core registers %.3f to %.3f ns early at the fast corner, skew %.3f ns" $earliest $latest [expr {$latest - $earliest}]]
    if {$latest - $earliest <= $clock_trim_target} { return 0 }

    set bypassed 0
    set delayed 0
    set unknown 0
    set used {}
    foreach inst [clock_tree_cells [$block findNet clk_core]] {
        set name [$inst getName]
        if {[regexp {_clock_(feed|driver|buffer)$} $name]} continue
        set master [[$inst getMaster] getName]
        set output [cell_output $inst]
        if {$output eq "" || [$output getNet] eq "NULL"} continue
        set sinks {}
        foreach sink [sinks_below [$output getNet]] {
            if {[dict exists $registers $sink]} { lappend sinks $sink } else { incr unknown }
        }
        if {[llength $sinks] == 0} continue
        set overlap 0
        foreach sink $sinks {
            if {[dict exists $used $sink]} { set overlap 1; break }
        }
        if {$overlap} continue
        set times [lsort -real [lmap sink $sinks {dict get $registers $sink}]]
        set low [lindex $times 0]
        set high [lindex $times end]
        set out_net [$output getNet]
        set loads {}
        foreach iterm [$out_net getITerms] {
            if {[$iterm isInputSignal]} { lappend loads $iterm }
        }

        if {[regexp {^sg13g2_buf_} $master] && [llength $loads] == 1 && $high > $latest - 0.01} {
            set pin_name [plain_name $name]
            set delay [expr {[get_property [exact_pin $pin_name/X] arrival_min_rise] - [get_property [exact_pin $pin_name/A] arrival_min_rise]}]
            if {$low - $delay < $earliest + 0.005} continue
            foreach sink $sinks { dict set used $sink 1 }
            incr bypassed
            if {!$apply} continue
            set in_net [[$inst findITerm A] getNet]
            set load [lindex $loads 0]
            $load disconnect
            [$inst findITerm A] disconnect
            puts [format "ECO: %s bypassed, %.3f ns, before %d registers at %.3f to %.3f ns" $name $delay [llength $sinks] $low $high]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $out_net
            $load connect $in_net
            continue
        }
        set leaf 1
        foreach load $loads {
            if {[is_tree_cell [$load getInst]] || ![[[$load getInst] getMaster] isSequential]} { set leaf 0 }
        }
        if {$leaf && $low < $earliest + 0.01 && $high + $clock_trim_delay <= $latest - 0.005} {
            foreach sink $sinks { dict set used $sink 1 }
            incr delayed
            if {!$apply} continue
            set input [expr {$master eq $::clock_gate_cell ? "CLK" : "A"}]
            set buffer [insert_buffer -load_pins [exact_pin [plain_name $name]/$input] -buffer_cell $clock_trim_buffer \
                -buffer_name clock_trim -net_name clock_trim]
            puts [format "ECO: %s put before %s, %d registers at %.3f to %.3f ns" [get_name $buffer] $name [llength $sinks] $low $high]
        }
    }
    if {$unknown > 0} {
        error "ECO: $unknown register clock pins of the clk_core tree are not among clk_core's registers"
    }
    puts "ECO: skew trim: $bypassed late buffers [expr {$apply ? {} : {to be }}]bypassed, $delayed early leaves [expr {$apply ? {} : {to be }}]delayed"
    expr {$bypassed + $delayed}
}

# Alignment: while the gap between the mean arrivals (slow corner) is more than half an alignment buffer's delay, a
# buffer at the clk_axi root is taken out (clk_axi late) or added (clk_axi early). Only the root nets change.
proc align_buffers {} {
    set found {}
    set net [[ord::get_db_block] findNet clk_axi]
    while {1} {
        set next ""
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [string match clk_axi_align* [[$iterm getInst] getName]]} {
                set next [$iterm getInst]
            }
        }
        if {$next eq ""} break
        lappend found $next
        set net [[$next findITerm X] getNet]
    }
    return $found
}
proc align_clocks {apply} {
    global clock_align_buffer
    set block [ord::get_db_block]
    set changes 0
    for {set change 0} {$change < 4} {incr change} {
        set gap [expr {[mean_arrival clk_core] - [mean_arrival clk_axi]}]
        set chain [align_buffers]
        if {[llength $chain] == 0} {
            error "ECO: the clk_axi root holds no alignment buffer"
        }
        set first [lindex $chain 0]
        set step [expr {[get_property [get_pins [$first getName]/X] arrival_max_rise] - [get_property [get_pins [$first getName]/A] arrival_max_rise]}]
        puts [format "ECO: clk_core reaches its registers %.3f ns after clk_axi, %d alignment buffers of %.3f ns" $gap [llength $chain] $step]
        if {abs($gap) <= $step / 2} break
        incr changes
        if {!$apply} break
        if {$gap < 0} {
            set port_net [$block findNet clk_axi]
            set out_net [[$first findITerm X] getNet]
            set loads {}
            foreach iterm [$out_net getITerms] {
                if {[$iterm isInputSignal]} { lappend loads $iterm }
            }
            foreach iterm $loads { $iterm disconnect }
            [$first findITerm A] disconnect
            puts "ECO: [$first getName] taken out of the clk_axi root"
            odb::dbInst_destroy $first
            odb::dbNet_destroy $out_net
            foreach iterm $loads { $iterm connect $port_net }
        } else {
            set buffer [insert_buffer -net clk_axi -buffer_cell $clock_align_buffer -buffer_name clk_axi_align -net_name clk_axi_align]
            puts "ECO: [get_name $buffer] added at the clk_axi root"
        }
    }
    return $changes
}
proc mend_clocks {} {
    set trimmed [trim_clock 1]
    set aligned [align_clocks 1]
    expr {$trimmed + $aligned}
}
proc clocks_fine {} {
    expr {[trim_clock 0] + [align_clocks 0] == 0}
}

# EDITS
# Two faults that the repairs leave are mended by hand on the routed design. A clock net over the fanout limit (a
# tree net that also feeds macro branches) hands its branch feeds, or its last loads, to a new buffer beside them. An
# input port that reaches logic other than buffers gets a buffer of its own, so that no logic sits on a port.
extract_wires 5_3_eco_clocks
set before [cell_states]
remove_fillers
global_route -start_incremental
mend_clocks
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

# TARGETED ROUNDS
# From the edited design, each round mends only the pins that the extracted timing shows, legalizes the changed cells
# and routes again their nets. Repairs over the whole design rerouted some 3,700 nets and left the wiring with faults.
# The pin of exactly this name: a name with brackets, read as a pattern, can match other pins too.
proc exact_pins {names} {
    set pins {}
    foreach name $names {
        foreach pin [get_pins -quiet $name] {
            if {[get_full_name $pin] eq $name} { lappend pins $pin }
        }
    }
    return $pins
}

proc net_of {name} {
    set pin [exact_pins $name]
    if {$pin ne ""} {
        return [get_nets -of_objects $pin]
    }
    return [get_nets -of_objects [get_ports $name]]
}

# Pins over their slew, load or fanout limits at either corner, grouped by the driver of their net.
proc limit_drivers {} {
    set drivers {}
    set pins {}
    foreach check {-max_slew -max_capacitance -max_fanout} {
        tee -variable report -quiet [list report_check_types $check -violators -digits 4]
        foreach line [split $report \n] {
            if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)$} $line -> name]} continue
            dict set pins $check,$name 1
            set net [net_of $name]
            set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
            if {$driver eq ""} {
                puts "ECO: $name hangs on a net without a driving cell and is left as it is"
                continue
            }
            set driver [get_full_name $driver]
            if {![dict exists $drivers $driver]} { dict set drivers $driver {} }
            if {$name ne $driver && [exact_pins $name] ne ""} { dict lappend drivers $driver $name }
        }
    }
    set counted [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
    if {[dict size $pins] != $counted} {
        error "ECO: [dict size $pins] pins over their limits read from the reports, where the timer counts $counted"
    }
    return $drivers
}

# The next drive strength of a cell's family (sg13g2_buf_2 to sg13g2_buf_4), or nothing.
proc larger_cell {master} {
    if {![regexp {^(.*)_([0-9]+)$} $master -> family size]} { return "" }
    set larger ""
    foreach cell [get_lib_cells */${family}_*] {
        set name [get_name $cell]
        if {![regexp "^[string map {. \\.} $family]_(\[0-9\]+)\$" $name -> candidate]} continue
        if {$candidate > $size && ($larger eq "" || $candidate < $larger_size)} {
            set larger $name
            set larger_size $candidate
        }
    }
    return $larger
}

# Place of a pin in microns, where a new cell for it goes before legalization.
proc pin_place {name} {
    set block [ord::get_db_block]
    set pin [expr {[string match _*_p_Pin $name] ? $name : [exact_pins $name]}]
    set inst [$block findInst [get_name [get_cells -of_objects $pin]]]
    lassign [[$inst findITerm [get_property $pin lib_pin_name]] getAvgXY] found x y
    if {!$found} {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set dbu [$block getDbUnitsPerMicron]
    list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
}

# Halfway between a driver and the middle of the loads that a new buffer takes from it, so that a long wire is cut in
# two. Beside the driver, the buffer left the whole wire and its slew on the buffer's output. A routed wire that runs
# out of the pins' box, round the macros, gets the buffer at the far side of its detour instead, where it turns: the
# router takes nets from band to band round the coefficient store, up to 2.3 mm for 380 um, and the halfway point of
# such a net lies over the macros.
proc split_place {driver loads} {
    set places [lmap load $loads {pin_place $load}]
    lassign [pin_place $driver] driver_x driver_y
    set count [llength $places]
    set x [expr {($driver_x + [tcl::mathop::+ {*}[lmap place $places {lindex $place 0}]] / $count) / 2}]
    set y [expr {($driver_y + [tcl::mathop::+ {*}[lmap place $places {lindex $place 1}]] / $count) / 2}]

    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set net [$block findNet [get_full_name [net_of $driver]]]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        return [list $x $y]
    }
    set xs [concat $driver_x [lmap place $places {lindex $place 0}]]
    set ys [concat $driver_y [lmap place $places {lindex $place 1}]]
    lassign [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]] \
        left bottom right top
    set wire [$net getWire]
    set length [expr {[$wire getLength] / double($dbu)}]
    if {$length < 1.5 * ($right - $left + $top - $bottom) + 50} {
        return [list $x $y]
    }
    set box [$wire getBBox]
    set detours [list \
        [expr {[$box xMax] / double($dbu) - $right}] [list [expr {[$box xMax] / double($dbu)}] [expr {($bottom + $top) / 2}]] \
        [expr {$left - [$box xMin] / double($dbu)}] [list [expr {[$box xMin] / double($dbu)}] [expr {($bottom + $top) / 2}]] \
        [expr {[$box yMax] / double($dbu) - $top}] [list [expr {($left + $right) / 2}] [expr {[$box yMax] / double($dbu)}]] \
        [expr {$bottom - [$box yMin] / double($dbu)}] [list [expr {($left + $right) / 2}] [expr {[$box yMin] / double($dbu)}]]]
    set widest -1
    foreach {extent place} $detours {
        if {$extent > $widest} {
            set widest $extent
            set turn $place
        }
    }
    return $turn
}

# Each driver of a net over a limit is sized up. A register, a macro or a cell at its largest size gets a strong
# buffer for the loads over the limit instead, so that no clock net is touched. Sizing changes the load on
# the stage before, so the check is made again, a few passes at most.
proc mend_limits {} {
    global limit_passes limit_split_buffer
    set block [ord::get_db_block]
    set sized 0
    set split 0
    for {set pass 0} {$pass < $limit_passes} {incr pass} {
        set drivers [limit_drivers]
        if {[dict size $drivers] == 0} break
        dict for {driver loads} $drivers {
            set inst [$block findInst [get_name [get_cells -of_objects [exact_pins $driver]]]]
            set master [$inst getMaster]
            set larger [larger_cell [$master getName]]
            if {$larger ne "" && ![$master isSequential] && ![$inst isDoNotTouch] && [replace_cell [$inst getName] $larger]} {
                puts "ECO: [$inst getName] from [$master getName] to $larger"
                incr sized
                continue
            }
            # A driver over its own limit gets the buffer beside it, so that it drives only the buffer. Loads over
            # their slew limit get it halfway.
            if {[llength $loads] == 0} {
                set loads [lmap pin [get_pins -of_objects [net_of $driver] -filter "direction==input"] {get_full_name $pin}]
                set place [pin_place $driver]
            } else {
                set place [split_place $driver $loads]
            }
            set buffer [insert_buffer -buffer_cell $limit_split_buffer -load_pins [exact_pins $loads] \
                -location $place -buffer_name limit_split -net_name limit_split]
            puts "ECO: [get_name $buffer] after [$inst getName] drives [llength $loads] of its loads"
            incr split
        }
    }
    puts "ECO: $sized drivers sized up, $split nets split for their limits"
}

# The cells of paths that miss setup on the extracted wires are sized, and nothing else, so that legalization moves
# few cells and the routes of the rest stand.
proc mend_setup {} {
    if {[sta::worst_slack -max] >= 0} return
    repair_timing -setup -sequence size -few_cells
}

# Each endpoint below the hold margin at the fast corner gets the smallest delay cell before its pin, and a longer
# one while it stays below the margin and setup allows.
proc mend_hold {} {
    global eco_hold_margin hold_delay_cells setup_margin
    set delays {}
    foreach path_end [sta::find_timing_paths -path_delay min -corner fast -group_path_count 10000 -endpoint_path_count 1 -slack_max $eco_hold_margin] {
        # The pin itself is kept, since a name with brackets can match other pins as a pattern.
        set pin [[$path_end vertex] pin]
        set delay [insert_buffer -buffer_cell [lindex $hold_delay_cells 0] -load_pins $pin \
            -location [pin_place $pin] -buffer_name hold_delay -net_name hold_delay]
        dict set delays $pin [get_name $delay]
    }
    foreach cell [lrange $hold_delay_cells 1 end] {
        dict for {pin delay} $delays {
            if {[get_property $pin slack_min] >= $eco_hold_margin} continue
            set shorter [get_name [get_lib_cells -of_objects [get_cells $delay]]]
            replace_cell $delay $cell
            if {[get_property $pin slack_max] < $setup_margin} { replace_cell $delay $shorter }
        }
    }
    set short 0
    dict for {pin delay} $delays {
        if {[get_property $pin slack_min] < $eco_hold_margin} { incr short }
    }
    puts "ECO: [dict size $delays] endpoints got a delay cell, $short of them stay below the hold margin"
}

set rounds [dict create 0 [list $build/5_3_eco_edits.odb $build/5_3_eco_edits.def $build/reports/5_3_eco_edits_drc.rpt]]
set figures [dict create]
for {set round 0} {1} {incr round} {
    if {[catch {routed_figures 5_3_eco} values]} {
        puts "ECO round $round: no extraction, the routed wires have faults: $values"
        dict unset rounds $round
        break
    }
    lassign $values setup hold limits skew gap
    set violations [route_violations [lindex [dict get $rounds $round] 2]]
    dict set figures $round [list $setup $hold $limits $violations $skew $gap]
    puts [format "ECO round %d: setup slack %.3f ns, hold slack %.3f ns, %d pins over their limits, %d router violations, clk_core skew %.3f ns early at the fast corner, clocks %.3f ns apart" \
        $round $setup $hold $limits $violations $skew $gap]
    if {$round == $eco_rounds || ($setup >= 0 && $hold >= $eco_hold_margin && $limits == 0 && [clocks_fine])} break

    set before [cell_states]
    remove_fillers
    global_route -start_incremental
    mend_clocks
    mend_limits
    mend_setup
    mend_hold
    puts [format "ECO round %d: setup slack %.3f ns and hold slack %.3f ns on the old wires" [expr {$round + 1}] \
        [sta::worst_slack -max] [sta::worst_slack -min]]
    legalize_changes $before

    set stem $build/5_3_eco_round[expr {$round + 1}]
    route_changes $before $build/reports/[file tail $stem]_drc.rpt
    write_db $stem.odb
    write_def $stem.def
    dict set rounds [expr {$round + 1}] [list $stem.odb $stem.def $build/reports/[file tail $stem]_drc.rpt]
}

# CHOICE
# Only a round that the router left without violations goes on, unless none did. Among those, a round that meets
# setup and hold goes on, first one whose clocks meet the clock check's fast-corner skew budget (read on late arrivals,
# so the early skew is held to it times 0.95/1.05) and alignment limit, then with the fewest pins over their limits.
# Failing that, setup and hold misses are weighed together, a hold miss four times as heavily.
set skew_limit [expr {$clock_skew_budget(fast) * 0.95 / 1.05}]
set best ""
foreach clean {1 0} {
    dict for {round values} $figures {
        if {![dict exists $rounds $round]} continue
        lassign $values setup hold limits violations skew gap
        if {$clean && $violations > 0} continue
        set clocks_met [expr {$skew <= $skew_limit && abs($gap) <= 2 * $clock_align_tolerance}]
        if {$setup >= 0 && $hold >= 0} {
            set score [expr {1e6 + 1e5 * $clocks_met - $limits + 0.01 * min($setup, 1.0)}]
        } else {
            set score [expr {$setup + 4 * min($hold, 0.0)}]
        }
        if {$best eq "" || $score > $best_score} {
            set best $round
            set best_score $score
        }
    }
    if {$best ne ""} break
}
if {$best eq ""} {
    error "ECO: no round could be extracted"
}
lassign [dict get $figures $best] setup hold limits violations skew gap
puts [format "ECO: round %d goes on, setup slack %.3f ns, hold slack %.3f ns, %d pins over their limits, %d router violations, clk_core skew %.3f ns early at the fast corner, clocks %.3f ns apart" \
    $best $setup $hold $limits $violations $skew $gap]
lassign [dict get $rounds $best] odb def drc
file copy -force $odb $build/5_3_eco.odb
file copy -force $def $build/5_3_eco.def
file copy -force $drc $build/reports/5_3_eco_drc.rpt
