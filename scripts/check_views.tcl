set part $::env(CHECK_PART)
set build $::env(BUILD_DIR)
set views $::env(CHECK_VIEWS)
set out $::env(CHECK_OUT)
file mkdir $out
set_thread_count $::env(THREADS)
source flow/settings.tcl
set failures 0

# A port's slack in the model may differ from the block's by this much (ns). Inputs are timed with ideal edges, which
# fall on the first index of the model's tables, and agree within 1.2 ps. Outputs drive the constraints' 20 fF, which
# lies between the tables' load indices, and the interpolation reads up to 6 ps off. The faults that the check is for
# move a slack by more: clock-to-output arcs without their derates by 0.13 ns at the slow corner, and a driving cell
# on a clock pin by 30 ps or more.
set slack_tolerance 0.010
set sdc_tolerance 0.001

proc fail {message} {
    puts "FAIL  $message"
    incr ::failures
}

proc finish {} {
    if {$::failures} {
        puts "$::part: $::failures failures"
        exit 1
    }
    puts "$::part: pass"
}

# Port declarations of the netlist view: {name direction width}, width empty for a single bit
proc netlist_declarations {} {
    set declarations {}
    set in [open $::views/ovc.v]
    while {[gets $in line] >= 0} {
        if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):0\]\s+)?(\w+)\s*;} $line -> direction high name]} {
            lappend declarations [list $name $direction [expr {$high eq "" ? "" : $high + 1}]]
        } elseif {[regexp {^\s*wire\s} $line]} {
            break
        }
    }
    close $in
    return $declarations
}

# Signal ports of the netlist view, a bit each: {name direction}
proc netlist_ports {} {
    set ports {}
    foreach declaration [netlist_declarations] {
        lassign $declaration name direction width
        if {$width eq ""} {
            lappend ports [list $name $direction]
            continue
        }
        for {set bit 0} {$bit < $width} {incr bit} {
            lappend ports [list "$name\[$bit\]" $direction]
        }
    }
    return $ports
}

# PORT TIMING
# The block and the model are timed with the same clocks and plain port delays, so that the two agree only if the
# model's arcs hold the block's paths. The model carries the derates of the block, so the wrapper takes none.
# Each port takes the clock of its budget in the port constraints.
proc port_clock {port} {
    if {[regexp {^(axi_|irq$|rst_axi_n$|scan_(in|out)\[15\]$)} $port]} {
        return clk_axi
    }
    return clk_core
}

# Functional mode holds test_mode low, so each reset pin only feeds its synchronizer. Capture holds it high, the
# reset pins reach the flops' clears, and they are timed like any input of their domain, for recovery and removal too.
proc port_constraints {derated mode} {
    if {$mode eq "capture"} {
        set core_period 40.0
        set axi_period 40.0
    } else {
        set core_period 7.8125
        set axi_period 15.625
    }
    source constraints/ovc_clocks.sdc
    if {!$derated} {
        set_timing_derate -early 1.0
        set_timing_derate -late 1.0
    }
    set_propagated_clock [all_clocks]
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis [expr {$mode eq "capture"}] [get_ports test_mode]
    # The functional constraints leave the synchronizer inputs without a hold check and bound them by a wire and
    # buffer delay that ignores the clock latency. No arc of the model holds that bound.
    if {$mode eq "func"} {
        set_false_path -hold -from [get_ports {rst_core_n rst_axi_n}]
    }
    set_load 0.020 [all_outputs]
    foreach port [get_ports -quiet *] {
        set name [get_full_name $port]
        if {$name in {clk_core clk_axi} || [get_property $port direction] ni {input output}} continue
        set clock [port_clock $name]
        if {[get_property $port direction] eq "input"} {
            set_input_delay -clock $clock -max 2.0 $port
            set_input_delay -clock $clock -min 0.5 $port
        } else {
            set_output_delay -clock $clock -max 2.0 $port
            set_output_delay -clock $clock -min 0.5 $port
        }
    }
}

# The kit's asynchronous clear and set pins, which carry the recovery and removal checks
set clear_pins {RESET_B SET_B}

# Worst slack of the paths from or to a port, one a path group, as {all clears data}, with "none" where no path is
# timed. Recovery and removal paths end on a clear pin.
proc worst_slacks {side port delay} {
    set worst {all none clears none data none}
    foreach path [find_timing_paths $side $port -path_delay $delay -group_path_count 1] {
        set slack [get_property $path slack]
        set kind [expr {[get_name [get_property $path endpoint]] in $::clear_pins ? "clears" : "data"}]
        foreach key [list all $kind] {
            if {[dict get $worst $key] eq "none" || $slack < [dict get $worst $key]} {
                dict set worst $key $slack
            }
        }
    }
    return [dict map {key slack} $worst {expr {$slack eq "none" ? "none" : [format %.4f $slack]}}]
}

# {port {setup slack hold slack}}
proc port_slacks {} {
    set slacks {}
    foreach port [get_ports -quiet *] {
        set name [get_full_name $port]
        if {$name in {clk_core clk_axi} || [get_property $port direction] ni {input output}} continue
        set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
        dict set slacks $name [list [dict get [worst_slacks $side $port max] all] \
            [dict get [worst_slacks $side $port min] all]]
    }
    return $slacks
}

# BLOCK PORT TIMING
# In capture the reset pins' recovery and removal slacks are kept apart from their data checks as well.
if {$part eq "block"} {
    set corner $::env(CHECK_CORNER)
    set mode $::env(CHECK_MODE)
    set timing_corners $corner
    source flow/load.tcl
    read_db $build/6_1_final.odb
    read_spef $views/ovc_$corner.spef
    port_constraints 1 $mode
    set table [open $out/block_slacks_${mode}_$corner.txt w]
    dict for {port row} [port_slacks] {
        puts $table "$port $row"
    }
    close $table
    if {$mode eq "capture"} {
        set table [open $out/block_resets_${mode}_$corner.txt w]
        foreach port {rst_core_n rst_axi_n} {
            set late [worst_slacks -from [get_ports $port] max]
            set early [worst_slacks -from [get_ports $port] min]
            puts $table "$port [dict get $late clears] [dict get $late data] [dict get $early clears] [dict get $early data]"
        }
        close $table
    }
    finish
}

# Timing arcs of a scalar pin in a model written by the layout tool: {timing_type related_pin ...}
proc pin_arcs {file pin} {
    set arcs {}
    set in [open $file]
    while {[gets $in line] >= 0} {
        if {[regexp {^    pin\("?([^")]+)"?\)} $line -> name]} {
            set current $name
        } elseif {[info exists current] && $current eq $pin} {
            if {[regexp {related_pin : "?([^";]+)"?;} $line -> related]} {
                set related_pin $related
            } elseif {[regexp {timing_type : (\w+);} $line -> type]} {
                lappend arcs "$type $related_pin"
            }
        }
    }
    close $in
    return [lsort -unique $arcs]
}

# Worst slack from a port of the model, in one path group or in all, or "none"
proc model_slack {port delay {group ""}} {
    set options [expr {$group eq "" ? {} : [list -path_group $group]}]
    if {[catch {find_timing_paths -from [get_ports $port] -path_delay $delay -group_path_count 1 {*}$options} paths]} {
        return none
    }
    set worst none
    foreach path $paths {
        set slack [get_property $path slack]
        if {$worst eq "none" || $slack < $worst} {
            set worst $slack
        }
    }
    return [expr {$worst eq "none" ? "none" : [format %.4f $worst]}]
}

# MODEL PORT TIMING
# The model is read alone and timed in a wrapper that instantiates it.
if {$part eq "model"} {
    set corner $::env(CHECK_CORNER)
    set mode $::env(CHECK_MODE)
    set library [expr {$mode eq "func" ? "ovc_$corner" : "ovc_${mode}_$corner"}]
    set label [expr {$mode eq "func" ? $corner : "$mode $corner"}]
    if {![file readable $views/$library.lib]} {
        fail "$library.lib is missing"
        finish
    }
    read_liberty $views/$library.lib

    set ports [netlist_ports]
    set model [get_lib_cells -quiet $library/ovc]
    if {$model eq ""} {
        fail "$library.lib has no cell ovc"
        finish
    }
    set pins {}
    foreach pin [get_lib_pins -of_objects $model] {
        dict set pins [get_name $pin] [get_property $pin direction]
    }
    foreach port $ports {
        lassign $port name direction
        if {![dict exists $pins $name]} {
            fail "port $name of the netlist has no pin in $library.lib"
        } elseif {[dict get $pins $name] ne $direction} {
            fail "pin $name is [dict get $pins $name] in $library.lib and $direction in the netlist"
        }
    }
    if {$::failures} {
        finish
    }

    set wrapper [open $out/wrapper_$library.v w]
    set declarations [netlist_declarations]
    puts $wrapper "module ovc_wrapper ([join [lmap declaration $declarations {lindex $declaration 0}] {, }]);"
    foreach declaration $declarations {
        lassign $declaration name direction width
        puts $wrapper [expr {$width eq "" ? " $direction $name;" : " $direction \[[expr {$width - 1}]:0\] $name;"}]
    }
    set connections [lmap declaration $declarations {format ".%s(%s)" {*}[lrepeat 2 [lindex $declaration 0]]}]
    puts $wrapper " ovc u_ovc ([join $connections {, }]);"
    puts $wrapper "endmodule"
    close $wrapper
    read_verilog $out/wrapper_$library.v
    link_design ovc_wrapper
    port_constraints 0 $mode
    set model_slacks [port_slacks]
    set table [open $out/model_slacks_${mode}_$corner.txt w]
    dict for {port row} $model_slacks {
        puts $table "$port $row"
    }
    close $table

    # Each port's slacks against the block's own at this corner
    set block_slacks {}
    set in [open $out/block_slacks_${mode}_$corner.txt]
    foreach line [split [string trim [read $in]] \n] {
        dict set block_slacks [lindex $line 0] [lrange $line 1 2]
    }
    close $in
    set worst {setup {0 -} hold {0 -}}
    set compared {setup 0 hold 0}
    foreach port $ports {
        set name [lindex $port 0]
        if {$name in {clk_core clk_axi}} continue
        foreach check {setup hold} block [dict get $block_slacks $name] model [dict get $model_slacks $name] {
            if {$block eq "none" && $model eq "none"} continue
            if {$model eq "none"} {
                fail "$name: the block times a $check path and $library.lib has no arc for it"
                continue
            }
            if {$block eq "none"} {
                fail "$name: $library.lib times a $check path that the block does not have"
                continue
            }
            dict incr compared $check
            set difference [expr {$model - $block}]
            if {abs($difference) > abs([lindex [dict get $worst $check] 0])} {
                dict set worst $check [list $difference $name]
            }
            if {abs($difference) > $slack_tolerance} {
                fail [format "%s: %s slack %.4f ns in %s.lib against %.4f ns in the block (%+.4f, tolerance %.3f)" \
                    $name $check $model $library $block $difference $slack_tolerance]
            }
        }
    }
    dict for {check found} $worst {
        puts [format "%s %s: %d port slacks compared, largest difference %+.4f ns at %s" \
            $label $check [dict get $compared $check] {*}$found]
    }

    # RESET PINS
    # The model's recovery and removal arcs are timed in the asynchronous path group, and its setup and hold arcs with
    # the clear checks off. Each is held to the block's clear or data checks on the same pin.
    if {$mode eq "capture"} {
        set in [open $out/block_resets_${mode}_$corner.txt]
        foreach line [split [string trim [read $in]] \n] {
            lassign $line port recovery setup removal hold
            set arcs [pin_arcs $views/$library.lib $port]
            foreach type {recovery_rising removal_rising setup_rising hold_rising} {
                if {[lsearch -glob $arcs "$type *"] < 0} {
                    fail "$port has no $type arc in $library.lib"
                }
            }
            set model_recovery [model_slack $port max asynchronous]
            set model_removal [model_slack $port min asynchronous]
            set ::sta_recovery_removal_checks_enabled 0
            set model_setup [model_slack $port max]
            set model_hold [model_slack $port min]
            set ::sta_recovery_removal_checks_enabled 1
            foreach check {recovery setup removal hold} {
                set block [set $check]
                set model [set model_$check]
                if {$block eq "none" || $model eq "none"} {
                    fail "$port: $check slack $model in $library.lib, $block in the block"
                } elseif {abs($model - $block) > $slack_tolerance} {
                    fail [format "%s: %s slack %.4f ns in %s.lib against %.4f ns in the block (%+.4f, tolerance %.3f)" \
                        $port $check $model $library $block [expr {$model - $block}] $slack_tolerance]
                }
            }
            puts "$label $port: recovery $recovery/$model_recovery, setup $setup/$model_setup,\
                removal $removal/$model_removal, hold $hold/$model_hold ns (block/$library.lib); arcs: [join $arcs {, }]"
        }
        close $in
    }
    finish
}

# ABSTRACT
# The LEF is read into the routed database, whose die, ports and nets it is held to.
if {$part eq "lef"} {
    set timing_corners slow
    source flow/load.tcl
    read_db $build/6_1_final.odb
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    read_lef $views/ovc.lef
    set master [[ord::get_db] findMaster ovc]
    if {$master eq "NULL"} {
        fail "ovc.lef has no macro ovc"
        finish
    }

    set die [$block getDieArea]
    set width [$master getWidth]
    set height [$master getHeight]
    if {$width != [$die dx] || $height != [$die dy]} {
        fail [format "ovc.lef is %.2f by %.2f um, the die %.2f by %.2f um" [ord::dbu_to_microns $width] \
            [ord::dbu_to_microns $height] [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]
    }

    lassign [split $signal_layers -] lowest highest
    set lowest [[$tech findLayer $lowest] getRoutingLevel]
    set highest [[$tech findLayer $highest] getRoutingLevel]
    set taps [expr {2 * [llength $supply_taps]}]

    # Signal pins: netlist ports, edges, layers, antenna values
    set ports [netlist_ports]
    foreach port $ports {
        lassign $port name direction
        set mterm [$master findMTerm $name]
        if {$mterm eq "NULL"} {
            fail "port $name of the netlist has no pin in ovc.lef"
            continue
        }
        if {[string tolower [$mterm getIoType]] ne $direction} {
            fail "pin $name is [string tolower [$mterm getIoType]] in ovc.lef and $direction in the netlist"
        }
        set expected ""
        foreach {edge patterns} $port_edges {
            foreach pattern $patterns {
                if {[string match $pattern $name] && $expected eq ""} {
                    set expected $edge
                }
            }
        }
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                set edges {}
                if {[$box xMin] == 0} { lappend edges left }
                if {[$box xMax] == $width} { lappend edges right }
                if {[$box yMin] == 0} { lappend edges bottom }
                if {[$box yMax] == $height} { lappend edges top }
                if {$expected ni $edges} {
                    fail "pin $name lies on the edge '$edges' of ovc.lef, not $expected"
                }
                set level [$layer getRoutingLevel]
                if {$level < $lowest || $level > $highest} {
                    fail "pin $name is on [$layer getName], outside $signal_layers"
                }
            }
        }

        set net [[$block findBTerm $name] getNet]
        set gate 0.0
        set diffusion 0.0
        foreach iterm [$net getITerms] {
            foreach {area layer} [concat {*}[[$iterm getMTerm] getDiffArea]] {
                set diffusion [expr {$diffusion + $area}]
            }
            if {[[$iterm getMTerm] hasDefaultAntennaModel]} {
                foreach {area layer} [concat {*}[[[$iterm getMTerm] getDefaultAntennaModel] getGateArea]] {
                    set gate [expr {$gate + $area}]
                }
            }
        }
        set written_gate 0.0
        if {[$mterm hasDefaultAntennaModel]} {
            foreach {area layer} [concat {*}[[$mterm getDefaultAntennaModel] getGateArea]] {
                set written_gate [expr {max($written_gate, $area)}]
            }
        }
        set written_diffusion 0.0
        foreach {area layer} [concat {*}[$mterm getDiffArea]] {
            set written_diffusion [expr {max($written_diffusion, $area)}]
        }
        foreach kind {gate diffusion} keyword {ANTENNAGATEAREA ANTENNADIFFAREA} {
            set found [set $kind]
            set written [set written_$kind]
            if {abs($written - $found) > 0.001 + 0.001 * $found} {
                fail [format "pin %s has %s %.4f in ovc.lef, and its net reaches %.4f um2" $name $keyword $written $found]
            }
        }
    }
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {[lsearch -exact -index 0 $ports [$mterm getName]] < 0} {
            fail "pin [$mterm getName] of ovc.lef is no port of the netlist"
        }
    }

    # Supply pins
    foreach {name use} {VDD POWER VSS GROUND} {
        set mterm [$master findMTerm $name]
        if {$mterm eq "NULL"} {
            fail "ovc.lef has no supply pin $name"
            continue
        }
        if {[$mterm getSigType] ne $use} {
            fail "supply pin $name is USE [$mterm getSigType] in ovc.lef, not $use"
        }
        set count 0
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                incr count
                if {[[$box getTechLayer] getName] ne $power_only_layer} {
                    fail "supply pin $name has a shape on [[$box getTechLayer] getName], not $power_only_layer"
                }
            }
        }
        if {$count != $taps} {
            fail "supply pin $name has $count shapes in ovc.lef, not the $taps taps"
        }
    }
    puts "ovc.lef: [llength $ports] signal pins, [ord::dbu_to_microns $width] by [ord::dbu_to_microns $height] um"
    finish
}

# MODE CONSTRAINTS
# Each mode's SDC of the views is read alone, with no variable or helper, on the extracted design, and must time the
# worst setup and hold slack of each corner as the original SDC did when it was written.
if {$part eq "sdc"} {
    set mode $::env(CHECK_MODE)
    set file $views/ovc_$mode.sdc
    set in [open $file]
    set text [read $in]
    close $in
    if {[regexp -line {^\s*(source|set)\s.*} $text line]} {
        fail "ovc_$mode.sdc is not standalone: '$line'"
    }
    set timing_corners {slow fast}
    source flow/load.tcl
    read_db $build/6_1_final.odb
    foreach corner $timing_corners {
        read_spef -corner $corner $views/ovc_$corner.spef
    }
    if {[catch {read_sdc $file} message]} {
        fail "ovc_$mode.sdc does not read alone: $message"
        finish
    }
    set in [open $build/reports/views_sdc_$mode.rpt]
    foreach line [split [string trim [read $in]] \n] {
        lassign $line corner check original
        set delay [expr {$check eq "setup" ? "-max" : "-min"}]
        set slack [worst_slack $delay -corner $corner]
        puts [format "%s %s %s: %.4f ns from ovc_%s.sdc, %.4f ns from the original" \
            $mode $corner $check $slack $mode $original]
        if {abs($slack - $original) > $sdc_tolerance} {
            fail [format "ovc_%s.sdc times %s %s slack %.4f ns, the original %.4f ns" \
                $mode $corner $check $slack $original]
        }
    }
    finish
}
