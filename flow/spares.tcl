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
    lappend ::modules $place
    dict lappend ::module_index [join [module_square $place] ,] $place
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
proc tie_inputs {inst module ties_name} {
    upvar $ties_name ties
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[llength $ties] == 0 || [lindex $ties end 1] == $::max_fanout} {
            set number [llength $ties]
            set tie [odb::dbInst_create $::block [$::db findMaster $::spare_hold_cell] spare_${module}_hold_$number]
            set net [odb::dbNet_create $::block spare_${module}_low_$number]
            [$tie findITerm L_LO] connect $net
            lappend ties [list $tie 0 $net]
        }
        lassign [lindex $ties end] tie loads net
        $iterm connect $net
        lset ties end 1 [expr {$loads + 1}]
    }
}

proc place_at {inst place} {
    lassign $place x y
    set master [$inst getMaster]
    $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
    $inst setPlacementStatus PLACED
}

# A module's cells start on a grid of spare_spread around its place, so that legalization finds each a gap nearby
# and moves the logic around it less than for a heap of cells on one spot.
proc spread {place slot} {
    set side 6
    set step [expr {$::spare_spread * $::dbu}]
    lassign $place x y
    list [expr {$x + ($slot % $side - ($side - 1) / 2.0) * $step}] [expr {$y + ($slot / $side - ($side - 1) / 2.0) * $step}]
}

set db [ord::get_db]
set spare_cells {}
set number 0
foreach place $modules {
    set module [format m%03d $number]
    incr number

    set ties {}
    set slot 0
    foreach {kind cell count} $spare_module {
        for {set copy 0} {$copy < $count} {incr copy} {
            set inst [odb::dbInst_create $block [$db findMaster $cell] spare_${module}_${kind}_$copy]
            place_at $inst [spread $place $slot]
            incr slot
            tie_inputs $inst $module ties
            lappend spare_cells $inst
        }
    }
    foreach tie $ties {
        place_at [lindex $tie 0] [spread $place $slot]
        incr slot
        lappend spare_cells [lindex $tie 0]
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

# The logic is placed again around the spares, which are held where they are, so that legalization moves it less.
foreach inst $spare_cells { $inst setPlacementStatus FIRM }
global_placement -incremental -timing_driven -routability_driven -density 0.65
foreach inst $spare_cells { $inst setPlacementStatus PLACED }

# Repair, the tree builder and the router's cleanup leave the gates and ties alone. The flops stay free, because a
# flop under dont_touch stops the tree builder.
foreach inst $spare_cells {
    if {[[$inst getMaster] getName] ne $spare_flop_cell} { $inst setDoNotTouch 1 }
}
foreach net [$block getNets] {
    if {[string match spare_*_low_* [$net getName]]} { $net setDoNotTouch 1 }
}

count_spares write
write_db $build/3_2_spares.odb
write_def $build/3_2_spares.def
