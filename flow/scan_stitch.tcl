source flow/load.tcl
read_db $build/3_1_place.odb
read_sdc constraints/ovc_func.sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCK DOMAINS
# A flop belongs to the clock port that its clock pin reaches through clock gates and buffers.
proc clock_port {iterm} {
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} { set iterm [$inst findITerm A] }
        if {$iterm eq "NULL"} { return "" }
    }
}

set core_flops {}
set axi_flops {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    set entry [list [$inst getName] $x $y]
    switch [clock_port [$inst findITerm CLK]] {
        clk_core { lappend core_flops $entry }
        clk_axi { lappend axi_flops $entry }
        default { error "scan flop [$inst getName] is reached by neither clock" }
    }
}

# CHAIN ORDER
# Chains 0 to 14 take equal shares of the clk_core flops in vertical strips from west to east. Each chain runs north
# through the west half of its strip and back south through the east half, in bands of 60 um, so that both ends lie
# near the scan pins on the south edge.
proc snake {flops direction} {
    set band [expr {round(60.0 * $::dbu)}]
    set rows {}
    foreach flop $flops {
        dict lappend rows [expr {[lindex $flop 2] / $band}] $flop
    }
    set keys [lsort -integer [dict keys $rows]]
    if {$direction eq "south"} { set keys [lreverse $keys] }
    set order {}
    set east 1
    foreach key $keys {
        set row [lsort -integer -index 1 [dict get $rows $key]]
        if {!$east} { set row [lreverse $row] }
        set order [concat $order $row]
        set east [expr {!$east}]
    }
    return $order
}
proc loop_order {flops} {
    set flops [lsort -integer -index 1 $flops]
    set half [expr {[llength $flops] / 2}]
    concat [snake [lrange $flops 0 [expr {$half - 1}]] north] [snake [lrange $flops $half end] south]
}

set core_flops [lsort -integer -index 1 $core_flops]
set chains {}
set total [llength $core_flops]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $total / $core_chains}]
    set last [expr {($chain + 1) * $total / $core_chains - 1}]
    lappend chains [loop_order [lrange $core_flops $first $last]]
}
lappend chains [loop_order $axi_flops]

# A chain never ends on a reset synchronizer: its first stage may go metastable, and scan_out would carry that.
set ordered {}
foreach chain $chains {
    while {[string match *u_reset_sync* [lindex $chain end 0]]} {
        set chain [linsert [lrange $chain 0 end-1] 0 [lindex $chain end]]
    }
    lappend ordered $chain
}
set chains $ordered

# STITCHING
proc net_of {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

set index 0
foreach chain $chains {
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in_$index"]
        $scan_in connect $previous
    }
    foreach flop $chain {
        set inst [$block findInst [lindex $flop 0]]
        [$inst findITerm SCD] connect $previous
        set previous [net_of [$inst findITerm Q] "scan_q_[lindex $flop 0]"]
    }

    # The RTL ties scan_out low; the tie cell goes once nothing else reads its net.
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set tied [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] == 1} {
        set tie [[lindex [$tied getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tied
    }
    puts "Scan chain $index: [llength $chain] flops"
    incr index
}

# PORT BUFFERS AND SHIFT ENABLE
# scan_en reaches every scan flop and clock gate. It is held low in the functional constraints, so the case is
# lifted here for the repair to build its buffer tree under the fanout limit.
buffer_ports
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design

write_db $build/3_2_scan_stitch.odb
write_def $build/3_2_scan_stitch.def
