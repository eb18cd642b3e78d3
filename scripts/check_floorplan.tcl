set misses 0
proc miss {text} {
    global misses
    puts "MISS  $text"
    incr misses
}
proc pass {text} {
    puts "PASS  $text"
}
proc finish {} {
    global misses
    if {$misses > 0} {
        puts "check_floorplan: $misses misses"
        exit 1
    }
    puts "check_floorplan: all passed"
    exit 0
}

if {![info exists ::env(CHECK_DEF)] || ![file exists $::env(CHECK_DEF)]} {
    miss "no DEF to check (CHECK_DEF)"
    finish
}
set ::env(BUILD_DIR) [file dirname $::env(CHECK_DEF)]
if {![info exists ::env(THREADS)]} { set ::env(THREADS) 2 }
source flow/load.tcl
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
proc um {value} { expr {$value / double($::dbu)} }

# OUTLINE AND UTILIZATION
set macros {}
set cells {}
set cell_area 0.0
set macro_area 0.0
set placed_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
        lappend cells $inst
        set cell_area [expr {$cell_area + $area}]
        if {[$inst isPlaced]} { incr placed_cells }
    }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
set aspect [expr {double([$core dx]) / [$core dy]}]
if {abs($aspect - $core_aspect) > 0.02} {
    miss [format "core aspect %.3f, planned %.2f" $aspect $core_aspect]
} else {
    pass [format "core %.1f x %.1f um, aspect %.3f" [um [$core dx]] [um [$core dy]] $aspect]
}
set floorplan_only [expr {$placed_cells == 0}]
if {$floorplan_only} {
    if {abs($utilization - $core_utilization) > 0.01} {
        miss [format "utilization %.1f%% at the floorplan, planned %.0f%%" [expr {100 * $utilization}] [expr {100 * $core_utilization}]]
    } else {
        pass [format "utilization %.1f%% at the floorplan" [expr {100 * $utilization}]]
    }
} elseif {$utilization > $placed_utilization} {
    miss [format "utilization %.1f%% with %d placed cells, ceiling %.0f%%" [expr {100 * $utilization}] $placed_cells [expr {100 * $placed_utilization}]]
} else {
    pass [format "utilization %.1f%% with %d placed cells" [expr {100 * $utilization}] $placed_cells]
}

# MACROS
if {[llength $macros] != 17} {
    miss "[llength $macros] macros, planned 17"
}
set halo_boxes {}
foreach inst $macros {
    set name [$inst getName]
    set orientation [$inst getOrient]
    set box [$inst getBBox]
    if {$orientation ni {R0 MX}} {
        miss "$name stands in $orientation; macros lie flat (R0 or MX)"
        continue
    }
    if {[$box xMin] % 5 || [$box yMin] % 5} {
        miss "$name is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
        miss "$name lies outside the core"
    }
    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
        miss "$name has no halo"
        continue
    }
    set pin_edge [expr {$orientation eq "R0" ? "south" : "north"}]
    set margins [dict create west [um [$halo xMin]] south [um [$halo yMin]] east [um [$halo xMax]] north [um [$halo yMax]]]
    dict for {edge margin} $margins {
        set planned [expr {$edge eq $pin_edge ? $halo_pin_edge : $halo_other_edge}]
        if {abs($margin - $planned) > 0.001} {
            miss "$name keeps $margin um on its $edge edge, planned $planned"
        }
    }
    lappend halo_boxes [list $name \
        [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
        [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
}
pass "[llength $macros] macros checked for orientation, grid and halos"

# Keep-outs: no cell may stand in a macro's halo, beyond the tie cells of the macro's own pins.
if {!$floorplan_only} {
    set intruders 0
    foreach inst $cells {
        if {![$inst isPlaced]} continue
        set box [$inst getBBox]
        foreach entry $halo_boxes {
            lassign $entry name x0 y0 x1 y1
            if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
                if {$intruders < 5} { miss "[$inst getName] stands in the halo of $name" }
                incr intruders
            }
        }
    }
    if {$intruders > 5} {
        miss "[expr {$intruders - 5}] more cells stand in macro halos"
    } elseif {$intruders == 0} {
        pass "no cell stands in a macro halo"
    }
}

# PINS
set edge_of_port {}
foreach {edge patterns} $port_edges {
    foreach pattern $patterns {
        foreach bterm [$block getBTerms] {
            if {[string match $pattern [$bterm getName]]} { dict set edge_of_port [$bterm getName] $edge }
        }
    }
}
set signal_ports 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr signal_ports
    if {![dict exists $edge_of_port $name]} {
        miss "port $name has no planned edge"
        continue
    }
    set planned [dict get $edge_of_port $name]
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
        miss "port $name has no pin"
        continue
    }
    foreach pin $pins {
        set box [$pin getBBox]
        set found [expr {[$box xMin] == [$die xMin] ? "left" : [$box xMax] == [$die xMax] ? "right" :
                         [$box yMax] == [$die yMax] ? "top" : [$box yMin] == [$die yMin] ? "bottom" : "inside"}]
        if {$found ne $planned} {
            miss "port $name is on the $found edge, planned $planned"
        }
        foreach shape [$pin getBoxes] {
            if {[[$shape getTechLayer] getName] eq $power_only_layer} {
                miss "signal port $name has a pin on $power_only_layer"
            }
        }
    }
}
pass "$signal_ports signal ports checked for their edges"

# The taps come with the power grid, after the floorplan.
foreach net_name [expr {$floorplan_only ? {} : {VDD VSS}}] {
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        miss "$net_name has no taps"
        continue
    }
    set north 0
    set south 0
    foreach pin [$bterm getBPins] {
        set box [$pin getBBox]
        foreach shape [$pin getBoxes] {
            if {[[$shape getTechLayer] getName] ne $power_only_layer} {
                miss "a $net_name tap is not on $power_only_layer"
            }
        }
        set share [expr {double([$box xCenter] - [$core xMin]) / [$core dx]}]
        set near 0
        foreach planned $supply_taps {
            if {abs($share - $planned) < 0.02} { set near 1 }
        }
        if {!$near} { miss [format "a %s tap stands at %.3f of the width" $net_name $share] }
        if {[$box yMax] == [$die yMax]} { incr north }
        if {[$box yMin] == [$die yMin]} { incr south }
    }
    if {$north != 3 || $south != 3} {
        miss "$net_name has $north taps on the north edge and $south on the south, planned 3 and 3"
    } else {
        pass "$net_name enters at three taps on each of the north and south edges"
    }
}

# ROUTING LAYERS
lassign [split $signal_layers -] lowest highest
set lowest_level [[$tech findLayer $lowest] getRoutingLevel]
set highest_level [[$tech findLayer $highest] getRoutingLevel]
if {$lowest_level < [[$tech findLayer Metal1] getRoutingLevel] || $highest_level > [[$tech findLayer TopMetal1] getRoutingLevel]} {
    miss "signal layers $signal_layers reach beyond Metal1 to TopMetal1"
} else {
    pass "signal layers $signal_layers, $power_only_layer for power only"
}
set top_wires 0
set def_file [open $::env(CHECK_DEF)]
set in_nets 0
while {[gets $def_file line] >= 0} {
    if {[regexp {^NETS } $line]} { set in_nets 1 }
    if {[regexp {^END NETS} $line]} { break }
    if {$in_nets && [string match "* $power_only_layer *" $line]} { incr top_wires }
}
close $def_file
if {$top_wires > 0} {
    miss "$top_wires signal wire segments are routed on $power_only_layer"
}

# SCAN CHAINS
# A chain is traced from scan_in through buffers, inverters and scan inputs (SCD) to scan_out.
proc is_buffer {inst} {
    regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]
}
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}
proc next_flops {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD"} {
            lappend found $inst
        } elseif {[is_buffer $inst]} {
            set output [output_net $inst]
            if {$output ne "NULL"} { set found [concat $found [next_flops $output]] }
        }
    }
    return $found
}
proc reaches_port {net port} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port} { return 1 }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
            set output [output_net [$iterm getInst]]
            if {$output ne "NULL" && [reaches_port $output $port]} { return 1 }
        }
    }
    return 0
}
proc clock_port {iterm} {
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} { set iterm [$inst findITerm A] }
        if {$iterm eq "NULL"} { return "" }
    }
}

if {!$floorplan_only} {
    set scan_flops 0
    set spare_flops 0
    foreach inst $cells {
        if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
        if {[string match spare_* [$inst getName]]} {
            incr spare_flops
        } else {
            incr scan_flops
        }
    }
    puts "INFO  $spare_flops spare flops stay outside the chains"
    set chained 0
    set core_lengths {}
    for {set chain 0} {$chain < $core_chains + 1} {incr chain} {
        set scan_in [$block findBTerm "scan_in\[$chain\]"]
        set net [expr {$scan_in eq "NULL" ? "NULL" : [$scan_in getNet]}]
        set planned [expr {$chain == $axi_chain ? "clk_axi" : "clk_core"}]
        set length 0
        set last ""
        set broken 0
        while {$net ne "NULL" && ![reaches_port $net "scan_out\[$chain\]"]} {
            set next [next_flops $net]
            if {[llength $next] != 1} {
                miss "chain $chain forks or stops after $length flops"
                set broken 1
                break
            }
            set last [lindex $next 0]
            if {[clock_port [$last findITerm CLK]] ne $planned} {
                miss "chain $chain holds [$last getName], which is not on $planned"
            }
            incr length
            if {$length > $scan_flops} {
                miss "chain $chain loops"
                set broken 1
                break
            }
            set net [[$last findITerm Q] getNet]
        }
        if {$net eq "NULL" && !$broken} {
            miss "chain $chain does not reach scan_out\[$chain\]"
        }
        if {$last ne "" && [string match *u_reset_sync* [$last getName]]} {
            miss "chain $chain ends on the synchronizer flop [$last getName]"
        }
        if {$chain != $axi_chain} { lappend core_lengths $length }
        incr chained $length
        puts "INFO  chain $chain: $length flops on $planned"
    }
    if {$chained != $scan_flops} {
        miss "$chained of $scan_flops scan flops are on chains"
    } else {
        pass "every one of $scan_flops scan flops is on a chain"
    }
    set longest [tcl::mathfunc::max {*}$core_lengths]
    set shortest [tcl::mathfunc::min {*}$core_lengths]
    set mean [expr {[tcl::mathop::+ {*}$core_lengths] / double([llength $core_lengths])}]
    if {$mean == 0 || ($longest - $shortest) > $chain_balance * $mean} {
        miss "clk_core chains run from $shortest to $longest flops, beyond $chain_balance of their mean"
    } else {
        pass "clk_core chains run from $shortest to $longest flops"
    }
}

finish
