source flow/load.tcl
read_db $build/2_1_floorplan.odb

set block [ord::get_db_block]
set db [ord::get_db]

# SCAN TWINS
# Each flop of the kit has a twin with a scan multiplexer (SCD, SCE) in front of D; the pins of the plain flop keep
# their nets. The shift enable reaches every twin now, and the chains are stitched after global placement.
set twins {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set already 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[dict exists $twins $master_name]} {
        set name [$inst getName]
        set connections {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        set twin [odb::dbInst_create $block [$db findMaster [dict get $twins $master_name]] $name]
        foreach {pin net} $connections {
            [$twin findITerm $pin] connect $net
        }
        [$twin findITerm SCE] connect $scan_enable
        incr swapped
    } elseif {[string match sg13g2_sdf* $master_name]} {
        [$inst findITerm SCE] connect $scan_enable
        incr already
    }
}
puts "Scan swap: $swapped flops swapped, $already already scan flops"

write_db $build/2_2_scan_swap.odb
write_def $build/2_2_scan_swap.def
