set timing_corners {slow fast}
source flow/load.tcl
source $::env(LAYOUT_HOOKS)
read_db $build/3_3_detail_place.odb
read_sdc constraints/ovc_func.sdc
read_wire_values
set_routing_layers -signal $signal_layers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# MACRO CLOCK PINS
# The macros' clock pins leave the clock net for the tree's build and get an early branch after it, so that they see
# each edge macro_clock_lead before the registers. That meets most of the SRAM inputs' hold and shortens every read path.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[string match *CLK [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            dict lappend macro_clocks [$inst getName] [[$iterm getMTerm] getName]
            $iterm disconnect
        }
    }
}

# CLOCK GATE COPIES
# The RTL's clock gates drive registers spread over up to 2,000 um, and the tree builder balances the long subtree
# below such a gate only coarsely, with hops of 400 to 600 um across the macros. Each gate's registers are therefore
# halved along the longer side, where the halves lie tightest, until no group is wider than clock_gate_span. The gate
# keeps the group nearest to it and each other group gets a copy with the same inputs, placed among its registers, so
# that the tree reaches every group at its top level.
proc register_groups {sinks span} {
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {max($width, $height) <= $span} {
        return [list $sinks]
    }
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $sinks]
    set count [llength $sorted]
    set sum 0.0
    set squares 0.0
    foreach sink $sorted {
        set value [lindex $sink $axis]
        set sum [expr {$sum + $value}]
        set squares [expr {$squares + double($value) * $value}]
    }
    set best_cost inf
    set cut 1
    set left_sum 0.0
    set left_squares 0.0
    for {set left 1} {$left < $count} {incr left} {
        set value [lindex $sorted $left-1 $axis]
        set left_sum [expr {$left_sum + $value}]
        set left_squares [expr {$left_squares + double($value) * $value}]
        set right_sum [expr {$sum - $left_sum}]
        set cost [expr {$left_squares - $left_sum * $left_sum / $left
            + $squares - $left_squares - $right_sum * $right_sum / ($count - $left)}]
        if {$cost < $best_cost} {
            set best_cost $cost
            set cut $left
        }
    }
    concat [register_groups [lrange $sorted 0 $cut-1] $span] [register_groups [lrange $sorted $cut end] $span]
}

set gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $clock_gate_cell && ![string match spare_* [$inst getName]]} {
        lappend gates $inst
    }
}
set copies 0
foreach gate $gates {
    set gated [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gated getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            lappend sinks [list $iterm $x $y]
        }
    }
    set groups [register_groups $sinks [expr {round($clock_gate_span * $dbu)}]]
    if {[llength $groups] < 2} continue

    set places {}
    foreach group $groups {
        set x [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group])}]
        set y [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / double([llength $group])}]
        set nearest ""
        set nearest_distance inf
        foreach sink $group {
            set distance [expr {abs([lindex $sink 1] - $x) + abs([lindex $sink 2] - $y)}]
            if {$distance < $nearest_distance} {
                set nearest [[lindex $sink 0] getInst]
                set nearest_distance $distance
            }
        }
        lappend places [$nearest getLocation]
    }
    lassign [$gate getLocation] gate_x gate_y
    set kept 0
    set kept_distance inf
    for {set index 0} {$index < [llength $places]} {incr index} {
        lassign [lindex $places $index] x y
        set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
        if {$distance < $kept_distance} {
            set kept $index
            set kept_distance $distance
        }
    }
    $gate setLocation {*}[lindex $places $kept]

    set number 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
        if {$index == $kept} continue
        incr number
        set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_clone_$number"]
        $copy setLocation {*}[lindex $places $index]
        $copy setPlacementStatus PLACED
        foreach pin {CLK GATE SCE} {
            [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block "[$gated getName]_clone_$number"]
        $net setSigType CLOCK
        [$copy findITerm GCLK] connect $net
        foreach sink [lindex $groups $index] {
            [lindex $sink 0] disconnect
            [lindex $sink 0] connect $net
        }
        incr copies
    }
    puts [format "%s: %d registers in %d groups" [$gate getName] [llength $sinks] [llength $groups]]
}
puts "$copies clock gate copies for [llength $gates] gates"
global_connect
detailed_placement

# CLOCK TREES
build_clock_trees $clock_skew_limit
estimate_parasitics -placement

# clk_axi reaches its 154 registers sooner than clk_core its 13,000. Buffers at its root delay it until the mean
# arrivals of the two trees meet within clock_align_tolerance, because every path between the clocks is timed.
for {set added 0} {$added < 12} {incr added} {
    set gap [expr {[mean_arrival clk_core] - [mean_arrival clk_axi]}]
    puts [format "clk_core reaches its registers %.3f ns after clk_axi" $gap]
    if {$gap < $clock_align_tolerance} break
    insert_buffer -net clk_axi -buffer_cell $clock_align_buffer -buffer_name clk_axi_align -net_name clk_axi_align
    detailed_placement
    estimate_parasitics -placement
}

# EARLY BRANCH
# Each macro gets a buffer beside its clock pins, fed over its own wire by a second buffer (an inverter on an inverted
# net) placed beside the driver of a clk_core tree net: the nearest net that lies ahead of every clock gate and arrives
# early enough for the planned lead. A small feed buffer joins the branch to the tree net. Hung on the net itself, the
# second buffer's input load slowed the other branches of weak tree drivers and the gates below them.
proc tree_nets {net inverted} {
    set found [list [list $net $inverted]]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^sg13g2_(buf|inv)_} $master]} continue
        set output [$inst findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]]
        if {[$output getNet] eq "NULL"} continue
        set found [concat $found [tree_nets [$output getNet] [expr {$inverted ^ [string match *inv* $master]}]]]
    }
    return $found
}
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# With the gates copied, the tree runs its in-phase nets from the root straight to about 1.2 ns, past the arrivals
# that the lead asks for, so an inverted tree net is taken too, with an inverter as the feed of its branch.
set register_arrival [mean_arrival clk_core]
set taps {}
foreach entry [tree_nets [$block findNet clk_core] 0] {
    lassign $entry net inverted
    set driver [net_driver $net]
    if {$driver eq ""} continue
    set edge [expr {$inverted ? "arrival_max_fall" : "arrival_max_rise"}]
    set arrival [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] $edge]
    lappend taps [list $net $arrival {*}[lrange [$driver getAvgXY] 1 2] $inverted]
}
set feed_master [[ord::get_db] findMaster $macro_clock_feed]
set buffer_master [[ord::get_db] findMaster $macro_clock_buffer]
set inverter_master [[ord::get_db] findMaster $macro_clock_inverter]
dict for {name pins} $macro_clocks {
    set inst [$block findInst $name]
    set x 0
    set y 0
    foreach pin $pins {
        lassign [[$inst findITerm $pin] getAvgXY] found px py
        incr x $px
        incr y $py
    }
    set x [expr {$x / [llength $pins]}]
    set y [expr {$y / [llength $pins]}]

    set best ""
    set best_distance inf
    foreach tap $taps {
        lassign $tap net arrival tap_x tap_y inverted
        set early [expr {$register_arrival - $arrival - $macro_clock_lead}]
        if {$early < $macro_branch_delay(low) || $early > $macro_branch_delay(high)} continue
        set length [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
        if {$length < $best_distance} {
            set best $tap
            set best_distance $length
        }
    }
    if {$best eq ""} {
        error "no net of the clk_core tree arrives early enough for $name"
    }
    lassign $best tap_net arrival tap_x tap_y inverted

    set feed [odb::dbInst_create $block $feed_master "${name}_clock_feed"]
    $feed setLocation $tap_x $tap_y
    $feed setPlacementStatus PLACED
    set driver [odb::dbInst_create $block [expr {$inverted ? $inverter_master : $buffer_master}] "${name}_clock_driver"]
    $driver setLocation $tap_x $tap_y
    $driver setPlacementStatus PLACED
    set buffer [odb::dbInst_create $block $buffer_master "${name}_clock_buffer"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set stub [odb::dbNet_create $block "${name}_clock_stub"]
    set trunk [odb::dbNet_create $block "${name}_clock_trunk"]
    set branch [odb::dbNet_create $block "${name}_clock"]
    $stub setSigType CLOCK
    $trunk setSigType CLOCK
    $branch setSigType CLOCK
    [$feed findITerm A] connect $tap_net
    [$feed findITerm X] connect $stub
    [$driver findITerm A] connect $stub
    [$driver findITerm [expr {$inverted ? "Y" : "X"}]] connect $trunk
    [$buffer findITerm A] connect $trunk
    [$buffer findITerm X] connect $branch
    foreach pin $pins {
        [$inst findITerm $pin] connect $branch
    }
    puts [format "%s: clock from %s%s, %.0f um away" $name [$tap_net getName] [expr {$inverted ? " (inverted)" : ""}] \
        [expr {$best_distance / double($dbu)}]]
}
global_connect
detailed_placement
estimate_parasitics -placement
dict for {name pins} $macro_clocks {
    foreach pin $pins {
        set arrival [get_property [get_pins $name/$pin] arrival_max_rise]
        puts [format "%s/%s: %.3f ns ahead of the registers" $name $pin [expr {$register_arrival - $arrival}]]
    }
}

# TIMING REPAIR
# Port budgets count from the mean clock arrival once the tree stands, so the constraints are read again. Shift holds
# scan_en high, which the functional constraints hold low: lifting that case times the chains' hold here too.
set ::clock_tree_built 1
read_sdc constraints/ovc_func.sdc
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

count_spares
write_db $build/4_1_cts.odb
write_def $build/4_1_cts.def
