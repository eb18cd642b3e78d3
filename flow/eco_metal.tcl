set timing_corners {slow fast}
source flow/load.tcl
set started [clock seconds]
set base $::env(ECO_BASE)
if {[file normalize $base] eq [file normalize $build]} {
    error "eco: the ECO writes into a folder of its own, not into the base $base"
}
read_db $base/6_1_final.odb
set ::clock_tree_built 1
read_sdc constraints/ovc_func.sdc
read_wire_values
set_routing_layers -signal $signal_layers
file mkdir $build/reports
set block [ord::get_db_block]

# Every placed cell, fill included, by name: master, location, orientation and status.
proc cell_states {} {
    set states {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
            [$inst getPlacementStatus]]
    }
    return $states
}

# The wire of every signal net, opcode by opcode.
proc wire_states {} {
    set states {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        set codes {}
        if {$wire ne "NULL"} {
            set count [$wire length]
            for {set index 0} {$index < $count} {incr index} {
                lappend codes [$wire getOpcode $index] [$wire getData $index]
            }
        }
        dict set states [$net getName] $codes
    }
    return $states
}

set cells_before [cell_states]
set wires_before [wire_states]

# EDIT LIST
# One edit a line, in the order given; '#' starts a comment:
#   net NAME                creates the net NAME
#   spare CELL PIN NET      connects a pin of a spare cell to NET, taking an input off its hold tie first
#   move CELL PIN NET       takes a load pin off its net and connects it to NET
set edits_file $::env(ECO_EDITS)
set channel [open $edits_file]
set lines [split [read $channel] \n]
close $channel

set edits {}
set problems {}
set created {}
set edited {}
set number 0
foreach line $lines {
    incr number
    set fields [regexp -all -inline {\S+} [regsub {#.*$} $line {}]]
    if {[llength $fields] == 0} continue
    set where "$edits_file:$number"
    lassign $fields verb name pin net
    set sizes {net 2 spare 4 move 4}
    if {![dict exists $sizes $verb] || [llength $fields] != [dict get $sizes $verb]} {
        lappend problems "$where: expected 'net NAME', 'spare CELL PIN NET' or 'move CELL PIN NET'"
        continue
    }

    if {$verb eq "net"} {
        if {[$block findNet $name] ne "NULL" || $name in $created} {
            lappend problems "$where: net $name exists already"
            continue
        }
        lappend created $name
        lappend edits [list net $name]
        continue
    }

    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        lappend problems "$where: no cell $name"
        continue
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
        lappend problems "$where: [[$inst getMaster] getName] $name has no signal pin $pin"
        continue
    }
    if {[$block findNet $net] eq "NULL" && $net ni $created} {
        lappend problems "$where: no net $net, neither in the design nor created above"
        continue
    }
    # Clock pins take the leaf nets of a clock tree, and clock nets feed nothing else.
    set target_net [$block findNet $net]
    set clock_net [expr {$target_net ne "NULL" && [$target_net getSigType] eq "CLOCK"}]
    if {$pin eq "CLK" && !$clock_net} {
        lappend problems "$where: $name/CLK would be clocked by $net, which is not a clock net"
        continue
    }
    if {$pin ne "CLK" && $clock_net} {
        lappend problems "$where: $name/$pin is not a clock pin and $net is a clock net"
        continue
    }

    if {[dict exists $edited [list $name $pin]]} {
        lappend problems "$where: $name/$pin is edited twice"
        continue
    }
    dict set edited [list $name $pin] 1

    set present [$iterm getNet]
    set spare [expr {[string match spare_* $name] && ![string match spare_*_hold_* $name]}]
    if {$verb eq "spare"} {
        if {!$spare} {
            lappend problems "$where: $name is not a spare cell"
            continue
        }
        set holder [expr {$present eq "NULL" ? "NULL" : [$present getFirstDriverInst]}]
        if {$present ne "NULL" && ($holder eq "NULL" || ![string match spare_*_hold_* [$holder getName]])} {
            lappend problems "$where: $name/$pin is on [$present getName] already, so the spare is in use"
            continue
        }
    } else {
        if {[string match spare_* $name]} {
            lappend problems "$where: $name is a spare cell; its pins are connected with 'spare'"
            continue
        }
        if {![$iterm isInputSignal] || $present eq "NULL"} {
            lappend problems "$where: $name/$pin is not a connected load pin"
            continue
        }
        if {[$present getName] eq $net} {
            lappend problems "$where: $name/$pin is on $net already"
            continue
        }
    }
    lappend edits [list $verb $name $pin $net]
}

if {[llength $edits] == 0} {
    lappend problems "$edits_file holds no edit"
}

# A spare flop that takes a clock must also take its data, its reset and a load, or it would sit in reset on its
# hold tie.
foreach key [dict keys $edited] {
    lassign $key name pin
    if {$pin ne "CLK" || ![string match spare_*_flop_* $name]} continue
    foreach needed {D RESET_B Q} {
        if {![dict exists $edited [list $name $needed]]} {
            lappend problems "$edits_file: $name takes a clock and no edit connects its $needed"
        }
    }
}

# Every net that gains a pin must end with exactly one driver and a load, and no net with two drivers.
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        dict set pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]] [$iterm isOutputSignal]
    }
    foreach bterm [$net getBTerms] {
        dict set pins [list [$bterm getName]] [expr {[$bterm getIoType] eq "INPUT"}]
    }
    return $pins
}
set members {}
set gaining {}
foreach edit $edits {
    lassign $edit verb name pin net
    if {$verb eq "net"} {
        dict set members $name {}
        continue
    }
    set iterm [[$block findInst $name] findITerm $pin]
    set present [$iterm getNet]
    if {$present ne "NULL"} {
        if {![dict exists $members [$present getName]]} { dict set members [$present getName] [net_pins $present] }
        dict unset members [$present getName] [list $name $pin]
    }
    if {![dict exists $members $net]} { dict set members $net [net_pins [$block findNet $net]] }
    dict set members $net [list $name $pin] [$iterm isOutputSignal]
    dict set gaining $net 1
}
dict for {net pins} $members {
    set drivers [llength [lsearch -all [dict values $pins] 1]]
    set loads [expr {[dict size $pins] - $drivers}]
    if {$drivers > 1 || ([dict exists $gaining $net] && ($drivers != 1 || $loads == 0))} {
        lappend problems "$net would have $drivers drivers and $loads loads"
    }
}
if {[llength $problems] > 0} {
    error "eco: [llength $problems] bad edits in $edits_file:\n[join $problems \n]"
}

# EDITS
# The cells and nets that an edit names may be dont_touch (the spares, their hold nets, the revision ties). The flag is
# lifted for the edit alone and set again after it, so that later stages still leave them alone.
proc with_touch {objects script} {
    set held {}
    foreach object $objects {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend held $object
        }
    }
    uplevel 1 $script
    foreach object $held { $object setDoNotTouch 1 }
}

global_route -start_incremental
set touched {}
foreach edit $edits {
    lassign $edit verb name pin net
    if {$verb eq "net"} {
        odb::dbNet_create $block $name
        puts "eco: net $name created"
        continue
    }
    set inst [$block findInst $name]
    set iterm [$inst findITerm $pin]
    set present [$iterm getNet]
    set target [$block findNet $net]
    with_touch [list $inst $present $target] {
        if {$present ne "NULL"} {
            $iterm disconnect
            dict set touched [$present getName] $present
        }
        $iterm connect $target
    }
    dict set touched $net $target
    puts "eco: $name/$pin from [expr {$present eq "NULL" ? "no net" : [$present getName]}] to $net"
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental

# DETAILED ROUTE
# The router's result depends on its thread count, so it is pinned for every ECO, whatever THREADS the flow runs.
# A route that stops with violations goes on from its wires, twice at most.
set_thread_count 4
set report $build/reports/6_1_eco_metal_drc.rpt
for {set attempt 0} {$attempt < 3} {incr attempt} {
    detailed_route -output_drc $report -verbose 1
    set channel [open $report]
    set violations [regexp -all -line {^violation type} [read $channel]]
    close $channel
    if {$violations == 0} break
}
set antennas [check_antennas -report_file $build/reports/6_1_eco_metal_antennas.rpt]

# CHECKS
set failures {}
if {$violations > 0} {
    lappend failures "the router left $violations violations ($report)"
}
if {$antennas > 0} {
    lappend failures "$antennas nets break the antenna rules, which a metal-only change cannot mend with diodes"
}
dict for {name net} $touched {
    if {[$net getITermCount] + [$net getBTermCount] > 1 && [$net getWire] eq "NULL"} {
        lappend failures "$name has no wire"
    }
}

set cells_after [cell_states]
if {[dict size $cells_after] != [dict size $cells_before]} {
    lappend failures "[dict size $cells_before] cells before and [dict size $cells_after] after"
}
set differing 0
dict for {name state} $cells_before {
    if {![dict exists $cells_after $name] || [dict get $cells_after $name] ne $state} {
        if {[incr differing] <= 10} {
            lappend failures "$name was $state and is [expr {[dict exists $cells_after $name] ? [dict get $cells_after $name] : {gone}}]"
        }
    }
}
if {$differing > 10} {
    lappend failures "[expr {$differing - 10}] more cells differ"
}

set wires_after [wire_states]
set rerouted {}
dict for {name codes} $wires_after {
    if {![dict exists $wires_before $name] || [dict get $wires_before $name] ne $codes} {
        lappend rerouted $name
    }
}

set summary $build/reports/6_1_eco_metal.rpt
set channel [open $summary w]
puts $channel "base $base/6_1_final.odb"
puts $channel "edits $edits_file ([llength $edits])"
puts $channel "cells [dict size $cells_before] before, [dict size $cells_after] after, $differing differing"
puts $channel "router violations $violations"
puts $channel "antenna violations $antennas"
puts $channel "nets edited [dict size $touched]: [lsort [dict keys $touched]]"
puts $channel "nets rerouted [llength $rerouted]: [lsort $rerouted]"
puts $channel "run time [expr {[clock seconds] - $started}] s"
close $channel
puts "eco: [llength $edits] edits, [dict size $touched] nets edited, [llength $rerouted] nets rerouted, $violations router violations"

if {[llength $failures] > 0} {
    error "eco: [join $failures "\neco: "]"
}

write_db $build/6_1_final.odb
write_def $build/final.def
write_verilog $build/final.v
