source flow/load.tcl
read_verilog $::env(SYNTH_NETLIST)
link_design ovc
read_sdc constraints/ovc_func.sdc
source $platform/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.48
set row_height 3.78

# OUTLINE
# The core keeps the outline frozen at release 1.0, which held the synthesized cells and the macros at the planned
# utilization, 1.6 times as wide as it is tall. Sizing it again from each netlist moved the die and the supply taps
# with every change of the logic (release 1.2's first build came out one pair of sites wider), so the outline is fixed
# and only the utilization that it now gives is reported and bounded.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_width $frozen_core_width
set core_height $frozen_core_height
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "Outline: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, utilization %.1f%% (planned %.0f%%)" \
    $cell_area $macro_area $core_width $core_height [expr {100 * $utilization}] [expr {100 * $core_utilization}]]
if {$utilization > $core_utilization + $utilization_allowance} {
    error [format "the synthesized cells and macros fill %.1f%% of the frozen core, over the planned %.0f%% by more than %.0f points" \
        [expr {100 * $utilization}] [expr {100 * $core_utilization}] [expr {100 * $utilization_allowance}]]
}

set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]

# TRACKS
# Metal1 to Metal5 follow the cell grid (0.48 um sites, 0.42 um pin pitch) so that every pin has a track over it.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# MACROS
# Every macro lies flat so that its Metal4 supply bars run north to south under the Metal5 straps. In R0 the pins
# are on the south edge, in MX on the north edge.
proc macros_of {block unit} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match "${unit}.*" [$inst getName]]} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}
set queue_macros [macros_of $block u_fig_queue]
set table_macros [macros_of $block u_subfield_table]
set coef_macros [macros_of $block u_coef_store]
set shot_macros [macros_of $block u_shot_buffer]
if {[llength $queue_macros] != 4 || [llength $table_macros] != 2 || [llength $coef_macros] != 8 || [llength $shot_macros] != 3} {
    error "expected 4 queue, 2 table, 8 coefficient and 3 shot macros, found [llength $queue_macros], [llength $table_macros], [llength $coef_macros], [llength $shot_macros]"
}

# Every macro lies flat (R0 or MX), so its master's width and height stand as placed.
proc master_size {block name} {
    set master [[$block findInst $name] getMaster]
    set dbu [$block getDbUnitsPerMicron]
    list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}
lassign [master_size $block [lindex $queue_macros 0]] two_port_width two_port_height
lassign [master_size $block [lindex $coef_macros 0]] coef_width coef_height
lassign [master_size $block [lindex $table_macros 0]] table_width table_height
foreach {group width height} [list [concat $queue_macros $shot_macros] $two_port_width $two_port_height \
    $coef_macros $coef_width $coef_height $table_macros $table_width $table_height] {
    foreach name $group {
        if {[master_size $block $name] ne [list $width $height]} {
            error "$name differs in size from the other macros of its zone, which the zones assume"
        }
    }
}
puts [format "Macros: two-port %.2f x %.2f um, coefficient %.2f x %.2f um, table %.2f x %.2f um" \
    $two_port_width $two_port_height $coef_width $coef_height $table_width $table_height]

set core_left $core_margin_x
set core_bottom $core_margin_y
set core_right [expr {$core_margin_x + $core_width}]
set core_top [expr {$core_margin_y + $core_height}]

# Positions go on the site and row grid, which also puts them on the manufacturing grid.
proc snap_x {x} {
    upvar #0 core_left left site_width step
    expr {$left + $step * round(($x - $left) / $step)}
}
proc snap_y {y} {
    upvar #0 core_bottom bottom row_height step
    expr {$bottom + $step * round(($y - $bottom) / $step)}
}
set placed {}
proc put_macro {name x y orientation} {
    global placed
    place_macro -macro_name $name -location [list [snap_x $x] [snap_y $y]] -orientation $orientation -exact
    lappend placed [list $name $orientation]
}

# West zone: the figure queue in two facing pairs, each around a routing channel. The input register sits between
# the pairs, beside the figure pins.
set queue_x [expr {$core_left + $halo_other_edge}]
set upper_pin_down [expr {$core_top - $halo_other_edge - $two_port_height}]
set upper_pin_up [expr {$upper_pin_down - $queue_channel - $two_port_height}]
set lower_pin_up [expr {$core_bottom + $halo_other_edge}]
set lower_pin_down [expr {$lower_pin_up + $two_port_height + $queue_channel}]
put_macro [lindex $queue_macros 0] $queue_x $upper_pin_down R0
put_macro [lindex $queue_macros 1] $queue_x $upper_pin_up MX
put_macro [lindex $queue_macros 2] $queue_x $lower_pin_down R0
put_macro [lindex $queue_macros 3] $queue_x $lower_pin_up MX

# East zone: the shot buffer, a facing pair around the output channel and one more whose pins face the output stage.
set shot_x [expr {$core_right - $halo_other_edge - $two_port_width}]
put_macro [lindex $shot_macros 0] $shot_x $upper_pin_down R0
put_macro [lindex $shot_macros 1] $shot_x $upper_pin_up MX
put_macro [lindex $shot_macros 2] $shot_x $lower_pin_up MX

# Middle zone: the coefficient store in a column of four facing pairs, each pair around a band that holds the
# registers next to its pins. The column stands beside the logic column, which takes the vertex lanes.
set queue_right [expr {$queue_x + $two_port_width}]
set coef_x [expr {$queue_right + 2 * $halo_other_edge}]
set coef_right [expr {$coef_x + $coef_width}]
set band [expr {($core_height - 2 * $halo_other_edge - 8 * $coef_height - 8 * $halo_pin_edge - 6 * $halo_other_edge) / 4.0}]
set column [expr {$shot_x - $halo_other_edge - ($coef_right + $halo_other_edge)}]
puts [format "Coefficient bands %.0f um high, logic column %.0f um wide" $band $column]
if {$band < $least_band} {
    error "the bands between the coefficient macros are only $band um high"
}
if {$column < $logic_column} {
    error "the logic column between the coefficient store and the shot buffer is only $column um wide"
}
set y [expr {$core_top - $halo_other_edge - $coef_height}]
foreach {upper lower} $coef_macros {
    put_macro $upper $coef_x $y R0
    set y [expr {$y - 2 * $halo_pin_edge - $band - $coef_height}]
    put_macro $lower $coef_x $y MX
    set y [expr {$y - 2 * $halo_other_edge - $coef_height}]
}

# The subfield table stands in the gap between the queue pairs, beside the coefficient store, its two macros facing
# each other across the logic that reads the queue and the table.
set table_x [expr {$queue_right - $table_width}]
set gap_top [expr {$upper_pin_up - $halo_other_edge}]
set gap_bottom [expr {$lower_pin_down + $two_port_height + $halo_other_edge}]
put_macro [lindex $table_macros 0] $table_x [expr {$gap_top - $halo_other_edge - $table_height}] R0
put_macro [lindex $table_macros 1] $table_x [expr {$gap_bottom + $halo_other_edge}] MX

# HALOS
# Each macro keeps 40 um free of cells on its pin edge and 20 um on the others. Rows are cut at 20 um, and a
# placement blockage covers the other 20 um in front of the pins.
foreach entry $placed {
    lassign $entry name orientation
    set inst [$block findInst $name]
    set box [$inst getBBox]
    set south [expr {$orientation eq "R0" ? $halo_pin_edge : $halo_other_edge}]
    set north [expr {$orientation eq "MX" ? $halo_pin_edge : $halo_other_edge}]
    odb::dbBox_create $inst [expr {round($halo_other_edge * $dbu)}] [expr {round($south * $dbu)}] \
        [expr {round($halo_other_edge * $dbu)}] [expr {round($north * $dbu)}]
    set x0 [expr {[$box xMin] / double($dbu) - $halo_other_edge}]
    set x1 [expr {[$box xMax] / double($dbu) + $halo_other_edge}]
    if {$orientation eq "R0"} {
        set y1 [expr {[$box yMin] / double($dbu) - $halo_other_edge}]
        set y0 [expr {$y1 - ($halo_pin_edge - $halo_other_edge)}]
    } else {
        set y0 [expr {[$box yMax] / double($dbu) + $halo_other_edge}]
        set y1 [expr {$y0 + ($halo_pin_edge - $halo_other_edge)}]
    }
    create_blockage -region [list [expr {max($x0, $core_left)}] $y0 [expr {min($x1, $core_right)}] $y1] -inst $name
}
cut_rows -halo_width_x $halo_other_edge -halo_width_y $halo_other_edge

# PINS
# Figures enter on the west edge between the two queue pairs, shots leave on the east edge beside the output
# stage, and AXI4-Lite on the north edge and clocks, resets and scan on the south edge lie over the logic column.
set west_low [expr {$lower_pin_down + $two_port_height + $halo_other_edge}]
set west_high [expr {$upper_pin_up - $halo_other_edge}]
set east_low [expr {$lower_pin_up + $two_port_height + $halo_pin_edge}]
set east_high [expr {$upper_pin_up - $halo_other_edge}]
set north_low [expr {$coef_right + $halo_other_edge}]
set north_high [expr {$shot_x - $halo_other_edge}]
set south_low $north_low
set south_high $north_high
set limits [dict create left [list $west_low $west_high] right [list $east_low $east_high] \
    top [list $north_low $north_high] bottom [list $south_low $south_high]]
foreach {edge patterns} $port_edges {
    lassign [dict get $limits $edge] low high
    set names [lmap port [get_ports $patterns] {get_full_name $port}]
    set_io_pin_constraint -region $edge:[format %.2f $low]-[format %.2f $high] -pin_names $names
}
place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 1 -min_distance_in_tracks

write_db $build/2_1_floorplan.odb
write_def $build/2_1_floorplan.def
