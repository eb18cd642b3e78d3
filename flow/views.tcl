set view $::env(VIEW)
if {$view eq "model"} {
    set timing_corners $::env(VIEW_CORNER)
} else {
    set timing_corners {slow fast}
}
source flow/load.tcl
set views $build/views
file mkdir $views

# PARASITICS
# The SPEF views are extracted in OpenROAD from the final DEF, with the kit's rules and the LEF's via resistances, as
# sign-off extracts them. The layout tool's extractor reads 3.7% more wire capacitance on this layout, which costs
# 0.10 ns of setup slack at the slow corner and gives 9 ps of hold slack at the fast corner that sign-off does not see.
if {$view eq "spef"} {
    read_def $build/final.def
    extract_wires views/ovc
    file rename -force $views/ovc.spef $views/ovc_typ.spef
    exit
}
read_db $build/6_1_final.odb

# ABSTRACT AND NETLISTS
if {$view eq "layout"} {
    write_abstract_lef -bloat_occupied_layers $views/ovc_abstract.lef

    # The layout tool's abstract gives each signal pin its antenna values. Where a pin has none (OpenROAD's abstract
    # gives none), it gets the gate area of the cell inputs on its net and the diffusion area of the drivers and
    # diodes there, counted on the pin's own layer.
    set antenna {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set gate 0.0
        set diffusion 0.0
        foreach iterm [[$bterm getNet] getITerms] {
            set mterm [$iterm getMTerm]
            foreach {area layer} [concat {*}[$mterm getDiffArea]] {
                set diffusion [expr {$diffusion + $area}]
            }
            if {[$mterm hasDefaultAntennaModel]} {
                foreach {area layer} [concat {*}[[$mterm getDefaultAntennaModel] getGateArea]] {
                    set gate [expr {$gate + $area}]
                }
            }
        }
        set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
        dict set antenna [$bterm getName] [list $gate $diffusion $layer]
    }

    set in [open $views/ovc_abstract.lef]
    set lines [split [read $in] \n]
    close $in
    set out [open $views/ovc.lef w]
    foreach line $lines {
        if {[regexp {^  PIN (\S+)} $line -> pin]} {
            set pin [string map {\\ {}} $pin]
            set pin_lines {}
        }
        if {![info exists pin_lines]} {
            puts $out $line
            continue
        }
        lappend pin_lines $line
        if {![regexp {^  END } $line]} continue
        if {[dict exists $antenna $pin] && ![regexp {ANTENNA(GATE|DIFF)AREA} [join $pin_lines]]} {
            lassign [dict get $antenna $pin] gate diffusion layer
            set at [expr {[lsearch -regexp $pin_lines {^\s*USE }] + 1}]
            if {$diffusion > 0} {
                set pin_lines [linsert $pin_lines $at [format "    ANTENNADIFFAREA %.4f LAYER %s ;" $diffusion $layer]]
            }
            if {$gate > 0} {
                set pin_lines [linsert $pin_lines $at [format "    ANTENNAGATEAREA %.4f LAYER %s ;" $gate $layer]]
            }
        }
        puts $out [join $pin_lines \n]
        unset pin_lines
    }
    close $out
    file delete $views/ovc_abstract.lef

    # Fill cells hold no devices and no signal pins, so both netlists leave them out.
    set physical {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            set signals 0
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] ni {POWER GROUND}} {
                    incr signals
                }
            }
            if {$signals == 0} {
                lappend physical [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical $views/ovc.v
    write_verilog -include_pwr_gnd -remove_cells $physical $views/ovc_pg.v

}

# MODE CONSTRAINTS
# Each mode's SDC is read on the extracted design with the clock trees, as sign-off reads it, and written out with
# every number and reference pin resolved. The worst slacks under the original SDC go to a report for the read-back
# check.
if {$view eq "sdc"} {
    set mode $::env(VIEW_MODE)
    foreach corner $timing_corners {
        read_spef -corner $corner $views/ovc_$corner.spef
    }
    set ::clock_tree_built 1
    read_sdc constraints/ovc_$mode.sdc
    write_sdc -digits 6 $views/ovc_$mode.sdc

    # The driving cell is written with the library of the first corner, which a session of another corner alone does
    # not have. Without the name, each session takes the cell from its own library, as the original SDC does.
    set in [open $views/ovc_$mode.sdc]
    set text [read $in]
    close $in
    set out [open $views/ovc_$mode.sdc w]
    puts -nonewline $out [regsub -all -line {^(set_driving_cell) -library \S+} $text {\1}]
    close $out

    set report $build/reports/views_sdc_$mode.rpt
    file mkdir [file dirname $report]
    set out [open $report w]
    foreach corner $timing_corners {
        puts $out "$corner setup [worst_slack -max -corner $corner]"
        puts $out "$corner hold [worst_slack -min -corner $corner]"
    }
    close $out
}

# TIMING MODELS
# One corner a session, since with both corners loaded the fast model took the slow corner's minimum period. The clock
# pins are left undriven, because OpenROAD's model counts a clock pin's driving cell into every arc. The functional
# model keeps the plain name of each corner, and the capture model (test_mode high) is named after its mode.
if {$view eq "model"} {
    set mode $::env(VIEW_MODE)
    set model [expr {$mode eq "func" ? "ovc_$timing_corners" : "ovc_${mode}_$timing_corners"}]
    read_spef $views/ovc_$timing_corners.spef
    set ::clock_tree_built 1
    set ::undriven_clock_ports 1
    read_sdc constraints/ovc_$mode.sdc

    # In capture the reset pins reach the flops' clears as well as the synchronizers' inputs. The layout tool writes
    # no recovery or removal arcs and folds those checks into the pins' setup and hold arcs, whichever binds, so the
    # capture model is written twice: with the clear checks off, and with every other check of the cells off. The
    # second cut is made on the library cells, since set_disable_timing on the instances' pins changes no path there.
    set reset_pins {rst_core_n rst_axi_n}
    set clear_pins {RESET_B SET_B}
    if {$mode eq "capture"} {
        set ::sta_recovery_removal_checks_enabled 0
    }
    write_timing_model -library_name $model -cell_name ovc $views/${model}_raw.lib

    if {$mode eq "capture"} {
        set ::sta_recovery_removal_checks_enabled 1
        set library_cells {}
        foreach instance [get_cells -hierarchical *] {
            dict set library_cells [get_full_name [get_lib_cells -of_objects $instance]] 1
        }
        foreach name [dict keys $library_cells] {
            set library_cell [get_lib_cells $name]
            foreach arc [get_timing_edges -of_objects $library_cell] {
                lassign [split [get_full_name $arc] " "] cell from arrow to
                if {$from eq $to || $to in $clear_pins} continue
                if {[get_property [get_lib_pins $name/$to] direction] ne "input"} continue
                set_disable_timing -from $from -to $to $library_cell
            }
        }
        write_timing_model -library_name $model -cell_name ovc $views/${model}_clears.lib
    }

    # The layout tool's model keeps the derates in its setup and hold arcs but leaves them out of the clock-to-output
    # arcs, which then read 5% short at the late side and long at the early side. Those arcs are scaled by the
    # constraints' derates, which is exact while cells and nets take the same factor.
    set derates {}
    set in [open constraints/ovc_clocks.sdc]
    set text [read $in]
    close $in
    foreach {line side kind value} [regexp -all -inline -line {^set_timing_derate -(early|late) -(cell|net)_delay (\S+)} $text] {
        dict set derates $side $kind $value
    }
    foreach side {early late} {
        if {[dict get $derates $side cell] != [dict get $derates $side net]} {
            error "the $side derates of cells and nets differ, so the clock-to-output arcs cannot be scaled as one"
        }
    }

    # RESET ARCS
    # The reset pins' setup and hold groups of the second model become their recovery and removal groups in the first.
    # The table templates that they name come along, renamed to keep apart from the first model's own.
    if {$mode eq "capture"} {
        set in [open $views/${model}_clears.lib]
        set lines [split [read $in] \n]
        close $in
        set templates {}
        set arcs {}
        set depth 0
        foreach line $lines {
            if {$depth == 0} {
                if {[regexp {^  lu_table_template\((\w+)\) \{} $line -> template]} {
                    set group [list "  lu_table_template(clears_$template) \{"]
                    set kind template
                    incr depth
                    continue
                } elseif {[regexp {^    pin\("?([^")]+)"?\)} $line -> pin]} {
                    set current $pin
                } elseif {[regexp {^      timing\(\) \{} $line] && [info exists current] && $current in $reset_pins} {
                    set group {}
                    set kind arc
                }
            }
            if {![info exists group]} continue
            lappend group $line
            incr depth [expr {[regexp -all \{ $line] - [regexp -all \} $line]}]
            if {$depth > 0} continue
            set text [join $group \n]
            if {$kind eq "template"} {
                dict set templates $template $text
            } else {
                set text [string map {"timing_type : setup_rising;" "timing_type : recovery_rising;"
                    "timing_type : hold_rising;" "timing_type : removal_rising;"} $text]
                dict lappend arcs $current [regsub -all {\((template_\d+)\)} $text {(clears_\1)}]
            }
            unset group
        }
        foreach pin $reset_pins {
            set found [expr {[dict exists $arcs $pin] ? [join [dict get $arcs $pin] \n] : ""}]
            foreach type {recovery_rising removal_rising} {
                if {![string match "*timing_type : $type;*" $found]} {
                    error "the model without data checks has no clear check on $pin, so $model.lib would lack $type"
                }
            }
        }

        set in [open $views/${model}_raw.lib]
        set lines [split [string trimright [read $in] \n] \n]
        close $in
        set last [lindex [lsearch -all -regexp $lines {^  lu_table_template\(}] end]
        set last [expr {$last + [lsearch -regexp [lrange $lines $last end] {^  \}}]}]
        set used [lsort -unique [regexp -all -inline {template_\d+} [join [dict values $arcs]]]]
        set lines [linsert $lines [expr {$last + 1}] {*}[lmap template $used {dict get $templates $template}]]
        set out [open $views/${model}_raw.lib w]
        foreach line $lines {
            if {[regexp {^    pin\("?([^")]+)"?\)} $line -> pin]} {
                set current $pin
            }
            if {[info exists current] && $current in $reset_pins && [regexp {^    \}} $line]} {
                puts $out [join [dict get $arcs $current] \n]
                unset current
            }
            puts $out $line
        }
        close $out
        file delete $views/${model}_clears.lib
    }

    set in [open $views/${model}_raw.lib]
    set out [open $views/$model.lib w]
    set depth 0
    while {[gets $in line] >= 0} {
        if {$depth == 0 && [regexp {^\s*timing\(\) \{} $line]} {
            set group {}
        }
        if {[info exists group]} {
            lappend group $line
            incr depth [expr {[regexp -all \{ $line] - [regexp -all \} $line]}]
            if {$depth > 0} continue
            set text [join $group \n]
            if {[regexp {timing_type : rising_edge;} $text]} {
                # The early arc is the group with an sdf_cond.
                set factor [dict get $derates [expr {[regexp {sdf_cond} $text] ? "early" : "late"}] cell]
                set scaling 0
                set group [lmap text_line $group {
                    if {[regexp {^\s*cell_(rise|fall)\(} $text_line]} {
                        set scaling 1
                    } elseif {[regexp {^\s*\}} $text_line]} {
                        set scaling 0
                    } elseif {$scaling && [regexp {^(.*")([^"]*)(".*)$} $text_line -> head numbers tail]} {
                        set numbers [lmap number [split $numbers ,] {format %.5f [expr {$number * $factor}]}]
                        set text_line $head[join $numbers ,]$tail
                    }
                    set text_line
                }]
            }
            puts $out [join $group \n]
            unset group
            continue
        }
        puts $out $line
    }
    close $in
    close $out
    file delete $views/${model}_raw.lib
}
