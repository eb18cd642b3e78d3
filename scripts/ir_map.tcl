set workload $::env(IR_WORKLOAD)
set out $::env(IR_OUT)
file mkdir $out

proc stop {message} {
    puts "ir-map: FAIL, $message"
    exit 1
}

proc need {file} {
    if {![file exists $file] || [file size $file] == 0} {
        stop "no report $file"
    }
}

proc read_report {file} {
    need $file
    set stream [open $file]
    set text [read $stream]
    close $stream
    return $text
}

# LIMITS AND SOURCES
# The drop limit at the workload's own power comes from the locked limits, and the requirement's case at 1.25 times
# that power scales it by the same factor, because static drop is linear in the current.
set supply 1.2                          ;# V, typical corner
set power_scale 1.25
set least_annotated 95.0                ;# percent of pins
set toml {import sys, tomllib
limits = tomllib.load(open(sys.argv[1], "rb"))
print("limit", limits["limits"]["ir_drop_pct"])
print("workload", limits["power"]["workload"])
for net, sources in tomllib.load(open(sys.argv[2], "rb"))["power"]["sources"].items():
    for layer, x, y in sources:
        print("source", net, layer, x, y)}
if {[catch {exec python3 -c $toml signoff/ovc.limits.toml signoff/ovc.toml} settings]} {
    stop "the sign-off configuration cannot be read: $settings"
}
set drop_limit(plain) [lindex [lsearch -inline -index 0 [split $settings \n] limit] 1]
if {![string is double -strict $drop_limit(plain)]} {
    stop "the limits give no ir_drop_pct"
}
set drop_limit(scaled) [expr {$drop_limit(plain) * $power_scale}]

# SIGN-OFF POWER
# Sign-off's timer counts a cell's internal power table without a condition on top of the conditional one that holds,
# so it reads about 44% more flop power from the same activity than this timer. The drop of the workload that
# sign-off judges is therefore solved at sign-off's power where that is the larger. Its report must come from this DEF.
set power_workload [lindex [lsearch -inline -index 0 [split $settings \n] workload] 1]
set signoff_power_mw {}
set signoff_report [expr {[info exists ::env(IR_SIGNOFF_REPORT)] ? $::env(IR_SIGNOFF_REPORT) : ""}]
if {"test=$workload" eq $power_workload && $signoff_report ne "" && [file exists $signoff_report]} {
    set json {import hashlib, json, sys
report = json.load(open(sys.argv[1]))
digest = hashlib.sha256(open(sys.argv[2], "rb").read()).hexdigest()
layouts = [value for name, value in report["inputs"].items() if name.endswith(".def")]
print(layouts.count(digest), report["figures"].get("power_mw", "none"))}
    if {[catch {exec python3 -c $json $signoff_report $::env(IR_DEF)} found]} {
        stop "sign-off's report $signoff_report cannot be read: $found"
    }
    lassign $found matches signoff_power_mw
    if {$matches == 0} {
        stop "sign-off's report $signoff_report is of another DEF than $::env(IR_DEF)"
    }
    if {![string is double -strict $signoff_power_mw] || $signoff_power_mw <= 0.0} {
        stop "sign-off's report $signoff_report gives no power_mw"
    }
}

# LIBRARIES AND LAYOUT
# The same views as the flow, at the typical corner.
set timing_corners typ
source flow/load.tcl
read_def $::env(IR_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tap_layer [[ord::get_db_tech] findLayer $power_only_layer]

proc microns {box} {
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        expr {$value / double($::dbu)}
    }
}

# TAPS
# Every source of sign-off must lie on a tap of its rail, and every tap must carry one source.
foreach net {VDD VSS} {
    set taps {}
    foreach bterm [[$block findNet $net] getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                if {[$box getTechLayer] ne $tap_layer} {
                    stop "$net has a pin on [[$box getTechLayer] getName], off the tap layer"
                }
                lappend taps [microns $box]
            }
        }
    }
    if {[llength $taps] != 2 * [llength $supply_taps]} {
        stop "$net has [llength $taps] taps, not [expr {2 * [llength $supply_taps]}]"
    }

    set lines {}
    set used {}
    foreach line [lsearch -all -inline -index 1 [lsearch -all -inline -index 0 [split $settings \n] source] $net] {
        lassign $line - - layer x y
        set hits {}
        foreach tap $taps {
            lassign $tap left bottom right top
            lappend hits [expr {$layer eq $power_only_layer && $x > $left && $x < $right && $y > $bottom && $y < $top}]
        }
        set hit [lsearch -all $hits 1]
        if {[llength $hit] != 1} {
            stop "the $net source at ($x, $y) on $layer lies on [llength $hit] taps of $net"
        }
        lappend used $hit
        # Each source feeds a square as wide as the narrower side of its tap.
        lassign [lindex $taps $hit] left bottom right top
        lappend lines [format "%.3f,%.3f,%.3f,%.3f" $x $y [expr {min($right - $left, $top - $bottom)}] \
            [expr {$net eq "VDD" ? $supply : 0.0}]]
    }
    if {[llength [lsort -unique $used]] != [llength $taps]} {
        stop "the sources of $net reach [llength [lsort -unique $used]] of its [llength $taps] taps"
    }
    set stream [open $out/$net.sources w]
    puts $stream [join $lines \n]
    close $stream
    set tap_boxes($net) $taps
}

# OUTLINE FOR THE MAPS
set stream [open $out/outline.txt w]
puts $stream [format "die %.3f %.3f %.3f %.3f" {*}[microns [$block getDieArea]]]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        puts $stream [format "macro %.3f %.3f %.3f %.3f" {*}[microns [$inst getBBox]]]
    }
}
foreach net {VDD VSS} {
    foreach tap $tap_boxes($net) {
        puts $stream [format "tap %s %.3f %.3f %.3f %.3f" $net {*}$tap]
    }
}
close $stream

foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $out/${net}_open.rpt} message]} {
        stop "$net is not in one piece: $message"
    }
}

# ACTIVITY
read_sdc constraints/ovc_func.sdc
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $extraction_rules
write_spef $out/${workload}.spef
read_spef $out/${workload}.spef
file delete $out/${workload}.spef
if {[catch {read_saif -scope ovc_tb/dut $::env(IR_SAIF)} message]} {
    stop "no activity under ovc_tb/dut in $::env(IR_SAIF): $message"
}

report_activity_annotation > $out/${workload}_annotation.rpt
set annotation [read_report $out/${workload}_annotation.rpt]
if {![regexp -line {^saif\s+(\d+)} $annotation -> annotated]
        || ![regexp -line {^unannotated\s+(\d+)} $annotation -> unannotated]} {
    stop "no pin counts in $out/${workload}_annotation.rpt"
}
set annotated_pct [expr {100.0 * $annotated / max(1, $annotated + $unannotated)}]
if {$annotated_pct < $least_annotated} {
    stop [format "the simulation gives the activity of %.1f%% of the pins (%d of %d), under %.0f%%" \
        $annotated_pct $annotated [expr {$annotated + $unannotated}] $least_annotated]
}

# POWER
report_power > $out/${workload}_power.rpt
need $out/${workload}_power.rpt

set scene [sta::cmd_scene]
set total 0.0
set stream [open $out/${workload}_instance_power.tsv w]
foreach inst [sta::network_leaf_instances] {
    set watts [lindex [sta::instance_power $inst $scene] 3]
    puts $stream "[[sta::sta_to_db_inst $inst] getName]\t$watts"
    set total [expr {$total + $watts}]
}
close $stream
if {$total <= 0.0} {
    stop "the design draws no power"
}
set drop_power $total
if {$signoff_power_mw ne "" && $signoff_power_mw * 1e-3 > $total} {
    set drop_power [expr {$signoff_power_mw * 1e-3}]
}

# STATIC DROP
# Every instance is given its power in both cases, so that they differ by the scale alone. Where sign-off's power is
# the larger, every instance is raised by the same factor.
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

proc worst_drop {file nominal} {
    set stream [open $file]
    gets $stream
    set worst {0.0 - 0 0}
    set nodes 0
    while {[gets $stream line] >= 0} {
        lassign [split $line ,] instance - - x y volts
        if {![string is double -strict $volts]} {
            stop "unreadable line in $file: $line"
        }
        incr nodes
        set drop [expr {abs($volts - $nominal)}]
        if {$drop > [lindex $worst 0]} {
            set worst [list $drop $instance $x $y]
        }
    }
    close $stream
    if {$nodes == 0} {
        stop "no voltages in $file"
    }
    return $worst
}

foreach case {plain scaled} {
    set scale [expr {($case eq "plain" ? 1.0 : $power_scale) * $drop_power / $total}]
    set stream [open $out/${workload}_instance_power.tsv]
    while {[gets $stream line] >= 0} {
        lassign [split $line \t] name watts
        set_pdnsim_inst_power -inst $name -power [expr {$watts * $scale}]
    }
    close $stream
    foreach net {VDD VSS} {
        set stem $out/${workload}_${case}_$net
        file delete $stem.csv
        set analysis [list analyze_power_grid -net $net -vsrc $out/$net.sources -voltage_file $stem.csv \
            -error_file $stem.rpt]
        if {[catch $analysis message]} {
            stop "the analysis of $net failed: $message"
        }
        need $stem.csv
        set drop($case,$net) [worst_drop $stem.csv [expr {$net eq "VDD" ? $supply : 0.0}]]
    }
}

# REPORT
set failed 0
set lines [list \
    "workload $workload" \
    "corner typical $supply V 25 C" \
    [format "activity %.2f%% of %d pins" $annotated_pct [expr {$annotated + $unannotated}]] \
    [format "power_mw %.2f" [expr {$total * 1e3}]]]
if {"test=$workload" eq $power_workload && $signoff_power_mw eq ""} {
    lappend lines "signoff_power_mw none, no report at '$signoff_report'"
} elseif {"test=$workload" eq $power_workload} {
    lappend lines [format "signoff_power_mw %.2f" $signoff_power_mw]
}
lappend lines [format "drop_power_mw %.2f" [expr {$drop_power * 1e3}]] \
    [format "scaled_power_mw %.2f" [expr {$drop_power * $power_scale * 1e3}]]
foreach net {VDD VSS} {
    foreach case {plain scaled} {
        lassign $drop($case,$net) volts instance x y
        set pct [expr {100.0 * $volts / $supply}]
        set verdict [expr {$pct <= $drop_limit($case) ? "pass" : "FAIL"}]
        if {$verdict eq "FAIL"} {
            set failed 1
        }
        lappend lines [format "drop %s %s %.2f mV %.3f%% limit %.2f%% %s at %s (%s, %s)" \
            $net $case [expr {$volts * 1e3}] $pct $drop_limit($case) $verdict $instance $x $y]
    }
}
set stream [open $out/${workload}_ir.rpt w]
puts $stream [join $lines \n]
close $stream
puts [join $lines \n]
if {$drop_power > $total} {
    puts [format "ir-map: the %s drop is solved at sign-off's %.2f mW, above this timer's %.2f mW" $workload \
        [expr {$drop_power * 1e3}] [expr {$total * 1e3}]]
} elseif {"test=$workload" eq $power_workload && $signoff_power_mw eq ""} {
    puts "ir-map: no sign-off report at '$signoff_report', the $workload drop is solved at this timer's power"
}
if {$failed} {
    stop "the drop of the $workload workload is over its limit"
}
puts "ir-map: $workload pass"
