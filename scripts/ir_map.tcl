set workload $::env(IR_WORKLOAD)
set out $::env(IR_OUT)
file mkdir $out
file delete $out/taps.csv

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
set config [expr {[info exists ::env(IR_SIGNOFF_CONFIG)] ? $::env(IR_SIGNOFF_CONFIG) : "signoff/ovc.toml"}]
if {[catch {exec python3 -c $toml signoff/ovc.limits.toml $config} settings]} {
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
        lappend tap_sources($net) [list $hit $x $y]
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

# LEF LIMITS
# The kit's technology LEF gives the average DC current density of each metal in mA per um of width.
set density_layers {TopMetal2 TopMetal1}
set near_tap 100.0                      ;# um around a tap, one TopMetal1 strap pitch
set tech_lef [expr {[info exists ::env(IR_TECH_LEF)] ? $::env(IR_TECH_LEF) : "$kit/sg13g2_stdcell/lef/sg13g2_tech.lef"}]
need $tech_lef
set stream [open $tech_lef]
set layer {}
while {[gets $stream line] >= 0} {
    if {[regexp {^LAYER\s+(\S+)\s*$} $line -> layer]} {
        continue
    }
    if {$layer in $density_layers && [regexp {^\s*DCCURRENTDENSITY\s+AVERAGE\s+(\S+)\s*;} $line -> value]} {
        set density_limit($layer) $value
    }
    if {[regexp {^END\s+(\S+)} $line -> name] && $name eq $layer} {
        set layer {}
    }
}
close $stream
foreach layer $density_layers {
    if {![info exists density_limit($layer)] || ![string is double -strict $density_limit($layer)]} {
        stop "$tech_lef gives no average DC current density for $layer"
    }
}

# Metal of each rail on those layers, the taps' pins included
foreach net {VDD VSS} {
    foreach layer $density_layers {
        set metal($net,$layer) {}
    }
    foreach swire [[$block findNet $net] getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia] && [[$sbox getTechLayer] getName] in $density_layers} {
                lappend metal($net,[[$sbox getTechLayer] getName]) [microns $sbox]
            }
        }
    }
    foreach tap $tap_boxes($net) {
        lappend metal($net,$power_only_layer) $tap
    }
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
set tap_tolerance 0.01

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

proc inside {box x y} {
    lassign $box left bottom right top
    expr {$x >= $left - 0.001 && $x <= $right + 0.001 && $y >= $bottom - 0.001 && $y <= $top + 0.001}
}

proc distance {box x y} {
    lassign $box left bottom right top
    expr {hypot(max(0.0, $left - $x, $x - $right), max(0.0, $bottom - $y, $y - $top))}
}

# The width of a piece is that of the narrowest shape holding both its ends, across the piece's direction.
proc piece_width {net layer x0 y0 x1 y1} {
    set width {}
    foreach box $::metal($net,$layer) {
        if {![inside $box $x0 $y0] || ![inside $box $x1 $y1]} {
            continue
        }
        lassign $box left bottom right top
        if {abs($y1 - $y0) < 0.001} {
            set across [expr {$top - $bottom}]
        } elseif {abs($x1 - $x0) < 0.001} {
            set across [expr {$right - $left}]
        } else {
            set across [expr {min($right - $left, $top - $bottom)}]
        }
        if {$width eq "" || $across < $width} {
            set width $across
        }
    }
    if {$width eq ""} {
        stop "the $layer piece of $net from ($x0, $y0) to ($x1, $y1) lies on no shape of $net"
    }
    return $width
}

# Current of each tap and worst current density of a rail, from the solver's wire currents. The solver's SPICE deck
# names the nodes that it holds at the supply, and each tap's current is the sum over the pieces that leave them.
# All of these flow the same way because the fed nodes are at the extreme voltage of the rail, so the unsigned
# currents add.
proc supply_currents {net stem} {
    global dbu tap_boxes density_layers near_tap
    write_pg_spice -net $net -vsrc $::out/$net.sources $stem.sp
    need $stem.sp
    if {[catch {exec grep {^V} $stem.sp} deck]} {
        set deck {}
    }
    file delete $stem.sp

    set taps [llength $tap_boxes($net)]
    set fed [dict create]
    set off {}
    foreach line [split $deck \n] {
        if {![regexp {^V\S*\s+Node_(\S+)_(-?\d+)_(-?\d+)\s} $line -> layer x y]} {
            stop "unreadable source in the deck of $net: $line"
        }
        set x [expr {$x / double($dbu)}]
        set y [expr {$y / double($dbu)}]
        set hit [lsearch -exact [lmap box $tap_boxes($net) { inside $box $x $y }] 1]
        if {$hit < 0 || $layer ne $::power_only_layer} {
            lappend off [format "(%.2f, %.2f) on %s" $x $y $layer]
        }
        dict set fed "$layer [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]" $hit
    }
    set reached [lsort -unique [dict values $fed]]
    if {[llength $off] > 0 || [llength $reached] != $taps} {
        stop [format "the solver feeds %s at %d of its %d taps and at %d nodes off them%s" $net \
            [llength [lsearch -all -inline -not -exact $reached -1]] $taps [llength $off] \
            [expr {[llength $off] ? ", the first at [lindex $off 0]" : ""}]]
    }

    for {set tap 0} {$tap < $taps} {incr tap} {
        set amps($tap) 0.0
        foreach layer $density_layers {
            set near($tap,$layer) {0.0 0.0 0.0 0 0 0 0}
        }
    }
    foreach layer $density_layers {
        set worst($layer) {0.0 0.0 0.0 0 0 0 0}
    }
    set stream [open ${stem}_current.csv]
    gets $stream
    set pieces 0
    while {[gets $stream line] >= 0} {
        set fields [split $line ,]
        lassign $fields layer0 x0 y0 layer1 x1 y1 current
        if {[llength $fields] != 7 || ![string is double -strict $current]
                || ![string is double -strict $x0] || ![string is double -strict $y1]} {
            stop "unreadable line in ${stem}_current.csv: $line"
        }
        incr pieces
        set node0 "$layer0 [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}]"
        set node1 "$layer1 [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]"
        if {[dict exists $fed $node0] && ![dict exists $fed $node1]} {
            set tap [dict get $fed $node0]
            set amps($tap) [expr {$amps($tap) + $current}]
        } elseif {[dict exists $fed $node1] && ![dict exists $fed $node0]} {
            set tap [dict get $fed $node1]
            set amps($tap) [expr {$amps($tap) + $current}]
        }

        if {$layer0 ne $layer1 || $layer0 ni $density_layers} {
            continue
        }
        set width [piece_width $net $layer0 $x0 $y0 $x1 $y1]
        set piece [list [expr {1e3 * $current / $width}] [expr {1e3 * $current}] $width $x0 $y0 $x1 $y1]
        if {[lindex $piece 0] > [lindex $worst($layer0) 0]} {
            set worst($layer0) $piece
        }
        for {set tap 0} {$tap < $taps} {incr tap} {
            set box [lindex $tap_boxes($net) $tap]
            if {min([distance $box $x0 $y0], [distance $box $x1 $y1]) <= $near_tap
                    && [lindex $piece 0] > [lindex $near($tap,$layer0) 0]} {
                set near($tap,$layer0) $piece
            }
        }
    }
    close $stream
    if {$pieces == 0} {
        stop "no wire currents in ${stem}_current.csv"
    }

    set result [dict create worst [array get worst]]
    for {set tap 0} {$tap < $taps} {incr tap} {
        dict set result tap $tap amps $amps($tap)
        foreach layer $density_layers {
            dict set result tap $tap $layer $near($tap,$layer)
        }
    }
    return $result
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
        file delete ${stem}_current.csv
        set analysis [list analyze_power_grid -net $net -vsrc $out/$net.sources -voltage_file $stem.csv \
            -error_file $stem.rpt -enable_em -em_outfile ${stem}_current.csv]
        if {[catch $analysis message]} {
            stop "the analysis of $net failed: $message"
        }
        need $stem.csv
        need ${stem}_current.csv
        set drop($case,$net) [worst_drop $stem.csv [expr {$net eq "VDD" ? $supply : 0.0}]]

        # Every instance draws its power at the nominal supply, so the taps of a rail must carry this current.
        set rail($case,$net) [expr {$scale * $total / $supply}]
        set currents($case,$net) [supply_currents $net $stem]
        set carried 0.0
        foreach {tap figures} [dict get $currents($case,$net) tap] {
            set carried [expr {$carried + [dict get $figures amps]}]
        }
        if {abs($carried - $rail($case,$net)) > $tap_tolerance * $rail($case,$net)} {
            stop [format "the taps of %s carry %.2f mA, the rail's cells and macros draw %.2f mA (%s case)" $net \
                [expr {$carried * 1e3}] [expr {$rail($case,$net) * 1e3}] $case]
        }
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

# Taps from west to east, the south edge first
set die [$block getDieArea]
set die_middle [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
set columns {case net edge x_um y_um current_ma share_pct}
foreach layer $density_layers {
    set name [string tolower $layer]
    lappend columns ${name}_ma ${name}_width_um ${name}_ma_per_um
}
set stream [open $out/taps.csv w]
puts $stream [join $columns ,]
set summary {}
set density_failed 0
foreach net {VDD VSS} {
    set order [lmap source $tap_sources($net) {
        lassign $source tap x y
        list $tap [expr {$y < $die_middle ? "south" : "north"}] $x $y
    }]
    set order [lsort -decreasing -index 1 [lsort -real -index 2 $order]]
    foreach case {plain scaled} {
        set figures $currents($case,$net)
        set carried 0.0
        set listed {}
        set edge {}
        foreach entry $order {
            lassign $entry tap side x y
            set amps [dict get $figures tap $tap amps]
            set carried [expr {$carried + $amps}]
            if {$side ne $edge} {
                lappend listed $side
                set edge $side
            }
            lappend listed [format %.2f [expr {$amps * 1e3}]]
        }
        foreach entry $order {
            lassign $entry tap side x y
            set amps [dict get $figures tap $tap amps]
            set row [list $case $net $side $x $y [format %.2f [expr {$amps * 1e3}]] \
                [format %.1f [expr {100.0 * $amps / $carried}]]]
            foreach layer $density_layers {
                lassign [dict get $figures tap $tap $layer] density milliamps width
                lappend row [format %.2f $milliamps] [format %.2f $width] [format %.3f $density]
            }
            puts $stream [join $row ,]
        }
        lappend lines [format "taps %s %s %.2f mA of the rail's %.2f mA, %s" $net $case [expr {$carried * 1e3}] \
            [expr {$rail($case,$net) * 1e3}] [join $listed]]
        set densities {}
        foreach layer $density_layers {
            lassign [dict get [dict get $figures worst] $layer] density milliamps width x0 y0 x1 y1
            set verdict [expr {$density <= $density_limit($layer) ? "pass" : "FAIL"}]
            if {$verdict eq "FAIL"} {
                set density_failed 1
            }
            lappend lines [format "density %s %s %s %.3f mA/um limit %s mA/um %s, %.2f mA in %.2f um %s" $net $case \
                $layer $density $density_limit($layer) $verdict $milliamps $width "from ($x0, $y0) to ($x1, $y1)"]
            lappend densities [format "%s %.2f mA/um" $layer $density]
        }
        set tap_amps [lmap entry $order { dict get $figures tap [lindex $entry 0] amps }]
        lappend summary [format "ir-map: %s %s taps %.1f to %.1f mA, %.2f mA in all, %s (%s power)" $workload $net \
            [expr {[tcl::mathfunc::min {*}$tap_amps] * 1e3}] [expr {[tcl::mathfunc::max {*}$tap_amps] * 1e3}] \
            [expr {$carried * 1e3}] [join $densities ", "] [expr {$case eq "plain" ? "1x" : "1.25x"}]]
    }
}
close $stream
lappend lines "note every power, current and density figure is an estimate, with the SRAM macros at the access\
    energies of their typical views"

set stream [open $out/${workload}_ir.rpt w]
puts $stream [join $lines \n]
close $stream
puts [join $lines \n]
puts [join $summary \n]
if {$drop_power > $total} {
    puts [format "ir-map: the %s drop is solved at sign-off's %.2f mW, above this timer's %.2f mW" $workload \
        [expr {$drop_power * 1e3}] [expr {$total * 1e3}]]
} elseif {"test=$workload" eq $power_workload && $signoff_power_mw eq ""} {
    puts "ir-map: no sign-off report at '$signoff_report', the $workload drop is solved at this timer's power"
}
if {$failed} {
    stop "the drop of the $workload workload is over its limit"
}
if {$density_failed} {
    stop "the current density of the $workload workload is over the technology's limit"
}
puts "ir-map: $workload pass"
