set timing_corners {slow fast}
source flow/load.tcl
read_db $::env(ECO_BASE)/6_1_final.odb
set ::clock_tree_built 1
read_sdc constraints/ovc_func.sdc
read_wire_values
file mkdir $build
extract_wires eco_pick
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set least_length 400.0                  ;# um of wire
set least_setup 1.0                     ;# ns, through the driver at either corner
set least_hold 0.2                      ;# ns
set spare_reach 30.0                    ;# um from the driver's pin to the spare buffer
set spare_drive 2                       ;# drive strength of sg13g2_buf_2

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# FREE SPARE BUFFERS
set buffers {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_m[0-9]+_buf_[0-9]+$} [$inst getName]]} continue
    if {[[$inst findITerm X] getNet] ne "NULL"} continue
    lappend buffers [list $inst {*}[centre $inst]]
}
if {[llength $buffers] == 0} {
    error "pick: the base has no free spare buffer"
}

# CANDIDATES
# Timed signal nets with one driving cell and only cell loads, long enough that a buffer beside the driver could take
# the wire, and with setup and hold slack to spare at both corners. The driver must be no stronger than the spare
# buffer, which then meets the slew of the wire as the driver did.
set candidates {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net isDoNotTouch] || [$net getBTermCount] > 0} continue
    set wire [$net getWire]
    if {$wire eq "NULL" || [$wire getLength] < $least_length * $dbu} continue
    set drivers {}
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers $iterm
        } elseif {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $drivers] != 1 || [llength $loads] == 0} continue
    set driver [lindex $drivers 0]
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock] || [string match spare_* [$inst getName]]} continue
    if {![regexp {_([0-9]+)$} [[$inst getMaster] getName] -> drive] || $drive > $spare_drive} continue

    set pin [get_pins -quiet [$inst getName]/[[$driver getMTerm] getName]]
    if {$pin eq ""} continue
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    if {![string is double -strict $setup] || ![string is double -strict $hold]} continue
    if {$setup < $least_setup || $setup > 1e6 || $hold < $least_hold || $hold > 1e6} continue

    lassign [$driver getAvgXY] found x y
    if {!$found} { lassign [centre $inst] x y }
    set nearest ""
    set distance inf
    foreach entry $buffers {
        lassign $entry buffer buffer_x buffer_y
        set apart [expr {hypot($buffer_x - $x, $buffer_y - $y) / $dbu}]
        if {$apart < $distance} {
            set nearest $buffer
            set distance $apart
        }
    }
    if {$distance > $spare_reach} continue
    lappend candidates [list [$net getName] [expr {[$wire getLength] / double($dbu)}] $setup $hold $nearest $distance \
        [lmap load $loads {list [[$load getInst] getName] [[$load getMTerm] getName]}]]
}
if {[llength $candidates] == 0} {
    error "pick: no net of $least_length um or more with a free spare buffer within $spare_reach um of its driver"
}

# The longest candidate is taken.
set candidates [lsort -real -decreasing -index 1 $candidates]
puts [format "%-60s %8s %7s %7s %-24s %6s %5s" net um setup hold spare um loads]
foreach candidate [lrange $candidates 0 9] {
    lassign $candidate name length setup hold buffer distance loads
    puts [format "%-60s %8.1f %7.3f %7.3f %-24s %6.1f %5d" $name $length $setup $hold [$buffer getName] $distance [llength $loads]]
}
lassign [lindex $candidates 0] name length setup hold buffer distance loads
puts "# [$buffer getName] takes the [llength $loads] loads of $name ([format %.0f $length] um of wire,\
    setup [format %.3f $setup] ns, hold [format %.3f $hold] ns)"
puts "net eco_buffered"
puts "spare [$buffer getName] A $name"
puts "spare [$buffer getName] X eco_buffered"
foreach load $loads {
    puts "move [lindex $load 0] [lindex $load 1] eco_buffered"
}
