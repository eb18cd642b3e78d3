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

# CLOCK TREES
build_clock_trees $clock_skew_limit
estimate_parasitics -placement

# clk_axi reaches its 154 registers sooner than clk_core its 13,000. Buffers at its root delay it until the mean
# arrivals of the two trees meet within clock_align_tolerance, because every path between the clocks is timed.
proc mean_arrival {clock} {
    set total 0.0
    set count 0
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[string match *.u_macro/* [get_full_name $pin]]} continue
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
        incr count
    }
    expr {$total / $count}
}
for {set added 0} {$added < 12} {incr added} {
    set gap [expr {[mean_arrival clk_core] - [mean_arrival clk_axi]}]
    puts [format "clk_core reaches its registers %.3f ns after clk_axi" $gap]
    if {$gap < $clock_align_tolerance} break
    insert_buffer -net clk_axi -buffer_cell $clock_align_buffer -buffer_name clk_axi_align -net_name clk_axi_align
    detailed_placement
    estimate_parasitics -placement
}

# EARLY BRANCH
# Each macro gets a buffer beside its clock pins, fed over its own wire by a second buffer that stands beside the
# driver of a clk_core tree net: the nearest net that carries the clock in phase, lies ahead of every clock gate and
# arrives early enough for the planned lead. The tree net takes only one more input, so its own registers keep
# their arrival.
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

set register_arrival [mean_arrival clk_core]
set taps {}
foreach entry [tree_nets [$block findNet clk_core] 0] {
    lassign $entry net inverted
    set driver [net_driver $net]
    if {$inverted || $driver eq ""} continue
    set arrival [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_max_rise]
    lappend taps [list $net $arrival {*}[lrange [$driver getAvgXY] 1 2]]
}
set buffer_master [[ord::get_db] findMaster $macro_clock_buffer]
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
        lassign $tap net arrival tap_x tap_y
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
    lassign $best tap_net arrival tap_x tap_y

    set feed [odb::dbInst_create $block $buffer_master "${name}_clock_feed"]
    $feed setLocation $tap_x $tap_y
    $feed setPlacementStatus PLACED
    set buffer [odb::dbInst_create $block $buffer_master "${name}_clock_buffer"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set trunk [odb::dbNet_create $block "${name}_clock_trunk"]
    set branch [odb::dbNet_create $block "${name}_clock"]
    $trunk setSigType CLOCK
    $branch setSigType CLOCK
    [$feed findITerm A] connect $tap_net
    [$feed findITerm X] connect $trunk
    [$buffer findITerm A] connect $trunk
    [$buffer findITerm X] connect $branch
    foreach pin $pins {
        [$inst findITerm $pin] connect $branch
    }
    puts [format "%s: clock from %s, %.0f um away" $name [$tap_net getName] [expr {$best_distance / double($dbu)}]]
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

write_db $build/4_1_cts.odb
write_def $build/4_1_cts.def
