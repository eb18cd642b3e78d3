set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set build $::env(BUILD_DIR)
set sram_macros {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set_thread_count $::env(THREADS)
source flow/settings.tcl

# LIBRARIES
# The flow platform's views go first where it has them, as sign-off reads them; the kit's stand in for the rest. The
# macros' Liberty comes from the kit alone, because the platform's copy of the 256x64 view limits each output to
# 6.4e-14 pF, which no load meets.
proc view {folder kit_folder name} {
    upvar #0 platform platform kit kit
    if {[file exists $platform/$folder/$name]} {
        return $platform/$folder/$name
    }
    return $kit/$kit_folder/$folder/$name
}
read_lef [view lef sg13g2_stdcell sg13g2_tech.lef]
read_lef [view lef sg13g2_stdcell sg13g2_stdcell.lef]
foreach macro $sram_macros {
    read_lef [view lef sg13g2_sram $macro.lef]
}
set cut_resistance {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "CUT"} {
        dict set cut_resistance [$layer getName] [$layer getResistance]
    }
}

# Stages up to placement time the slow corner alone. The clock tree and the later stages set timing_corners to both
# before they source this file, and repair setup at the slow and hold at both corners. The drop analysis takes the
# typical corner alone.
if {![info exists timing_corners]} {
    set timing_corners slow
}
set cell_corners {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C}
set macro_corners {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C}
if {[llength $timing_corners] > 1} {
    define_corners {*}$timing_corners
}
foreach corner $timing_corners {
    set scope [expr {[llength $timing_corners] > 1 ? [list -corner $corner] : {}}]
    read_liberty {*}$scope [view lib sg13g2_stdcell sg13g2_stdcell_[dict get $cell_corners $corner].lib]
    foreach macro $sram_macros {
        read_liberty {*}$scope $kit/sg13g2_sram/lib/${macro}_[dict get $macro_corners $corner].lib
    }
}

# WIRE ESTIMATES
# With both corners loaded, each corner reads the platform's wire values with their capacitance scaled as its
# extraction is scaled, so that repairs on estimated wires see what sign-off will see.
proc scaled_wire_values {command corner args} {
    foreach option {-capacitance -h_capacitance -v_capacitance} {
        set index [lsearch -exact $args $option]
        if {$index >= 0} {
            lset args $index+1 [expr {[lindex $args $index+1] * $::capacitance_scale($corner)}]
        }
    }
    $command {*}$args -corner $corner
}
proc read_wire_values {} {
    if {[llength $::timing_corners] == 1} {
        source $::platform/setRC.tcl
        return
    }
    rename ::set_layer_rc ::platform_set_layer_rc
    rename ::set_wire_rc ::platform_set_wire_rc
    foreach corner $::timing_corners {
        interp alias {} ::set_layer_rc {} scaled_wire_values ::platform_set_layer_rc $corner
        interp alias {} ::set_wire_rc {} scaled_wire_values ::platform_set_wire_rc $corner
        source $::platform/setRC.tcl
        interp alias {} ::set_layer_rc {}
        interp alias {} ::set_wire_rc {}
    }
    rename ::platform_set_layer_rc ::set_layer_rc
    rename ::platform_set_wire_rc ::set_wire_rc
}

# EXTRACTION
# Extracted wires reach the timer through a SPEF file for each corner. As in sign-off, the slow corner takes the
# extracted capacitance times capacitance_scale(slow) and the fast corner times capacitance_scale(fast).
proc extract_wires {name} {
    # The platform's wire values set the vias to a tenth of the technology LEF's resistance, which suits estimates but
    # not extraction, so the LEF's values are restored first, as sign-off does.
    dict for {layer ohms} $::cut_resistance {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    extract_parasitics -ext_model_file $::extraction_rules
    write_spef $::build/$name.spef
    foreach corner $::timing_corners {
        set scaled $::build/${name}_$corner.spef
        exec sed "0,/^\\*C_UNIT 1 PF/s//*C_UNIT $::capacitance_scale($corner) PF/" $::build/$name.spef > $scaled
        if {[llength $::timing_corners] > 1} {
            read_spef -corner $corner $scaled
        } else {
            read_spef $scaled
        }
    }
}

# SPARE COUNT
# The spares stage writes the count of each kind, and every later stage must find the same.
proc count_spares {{mode check}} {
    set counts {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[regexp {^spare_m[0-9]+_([a-z0-9]+)_[0-9]+$} $name -> kind]} {
            dict incr counts $kind
        } elseif {[regexp {^spare_revision_[0-9]+_tiehi$} $name]} {
            dict incr counts revision
        }
    }
    set counts [lsort -stride 2 $counts]
    puts "spares: $counts"
    set file $::build/reports/spares.txt
    if {$mode eq "write"} {
        file mkdir [file dirname $file]
        set channel [open $file w]
        puts $channel $counts
        close $channel
        return
    }
    set channel [open $file]
    set expected [string trim [read $channel]]
    close $channel
    if {$counts ne $expected} {
        error "spares: found $counts, the spares stage made $expected"
    }
}

# MEAN CLOCK ARRIVAL
# Of a clock's register clock pins, macros left out: the latest arrival over the loaded corners.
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
