source flow/load.tcl
read_db $build/3_2_scan_stitch.odb
read_sdc constraints/ovc_func.sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [$core xMin]
set core_y [$core yMin]
set pitch [expr {round($spare_pitch * $dbu)}]
set bin [expr {round($spare_bin * $dbu)}]
set reach [expr {double($spare_reach * $dbu)}]

# PLACEABLE BINS
# Every 10 um bin whose centre lies in a row and outside the placement blockages must have a module in reach, not only
# those that hold logic now. Repair buffers that later stages put into the empty rows of the figure queue's channel were
# 150 um from the nearest spares when only the placed logic was covered.
set blocked {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set bins {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set first_column [expr {int(ceil(double([$box xMin] - $core_x) / $bin - 0.5))}]
    set last_column [expr {int(floor(double([$box xMax] - $core_x) / $bin - 0.5))}]
    set first_row [expr {int(ceil(double([$box yMin] - $core_y) / $bin - 0.5))}]
    set last_row [expr {int(floor(double([$box yMax] - $core_y) / $bin - 0.5))}]
    for {set column $first_column} {$column <= $last_column} {incr column} {
        set x [expr {$core_x + ($column + 0.5) * $bin}]
        for {set row_index $first_row} {$row_index <= $last_row} {incr row_index} {
            set y [expr {$core_y + ($row_index + 0.5) * $bin}]
            set free 1
            foreach area $blocked {
                lassign $area x0 y0 x1 y1
                if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                    set free 0
                    break
                }
            }
            if {$free} { dict set bins $column,$row_index 1 }
        }
    }
}

proc bin_centre {key} {
    lassign [split $key ,] column row
    list [expr {$::core_x + ($column + 0.5) * $::bin}] [expr {$::core_y + ($row + 0.5) * $::bin}]
}

# MODULE BLOCKS
# A module's cells stand in a compact block of spare_module_rows abutting rows on the site grid, fixed before the
# logic is placed again around them. Left to legalization among the logic, release 1.2's first build spread the
# cells of modules in the figure queue's channels up to 300 um along the rows, and later stages moved free spare
# flops off their routed tie nets. The block goes to the free spot nearest its place: inside rows, clear of the
# placement blockages and of the blocks before it.
set db [ord::get_db]
set site [expr {round(0.48 * $dbu)}]
set row_step [expr {round(3.78 * $dbu)}]
set module_cells {}
set input_count 0
foreach {kind cell count} $spare_module {
    set master [$db findMaster $cell]
    for {set copy 0} {$copy < $count} {incr copy} {
        lappend module_cells [list $kind $copy $master]
        foreach mterm [$master getMTerms] {
            if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} { incr input_count }
        }
    }
}
set hold_master [$db findMaster $spare_hold_cell]
for {set tie 0} {$tie < ($input_count + $max_fanout - 1) / $max_fanout} {incr tie} {
    lappend module_cells [list hold $tie $hold_master]
}
set total_width 0
foreach entry $module_cells { incr total_width [[lindex $entry 2] getWidth] }
set row_target [expr {int(ceil(double($total_width) / $spare_module_rows / $site)) * $site}]
set module_layout {}
set row_index 0
set x 0
foreach entry $module_cells {
    set width [[lindex $entry 2] getWidth]
    if {$x > 0 && $x + $width > $row_target && $row_index < $spare_module_rows - 1} {
        incr row_index
        set x 0
    }
    lappend module_layout [list {*}$entry $x $row_index]
    incr x $width
}
set block_width 0
foreach entry $module_layout {
    set block_width [expr {max($block_width, [lindex $entry 3] + [[lindex $entry 2] getWidth])}]
}
set block_height [expr {$spare_module_rows * $row_step}]
puts [format "spares: a module is %d cells in a block of %.2f x %.2f um" [llength $module_layout] \
    [expr {$block_width / double($dbu)}] [expr {$block_height / double($dbu)}]]

set row_spans {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set taken {}
proc block_fits {x y} {
    set x1 [expr {$x + $::block_width}]
    set y1 [expr {$y + $::block_height}]
    for {set row 0} {$row < $::spare_module_rows} {incr row} {
        set row_y [expr {$y + $row * $::row_step}]
        if {![dict exists $::row_spans $row_y]} { return 0 }
        set inside 0
        foreach span [dict get $::row_spans $row_y] {
            if {[lindex $span 0] <= $x && $x1 <= [lindex $span 1]} { set inside 1 }
        }
        if {!$inside} { return 0 }
    }
    foreach area [concat $::blocked $::taken] {
        lassign $area bx0 by0 bx1 by1
        if {$x < $bx1 && $bx0 < $x1 && $y < $by1 && $by0 < $y1} { return 0 }
    }
    return 1
}
proc pack_module {place} {
    lassign $place px py
    set column [expr {round(($px - $::block_width / 2.0 - $::core_x) / $::site)}]
    set row [expr {round(($py - $::block_height / 2.0 - $::core_y) / double($::row_step))}]
    set candidates {}
    for {set dy -$::spare_search_rows} {$dy <= $::spare_search_rows} {incr dy} {
        for {set dx -$::spare_search_steps} {$dx <= $::spare_search_steps} {incr dx} {
            set x [expr {$::core_x + ($column + 4 * $dx) * $::site}]
            set y [expr {$::core_y + ($row + $dy) * $::row_step}]
            lappend candidates [list [expr {hypot($x + $::block_width / 2.0 - $px, $y + $::block_height / 2.0 - $py)}] $x $y]
        }
    }
    foreach candidate [lsort -real -index 0 $candidates] {
        lassign $candidate shift x y
        if {[block_fits $x $y]} {
            lappend ::taken [list $x $y [expr {$x + $::block_width}] [expr {$y + $::block_height}]]
            return [list [expr {$x + $::block_width / 2.0}] [expr {$y + $::block_height / 2.0}] $x $y]
        }
    }
    error [format "spares: no room for a module block within reach of (%.1f, %.1f) um" [expr {$px / $::dbu}] [expr {$py / $::dbu}]]
}

# MODULE PLACES
# The lattice squares are taken from the fullest to the emptiest. A square gets a module only if a logic bin in it is
# still out of reach of the modules before it, and the module goes to the uncovered bin nearest the square's centre.
# A channel between macros that crosses several squares is then served by one line of modules. More modules go where
# a logic bin is still out of reach, at the worst such bin, until every bin is in reach.
proc module_square {place} {
    lassign $place x y
    list [expr {int(($x - $::core_x) / $::pitch)}] [expr {int(($y - $::core_y) / $::pitch)}]
}
proc nearest_module {x y} {
    lassign [module_square [list $x $y]] column row
    set nearest inf
    for {set dx -1} {$dx <= 1} {incr dx} {
        for {set dy -1} {$dy <= 1} {incr dy} {
            set key [expr {$column + $dx}],[expr {$row + $dy}]
            if {![dict exists $::module_index $key]} continue
            foreach place [dict get $::module_index $key] {
                set distance [expr {hypot([lindex $place 0] - $x, [lindex $place 1] - $y)}]
                if {$distance < $nearest} { set nearest $distance }
            }
        }
    }
    return $nearest
}
proc add_module {place} {
    set block [pack_module $place]
    lappend ::modules $block
    set centre [lrange $block 0 1]
    dict lappend ::module_index [join [module_square $centre] ,] $centre
}

set modules {}
set module_index {}
set squares {}
foreach key [dict keys $bins] {
    lassign [bin_centre $key] x y
    dict lappend squares [expr {int(($x - $core_x) / $pitch)}],[expr {int(($y - $core_y) / $pitch)}] $key
}
set order {}
dict for {square keys} $squares {
    lappend order [list $square [llength $keys]]
}
foreach entry [lsort -integer -decreasing -index 1 [lsort -dictionary -index 0 $order]] {
    set square [lindex $entry 0]
    lassign [split $square ,] column row
    set centre_x [expr {$core_x + ($column + 0.5) * $pitch}]
    set centre_y [expr {$core_y + ($row + 0.5) * $pitch}]
    set best ""
    set best_distance inf
    foreach key [dict get $squares $square] {
        lassign [bin_centre $key] x y
        if {[nearest_module $x $y] <= $reach} continue
        set distance [expr {hypot($x - $centre_x, $y - $centre_y)}]
        if {$distance < $best_distance} {
            set best [list $x $y]
            set best_distance $distance
        }
    }
    if {$best ne ""} { add_module $best }
}

set lattice_modules [llength $modules]
while {1} {
    set worst ""
    set worst_distance 0
    foreach key [dict keys $bins] {
        lassign [bin_centre $key] x y
        set distance [nearest_module $x $y]
        if {$distance > $worst_distance} {
            set worst [list $x $y]
            set worst_distance $distance
        }
    }
    if {$worst_distance <= $reach} break
    add_module $worst
}
puts [format "spares: %d modules, %d on the lattice and %d added, every logic bin within %.1f um" \
    [llength $modules] $lattice_modules [expr {[llength $modules] - $lattice_modules}] [expr {$worst_distance / $dbu}]]

# MODULES
# Every input is held low by a tie cell of the module, at most max_fanout inputs a tie, and the flop's clock pin too,
# so that spares sit off the clock trees and the scan chains.
proc tie_inputs {inst ties_name} {
    upvar $ties_name ties
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set index [lsearch -index 1 -integer -not $ties $::max_fanout]
        if {$index < 0} {
            error "spares: the module's tie cells are full at [$inst getName]/[[$iterm getMTerm] getName]"
        }
        lassign [lindex $ties $index] tie loads net
        $iterm connect $net
        lset ties $index 1 [expr {$loads + 1}]
    }
}

proc place_at {inst place} {
    lassign $place x y
    set master [$inst getMaster]
    $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
    $inst setPlacementStatus PLACED
}

set spare_cells {}
set number 0
foreach module_block $modules {
    lassign $module_block centre_x centre_y block_x block_y
    set module [format m%03d $number]
    incr number

    set ties {}
    set cells {}
    foreach entry $module_layout {
        lassign $entry kind copy master x row
        if {$kind eq "hold"} {
            set inst [odb::dbInst_create $block $master spare_${module}_hold_$copy]
            set net [odb::dbNet_create $block spare_${module}_low_$copy]
            [$inst findITerm L_LO] connect $net
            lappend ties [list $inst 0 $net]
        } else {
            set inst [odb::dbInst_create $block $master spare_${module}_${kind}_$copy]
            lappend cells $inst
        }
        set row_y [expr {$block_y + $row * $row_step}]
        set orient [lindex [dict get $row_spans $row_y] 0 2]
        $inst setOrient $orient
        $inst setLocation [expr {$block_x + $x}] $row_y
        $inst setPlacementStatus FIRM
        lappend spare_cells $inst
    }
    foreach inst $cells { tie_inputs $inst ties }
    foreach tie $ties {
        if {[lindex $tie 1] == 0} { error "spares: [[lindex $tie 0] getName] holds no input" }
    }
}

# REVISION
# A tie-high beside each metal-revision tie cell lets metal alone flip that bit.
for {set bit 0} {$bit < 4} {incr bit} {
    set revision [$block findInst u_registers.u_metal_revision_$bit]
    if {$revision eq "NULL"} {
        error "spares: the metal-revision tie cell u_registers.u_metal_revision_$bit is missing"
    }
    set inst [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] spare_revision_${bit}_tiehi]
    set box [$revision getBBox]
    place_at $inst [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    lappend spare_cells $inst $revision
}
global_connect

# The logic is placed again around the spares. The module blocks stay fixed for the rest of the flow; the revision
# ties are held during this pass and legalized with the logic.
set held {}
foreach inst $spare_cells {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
        lappend held $inst
    }
}
global_placement -incremental -timing_driven -routability_driven -density 0.65
foreach inst $held { $inst setPlacementStatus PLACED }

# Repair, the tree builder and the router's cleanup leave the gates and ties alone. The flops are not dont_touch,
# because a flop under dont_touch stops the tree builder; being fixed in place, they do not move either.
foreach inst $spare_cells {
    if {[[$inst getMaster] getName] ne $spare_flop_cell} { $inst setDoNotTouch 1 }
}
foreach net [$block getNets] {
    if {[string match spare_*_low_* [$net getName]]} { $net setDoNotTouch 1 }
}

count_spares write
write_db $build/3_2_spares.odb
write_def $build/3_2_spares.def
