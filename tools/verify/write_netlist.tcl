# Usage: VERIFY_DB=DB VERIFY_NETLIST=FILE laypnr -exit tools/verify/write_netlist.tcl
source flow/load.tcl
read_db $::env(VERIFY_DB)

# Fill and decap cells have no signal pins and no logic, so they stay out of the netlist.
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
write_verilog -remove_cells $physical $::env(VERIFY_NETLIST)
