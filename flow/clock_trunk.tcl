set trunk_buffer sg13g2_buf_16
set trunk_span 600                      ;# um, longest wire between two cells of the trunk
set trunk_clock clk_core
set trunk_zones {queue coefficient logic east}

# ZONES
# The zones are the columns of the floorplan, split at the coefficient store's and the shot buffer's halos.
proc macro_boxes {pattern} {
    global block dbu
    set boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            set box [$inst getBBox]
            lappend boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
        }
    }
    lsort -real -index 1 $boxes
}
set coefficient_boxes [macro_boxes u_coef_store.*]
set coefficient_west [expr {[lindex $coefficient_boxes 0 0] - $halo_other_edge}]
set coefficient_east [expr {[lindex $coefficient_boxes 0 2] + $halo_other_edge}]
set shot_west [expr {[tcl::mathfunc::min {*}[lmap box [macro_boxes u_shot_buffer.*] {lindex $box 0}]] - $halo_other_edge}]
proc zone_of {x} {
    global coefficient_west coefficient_east shot_west
    if {$x < $coefficient_west} { return queue }
    if {$x < $coefficient_east} { return coefficient }
    if {$x < $shot_west} { return logic }
    return east
}

# Nearest point of a cell row, since the rows are cut around every macro.
proc row_point {x y} {
    global block dbu
    set best [list $x $y]
    set best_distance inf
    foreach row [$block getRows] {
        set box [$row getBBox]
        set px [expr {min(max($x, [$box xMin] / double($dbu) + 2), [$box xMax] / double($dbu) - 8)}]
        set py [expr {min(max($y, [$box yMin] / double($dbu)), [$box yMax] / double($dbu))}]
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$distance < $best_distance} {
            set best [list $px $py]
            set best_distance $distance
        }
    }
    return $best
}

# SINKS
# Each register and clock gate of the clock joins the tap of the zone it stands in. A gate weighs as many as the
# registers behind it, so that each tap lies where most of its zone's registers enter the tree.
set root [$block findNet $trunk_clock]
set zone_sinks {}
foreach zone $trunk_zones {
    dict set zone_sinks $zone {}
    dict set weights $zone {0 0.0 0.0}
}
foreach iterm [$root getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    set x [expr {$x / double($dbu)}]
    set y [expr {$y / double($dbu)}]
    set zone [zone_of $x]
    dict lappend zone_sinks $zone $iterm
    set weight 1
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $clock_gate_cell} {
        set weight [llength [[[$inst findITerm GCLK] getNet] getITerms]]
    }
    lassign [dict get $weights $zone] total sum_x sum_y
    dict set weights $zone [list [expr {$total + $weight}] [expr {$sum_x + $weight * $x}] [expr {$sum_y + $weight * $y}]]
}
set taps {}
foreach zone $trunk_zones {
    lassign [dict get $weights $zone] total sum_x sum_y
    if {$total == 0} {
        error "no $trunk_clock sink in the $zone zone"
    }
    dict set taps $zone [row_point [expr {$sum_x / $total}] [expr {$sum_y / $total}]]
    puts [format "%s tap at (%.0f, %.0f) um for %d sinks" $zone {*}[dict get $taps $zone] [llength [dict get $zone_sinks $zone]]]
}

# TRUNK PATHS
# The trunk climbs from the clock pin to a fork at the east mouth of a coefficient band. The branches to the queue
# and coefficient taps run west through that band, the others straight to their taps. Every branch is drawn as long
# as the longest: a shorter one takes a detour off its last leg, across the leg, to whichever side stays on rows.
proc path_length {points} {
    set length 0.0
    foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
        set length [expr {$length + abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
    }
    return $length
}
proc detour {points depth} {
    set a [lindex $points end-1]
    set b [lindex $points end]
    set best ""
    set best_miss inf
    set across [expr {abs([lindex $b 0] - [lindex $a 0])}]
    set along [expr {abs([lindex $b 1] - [lindex $a 1])}]
    set sides {0 1 0 -1 1 0 -1 0}
    if {$across > 2 * $along} {
        set sides {0 1 0 -1}
    } elseif {$along > 2 * $across} {
        set sides {1 0 -1 0}
    }
    foreach {dx dy} $sides {
        set out_a [list [expr {[lindex $a 0] + $dx * $depth}] [expr {[lindex $a 1] + $dy * $depth}]]
        set out_b [list [expr {[lindex $b 0] + $dx * $depth}] [expr {[lindex $b 1] + $dy * $depth}]]
        set miss 0.0
        foreach point [list $out_a $out_b] {
            lassign [row_point {*}$point] px py
            set miss [expr {$miss + abs($px - [lindex $point 0]) + abs($py - [lindex $point 1])}]
        }
        if {$miss < $best_miss} {
            set best [concat [lrange $points 0 end-1] [list $out_a $out_b $b]]
            set best_miss $miss
        }
    }
    return $best
}

set pin_x 0
set pin_y 0
foreach bpin [[$block findBTerm $trunk_clock] getBPins] {
    set box [$bpin getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}
# Of the coefficient bands, the fork takes one that gives the shortest way to the farthest tap, within one trunk step;
# of those, the one with the shortest branches, since the branches are what must match.
set bands {}
foreach lower [lrange $coefficient_boxes 0 end-1] upper [lrange $coefficient_boxes 1 end] {
    set band_low [lindex $lower 3]
    set band_high [lindex $upper 1]
    if {$band_high - $band_low < $least_band} continue
    set band_y [expr {($band_low + $band_high) / 2.0}]
    set fork [row_point [expr {$coefficient_east + 5}] $band_y]
    set mouth [row_point [expr {$coefficient_west + 5}] $band_y]
    set candidate {}
    foreach zone $trunk_zones {
        set tap [dict get $taps $zone]
        if {$zone in {queue coefficient}} {
            dict set candidate $zone [list $fork $mouth $tap]
        } else {
            dict set candidate $zone [list $fork $tap]
        }
    }
    set longest [tcl::mathfunc::max {*}[lmap zone $trunk_zones {path_length [dict get $candidate $zone]}]]
    set climb [list [list $pin_x $pin_y] [list [lindex $fork 0] $pin_y] $fork]
    lappend bands [list [expr {[path_length $climb] + $longest}] $longest $climb $candidate]
}
set shortest [lindex [lsort -real -index 0 $bands] 0 0]
set branch_length inf
foreach band $bands {
    lassign $band length longest climb candidate
    if {$length <= $shortest + $trunk_span && $longest < $branch_length} {
        set branch_length $longest
        set root_path $climb
        set paths $candidate
    }
}
foreach zone $trunk_zones {
    set path [dict get $paths $zone]
    set short [expr {$branch_length - [path_length $path]}]
    if {$short > 1.0} {
        dict set paths $zone [detour $path [expr {$short / 2.0}]]
    }
}

# TRUNK CELLS
# Each path gets its cells at equal steps of its length, the last one at its end, so that every branch has the same
# count of cells and of wire between them.
proc point_at {points distance} {
    foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
        set leg [expr {abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
        if {$distance <= $leg || $leg == 0} {
            set share [expr {$leg == 0 ? 0.0 : $distance / $leg}]
            return [list [expr {[lindex $a 0] + $share * ([lindex $b 0] - [lindex $a 0])}] \
                [expr {[lindex $a 1] + $share * ([lindex $b 1] - [lindex $a 1])}]]
        }
        set distance [expr {$distance - $leg}]
    }
    return [lindex $points end]
}
set trunk_master [[ord::get_db] findMaster $trunk_buffer]
set trunk_cells {}
proc trunk_chain {name points count input} {
    global block dbu trunk_master trunk_cells
    set length [path_length $points]
    set net $input
    for {set index 1} {$index <= $count} {incr index} {
        lassign [row_point {*}[point_at $points [expr {$length * $index / $count}]]] x y
        set cell [odb::dbInst_create $block $trunk_master "${name}_$index"]
        $cell setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $cell setPlacementStatus PLACED
        [$cell findITerm A] connect $net
        set net [odb::dbNet_create $block "${name}_$index"]
        $net setSigType CLOCK
        [$cell findITerm X] connect $net
        lappend trunk_cells $cell
    }
    return $net
}
set root_count [expr {int(ceil([path_length $root_path] / $trunk_span))}]
set branch_count [expr {int(ceil($branch_length / $trunk_span))}]
set fork_net [trunk_chain ${trunk_clock}_trunk $root_path $root_count $root]
set tap_nets {}
foreach zone $trunk_zones {
    set tap_net [trunk_chain ${trunk_clock}_${zone} [dict get $paths $zone] $branch_count $fork_net]
    dict set tap_nets $zone $tap_net
    foreach iterm [dict get $zone_sinks $zone] {
        $iterm disconnect
        $iterm connect $tap_net
    }
}
puts [format "%s trunk: %d cells to the fork over %.0f um, then %d cells to each tap over %.0f um" \
    $trunk_clock $root_count [path_length $root_path] $branch_count $branch_length]
global_connect
detailed_placement

# Wire between the trunk's cells once they are legal, from the pin to each tap.
proc cells_length {start cells} {
    global dbu
    set length 0.0
    foreach cell $cells {
        lassign [$cell getLocation] x y
        set length [expr {$length + abs($x / double($dbu) - [lindex $start 0]) + abs($y / double($dbu) - [lindex $start 1])}]
        set start [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
    return $length
}
set root_cells [lrange $trunk_cells 0 $root_count-1]
lassign [[lindex $root_cells end] getLocation] x y
set fork_point [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
set root_wire [cells_length [list $pin_x $pin_y] $root_cells]
foreach zone $trunk_zones index [lsearch -all $trunk_zones *] {
    set first [expr {$root_count + $index * $branch_count}]
    set branch_wire [cells_length $fork_point [lrange $trunk_cells $first [expr {$first + $branch_count - 1}]]]
    puts [format "%s tap: %.0f um of trunk from the pin, %.0f um of it from the fork" $zone [expr {$root_wire + $branch_wire}] $branch_wire]
}

# TREES BELOW THE TAPS
# Given nets, the tree builder builds on those alone and leaves the trunk as it is. A gated net gets a tree only if
# it is listed, and trees built in one call are not balanced against each other. The gated nets are therefore built
# first, and the tap nets and the other clocks' roots after them, so that the upper trees allow for the lower ones.
set gated_nets {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $clock_gate_cell} {
        lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
set root_nets [lmap net [dict values $tap_nets] {$net getName}]
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set name [get_full_name $source]
        if {$name ne $trunk_clock} {
            lappend root_nets $name
        }
    }
}
build_clock_trees $clock_skew_limit $gated_nets
build_clock_trees $clock_skew_limit $root_nets

# TAP BALANCE
# The trees below the taps differ in latency with the size and spread of their zones, and the tree builder does not
# balance them against each other. A tap whose registers lie early, by the middle of their span, gets trunk cells
# ahead of its last one until it is within half a cell's delay of the latest tap.
proc tap_registers {net} {
    global clock_gate_cell
    set names {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {$master eq $clock_gate_cell} {
            set names [concat $names [tap_registers [[$inst findITerm GCLK] getNet]]]
        } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
            set output [$inst findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]]
            set names [concat $names [tap_registers [$output getNet]]]
        } elseif {![[$inst getMaster] isBlock]} {
            lappend names [string map {\\ ""} [$inst getName]/[[$iterm getMTerm] getName]]
        }
    }
    return $names
}
set tap_registers {}
dict for {zone net} $tap_nets {
    foreach name [tap_registers $net] {
        dict set tap_registers $name $zone
    }
}
proc arrival {cell pin} {
    get_property [get_pins [$cell getName]/$pin] arrival_max_rise
}

estimate_parasitics -placement
set feed_cell [lindex $trunk_cells end-1]
set tolerance [expr {([arrival $feed_cell X] - [arrival $feed_cell A]) / 2.0}]
set added 0
for {set round 0} {$round < 12} {incr round} {
    set spans {}
    foreach pin [all_registers -clock $trunk_clock -clock_pins] {
        set name [string map {\\ ""} [get_full_name $pin]]
        if {![dict exists $tap_registers $name]} continue
        set zone [dict get $tap_registers $name]
        set value [get_property $pin arrival_max_rise]
        if {![dict exists $spans $zone]} {
            dict set spans $zone [list $value $value]
        }
        lassign [dict get $spans $zone] early late
        dict set spans $zone [list [expr {min($early, $value)}] [expr {max($late, $value)}]]
    }
    set middles {}
    dict for {zone span} $spans {
        puts [format "%s tap registers at %.3f to %.3f ns" $zone {*}$span]
        dict set middles $zone [expr {([lindex $span 0] + [lindex $span 1]) / 2.0}]
    }
    set latest [tcl::mathfunc::max {*}[dict values $middles]]
    set padded 0
    dict for {zone middle} $middles {
        if {$latest - $middle < $tolerance} continue
        set last [$block findInst [[dict get $tap_nets $zone] getName]]
        set input [$last findITerm A]
        set feed [$input getNet]
        incr added
        set pad [odb::dbInst_create $block $trunk_master "[$last getName]_pad_$added"]
        $pad setLocation {*}[$last getLocation]
        $pad setPlacementStatus PLACED
        set net [odb::dbNet_create $block "[$last getName]_pad_$added"]
        $net setSigType CLOCK
        $input disconnect
        [$pad findITerm A] connect $feed
        [$pad findITerm X] connect $net
        $input connect $net
        lappend trunk_cells $pad
        incr padded
    }
    if {$padded == 0} break
    detailed_placement
    estimate_parasitics -placement
}
puts "$added trunk cells pad the early taps"

# Later repairs would size or remove the trunk's cells. Its nets stay free, since the macros' branch may tap one.
set_dont_touch [lmap cell $trunk_cells {get_cells [$cell getName]}]
