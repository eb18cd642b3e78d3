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
        puts "check_clocks: $misses misses"
        exit 1
    }
    puts "check_clocks: all passed"
    exit 0
}

if {![info exists ::env(CHECK_DEF)] || ![file exists $::env(CHECK_DEF)]} {
    miss "no DEF to check (CHECK_DEF)"
    finish
}
set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "slow"}]
set ::env(BUILD_DIR) [file dirname $::env(CHECK_DEF)]
if {![info exists ::env(THREADS)]} { set ::env(THREADS) 2 }
set timing_corners $corner
source flow/load.tcl
read_def $::env(CHECK_DEF)
set ::clock_tree_built 1
read_sdc constraints/ovc_func.sdc
read_wire_values
set_propagated_clock [all_clocks]

# PARASITICS
# A routed design is extracted; a placed one is estimated from its placement.
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    extract_wires check_clocks_$corner
} else {
    estimate_parasitics -placement
}
puts "INFO  corner $corner, [expr {$routed ? "extracted" : "estimated"}] parasitics"

# INSERTION DELAY AND SKEW
# Latency is the arrival of the rising edge at each clock pin, from the clock port. Register sinks and macro pins
# are counted apart, since the macros take an early branch on purpose.
proc arrivals {clock} {
    set registers {}
    set macros {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq ""} continue
        if {[string match *.u_macro/* [get_full_name $pin]]} {
            lappend macros $arrival
        } else {
            lappend registers $arrival
        }
    }
    list [lsort -real $registers] [lsort -real $macros]
}
proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

set means {}
foreach clock {clk_core clk_axi} {
    lassign [arrivals $clock] registers macros
    if {[llength $registers] == 0} {
        miss "$clock reaches no register"
        continue
    }
    set low [lindex $registers 0]
    set high [lindex $registers end]
    dict set means $clock [mean $registers]
    puts [format "INFO  %s: %d registers, insertion %.3f to %.3f ns, mean %.3f ns, skew %.3f ns" \
        $clock [llength $registers] $low $high [mean $registers] [expr {$high - $low}]]
    if {$high - $low > $clock_skew_budget($corner)} {
        miss [format "%s registers lie %.3f ns apart, budget %.3f ns" $clock [expr {$high - $low}] $clock_skew_budget($corner)]
    } else {
        pass [format "%s skew %.3f ns" $clock [expr {$high - $low}]]
    }
    if {[llength $macros]} {
        puts [format "INFO  %s: %d macro clock pins, insertion %.3f to %.3f ns" $clock [llength $macros] [lindex $macros 0] [lindex $macros end]]
        set lowest_lead [expr {[mean $registers] - [lindex $macros end]}]
        set highest_lead [expr {[mean $registers] - [lindex $macros 0]}]
        # The lead is planned at the slow corner; at the others it shrinks with every delay of the tree.
        if {$corner ne "slow"} {
            puts [format "INFO  macros lead the %s registers by %.3f to %.3f ns" $clock $lowest_lead $highest_lead]
        } elseif {$lowest_lead < 0.5 * $macro_clock_lead || $highest_lead > 1.5 * $macro_clock_lead} {
            miss [format "macros lead the %s registers by %.3f to %.3f ns, planned %.2f ns" $clock $lowest_lead $highest_lead $macro_clock_lead]
        } else {
            pass [format "macros lead the %s registers by %.3f to %.3f ns" $clock $lowest_lead $highest_lead]
        }
    }
}

# BALANCE BETWEEN THE CLOCKS
if {[dict size $means] == 2} {
    set gap [expr {[dict get $means clk_core] - [dict get $means clk_axi]}]
    if {abs($gap) > 2 * $clock_align_tolerance} {
        miss [format "clk_core reaches its registers %.3f ns after clk_axi, limit %.3f ns" $gap [expr {2 * $clock_align_tolerance}]]
    } else {
        pass [format "clk_core reaches its registers %.3f ns after clk_axi" $gap]
    }
}

finish
