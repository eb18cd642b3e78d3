source flow/load.tcl
read_db $build/2_3_pdn.odb
read_sdc constraints/ovc_func.sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers

# TIE CELLS
# Every tied input gets a tie cell of its own, which the placer puts beside it. A shared tie net would be buffered into
# a tree that the repairs leave alone, because a constant net carries no timing, while sign-off still holds its slews
# to the limit.
# The metal revision's tie cells keep their names and nets, so that a metal-only change finds them.
set block [ord::get_db_block]
for {set bit 0} {$bit < 4} {incr bit} {
    set revision [$block findInst u_registers.u_metal_revision_$bit]
    if {$revision eq "NULL"} {
        error "place: the metal-revision tie cell u_registers.u_metal_revision_$bit is missing"
    }
    $revision setDoNotTouch 1
    [[$revision findITerm L_LO] getNet] setDoNotTouch 1
}
repair_tie_fanout sg13g2_tiehi/L_HI
repair_tie_fanout sg13g2_tielo/L_LO

# COEFFICIENT PIN REGISTERS
# Each register behind a coefficient macro's output starts in the band in front of that output and is held there
# through global placement. Left free, the placer drew the registers of macros 6 and 7 across two macros into the next
# band, where their wires had to go round the macros, up to 2.2 mm for 420 um, and missed their slew limit.
set held {}
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    if {![regexp {^u_coef_store\.pin\\?\[[0-9]\\?\]\.pin_data\\?\[} [$inst getName]]} continue
    set net [[$inst findITerm D] getNet]
    set macro_pin ""
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} { set macro_pin $iterm }
    }
    if {$macro_pin eq ""} {
        error "place: [$inst getName] is not fed by a macro output"
    }
    lassign [$macro_pin getAvgXY] found x y
    set macro_box [[$macro_pin getInst] getBBox]
    set gap [expr {round(($halo_pin_edge + 5.0) * $dbu)}]
    set height [[$inst getMaster] getHeight]
    if {abs($y - [$macro_box yMin]) < abs($y - [$macro_box yMax])} {
        set y [expr {[$macro_box yMin] - $gap - $height}]
    } else {
        set y [expr {[$macro_box yMax] + $gap}]
    }
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
    $inst setPlacementStatus FIRM
    lappend held $inst
}
puts "place: [llength $held] coefficient pin registers held in their bands"

# GLOBAL PLACEMENT
# Flops are already scan twins, so the placer sees their final size. The chains are stitched after this pass, by location.
global_placement -timing_driven -routability_driven -density 0.65

foreach inst $held { $inst setPlacementStatus PLACED }

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $build/3_1_place.odb
write_def $build/3_1_place.def
