source flow/load.tcl
read_db $build/2_2_scan_swap.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set die [$block getDieArea]
set die_top [expr {[$die yMax] / double($dbu)}]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -power VDD -ground VSS

# CORE GRID
# Widths and pitches follow the drop budget in the layout notes. Strap offsets count to the centre of the first strap.
set bus_width 30.0
set bus_spacing 5.0
set bus_band [expr {2 * $bus_width + $bus_spacing}]
define_pdn_grid -name core
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 10.0 -pitch 100.0 -offset 20.0

# The TopMetal2 buses run along the south and north edges with VDD outside, so the VSS taps cross the VDD bus
# through gaps cut below.
add_pdn_stripe -grid core -layer TopMetal2 -width $bus_width -spacing $bus_spacing -pitch [expr {2 * $bus_band}] \
    -offset [expr {$bus_width / 2}] -starts_with POWER -number_of_straps 1
add_pdn_stripe -grid core -layer TopMetal2 -width $bus_width -spacing $bus_spacing -pitch [expr {2 * $bus_band}] \
    -offset [expr {$core_height - $bus_band}] -starts_with GROUND -number_of_straps 1

set strap_pitch 120.0
set strap_offset 100.0
set strap_sets [expr {int(($core_height - 2 * $strap_offset - $strap_pitch / 2) / $strap_pitch) + 1}]
add_pdn_stripe -grid core -layer TopMetal2 -width 20.0 -pitch $strap_pitch -offset $strap_offset -number_of_straps $strap_sets

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM GRID
# The macros' supply bars run north to south on Metal4. Metal5 straps cross all of them and meet the TopMetal1 straps.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 6.0 -pitch 40.0 -offset 10.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen -dont_add_pins

# TAPS
# Each rail enters at six TopMetal2 taps, three on each of the north and south edges, at 1/6, 1/2 and 5/6 of the
# width. A VSS tap reaches its inner bus through a gap in the VDD bus, so that gap loses its VDD bus metal and the
# vias from TopMetal1 up to it; the via stacks below TopMetal1 stay.
set tap_width 30.0
set tap_gap [expr {$tap_width + 2 * $bus_spacing}]
set top_metal2 [[ord::get_db_tech] findLayer TopMetal2]
set vdd [$block findNet VDD]
set vss [$block findNet VSS]

proc cut_vdd_bus {net left right y0 y1} {
    global dbu top_metal2
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            set box [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            lassign $box x0 b x1 t
            if {$x1 <= $left || $x0 >= $right || $t <= $y0 || $b >= $y1} continue
            if {[$sbox isVia]} {
                set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
                if {[$via getTopLayer] eq $top_metal2} { odb::dbSBox_destroy $sbox }
            } elseif {[$sbox getTechLayer] eq $top_metal2} {
                set shape [$sbox getWireShapeType]
                odb::dbSBox_destroy $sbox
                if {$x0 < $left} { odb::dbSBox_create $swire $top_metal2 $x0 $b $left $t $shape }
                if {$x1 > $right} { odb::dbSBox_create $swire $top_metal2 $right $b $x1 $t $shape }
            }
        }
    }
}

proc add_tap {net name x0 y0 x1 y1} {
    global dbu top_metal2
    set box [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $dbu)} }]
    set swire [odb::dbSWire_create $net ROUTED]
    odb::dbSBox_create $swire $top_metal2 {*}$box STRIPE
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $name]
        $bterm setSigType [$net getSigType]
        $bterm setIoType INOUT
    }
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $top_metal2 {*}$box
    $pin setPlacementStatus FIRM
}

proc bus_boxes {net} {
    global top_metal2 bus_width dbu
    set found {}
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia] && [$sbox getTechLayer] eq $top_metal2 && [$sbox getDY] == round($bus_width * $dbu)} {
                lappend found [list [$sbox yMin] [$sbox yMax]]
            }
        }
    }
    return [lsort -integer -index 0 $found]
}
lassign [bus_boxes $vdd] vdd_south vdd_north
lassign [bus_boxes $vss] vss_south vss_north
set south_outer [expr {[lindex $vdd_south 1] / double($dbu)}]
set south_inner [expr {[lindex $vss_south 1] / double($dbu)}]
set north_outer [expr {[lindex $vdd_north 0] / double($dbu)}]
set north_inner [expr {[lindex $vss_north 0] / double($dbu)}]
foreach share $supply_taps {
    set x [expr {$core_left + $share * $core_width}]
    set vdd_left [expr {$x - 5.0 - $tap_width}]
    set vss_left [expr {$x + 5.0}]
    add_tap $vdd VDD $vdd_left 0 [expr {$vdd_left + $tap_width}] $south_outer
    add_tap $vdd VDD $vdd_left $north_outer [expr {$vdd_left + $tap_width}] $die_top
    set gap_left [expr {round(($vss_left - $bus_spacing) * $dbu)}]
    set gap_right [expr {round(($vss_left + $tap_width + $bus_spacing) * $dbu)}]
    cut_vdd_bus $vdd $gap_left $gap_right {*}$vdd_south
    cut_vdd_bus $vdd $gap_left $gap_right {*}$vdd_north
    add_tap $vss VSS $vss_left 0 [expr {$vss_left + $tap_width}] $south_inner
    add_tap $vss VSS $vss_left $north_inner [expr {$vss_left + $tap_width}] $die_top
}

check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/2_3_pdn.odb
write_def $build/2_3_pdn.def
