set reference_file $::env(NETLIST_REFERENCE)
set view_file $::env(NETLIST_VIEW)
set supply_file $::env(NETLIST_SUPPLY)
set timing_corners slow
source flow/load.tcl
set failures 0
set shown {}

# A fault of one kind is shown ten times and then only counted.
proc fail {kind message} {
    incr ::failures
    dict incr ::shown $kind
    if {[dict get $::shown $kind] <= 10} {
        puts "FAIL  $message"
    }
}

proc finish {} {
    dict for {kind count} $::shown {
        if {$count > 10} {
            puts "FAIL  [expr {$count - 10}] more of the kind '$kind'"
        }
    }
    if {$::failures} {
        puts "netlists: $::failures failures"
        exit 1
    }
    puts "netlists: pass"
}

# Escaped names keep their backslash, and the space that ends them is dropped.
proc expression {text} {
    if {![regexp {[\s\\]} $text]} {
        return $text
    }
    return [join [regexp -all -inline {\\\S+|[^\s,{}]+|[,{}]} $text] " "]
}

# NETLIST READER
# A flat netlist as the layout tool writes it: one module of port, wire and assign statements and cell instances
# with named connections. Any other statement fails the check.
proc read_netlist {file} {
    set netlist [dict create module {} ports {} declarations {} wires {} assigns {} instances {}]
    if {![file readable $file]} {
        fail read "cannot read [file tail $file]"
        return $netlist
    }
    set in [open $file]
    set text [read $in]
    close $in
    set statements [split $text ";"]
    set last [string trim [lindex $statements end]]
    if {$last ne "endmodule"} {
        fail parse "[file tail $file] does not end with endmodule after its last statement"
    }
    set modules 0
    foreach statement [lrange $statements 0 end-1] {
        set statement [string trim $statement]
        if {[regexp {^module\s+(\S+)\s*\((.*)\)$} $statement -> name ports]} {
            incr modules
            dict set netlist module $name
            dict set netlist ports [lmap port [split $ports ,] {string trim $port}]
        } elseif {[regexp {^(input|output|inout)\s+(?:(\[\d+:\d+\])\s+)?(\\\S+|[A-Za-z_][\w$]*)$} $statement -> direction range name]} {
            dict set netlist declarations $name [list $direction $range]
        } elseif {[regexp {^wire\s+(?:(\[\d+:\d+\])\s+)?(\\\S+|[A-Za-z_][\w$]*)$} $statement -> range name]} {
            dict set netlist wires $name $range
        } elseif {[regexp {^assign\s+(.+?)\s*=\s*(.+)$} $statement -> left right]} {
            dict lappend netlist assigns "[expression $left] = [expression $right]"
        } elseif {[regexp {^(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$} $statement -> master name body]} {
            set pin_pattern {\.(\\\S+|[A-Za-z_][\w$]*)\s*\(([^()]*)\)}
            regsub -all $pin_pattern $body {} rest
            if {![regexp {^[\s,]*$} $rest]} {
                fail parse "[file tail $file]: unparsed connections of $name: '[string range [string trim $rest] 0 60]'"
                continue
            }
            set pins {}
            foreach {match pin net} [regexp -all -inline $pin_pattern $body] {
                set pin [string trimleft $pin \\]
                if {[dict exists $pins $pin]} {
                    fail parse "[file tail $file]: pin $pin of $name is connected twice"
                }
                dict set pins $pin [expression $net]
            }
            if {[dict exists $netlist instances $name]} {
                fail parse "[file tail $file]: instance $name appears twice"
            }
            dict set netlist instances $name [list $master $pins]
        } elseif {$statement ne ""} {
            fail parse "[file tail $file]: unparsed statement '[string range $statement 0 80]'"
        }
    }
    if {$modules != 1} {
        fail parse "[file tail $file] holds $modules modules, not one"
    }
    return $netlist
}

# COMPARISON
# Ports and assignments are lists, declarations and wires are keyed by name.
proc names {netlist item} {
    set value [dict get $netlist $item]
    return [expr {$item in {declarations wires} ? [dict keys $value] : $value}]
}
proc outside {items others} {
    set known [dict create]
    foreach other $others {
        dict set known $other 1
    }
    return [lmap item $items {expr {[dict exists $known $item] ? [continue] : $item}}]
}
proc same {netlist other item} {
    set value [dict get $netlist $item]
    set other_value [dict get $other $item]
    switch $item {
        declarations - wires { return [expr {[lsort -stride 2 $value] eq [lsort -stride 2 $other_value]}] }
        assigns { return [expr {[lsort $value] eq [lsort $other_value]}] }
        default { return [expr {$value eq $other_value}] }
    }
}

# LIBRARY PINS
# The supply pins of each master and their use, and the masters without a signal pin (fill cells)
set supply_pins {}
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set signals 0
        set supplies {}
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND}} {
                dict set supplies [$mterm getName] [$mterm getSigType]
            } else {
                incr signals
            }
        }
        dict set supply_pins [$master getName] $supplies
        if {$signals == 0} {
            lappend physical [$master getName]
        }
    }
}
set rails {POWER VDD GROUND VSS}

set reference [read_netlist $reference_file]
set view [read_netlist $view_file]
set supply [read_netlist $supply_file]
if {$failures} {
    finish
}
set reference_name [file tail $reference_file]
set view_name [file tail $view_file]
set supply_name [file tail $supply_file]

# SIMULATION NETLIST AGAINST THE FINAL NETLIST
# The same module, ports, wires and assignments, and every instance with the same master and connections, but for
# the instances whose master has no signal pin, which the view leaves out.
foreach item {module ports declarations wires assigns} {
    if {[same $view $reference $item]} continue
    set view_names [names $view $item]
    set reference_names [names $reference $item]
    fail header "the $item of $view_name differ from those of $reference_name\
        (only in $view_name: [lrange [outside $view_names $reference_names] 0 4],\
        only in $reference_name: [lrange [outside $reference_names $view_names] 0 4])"
}
set left_out {}
set compared 0
set connections 0
dict for {name instance} [dict get $reference instances] {
    lassign $instance master pins
    if {![dict exists $supply_pins $master]} {
        fail master "$name: master $master of $reference_name is in no library"
        continue
    }
    if {$master in $physical} {
        dict incr left_out $master
        if {[dict exists $view instances $name]} {
            fail fill "$name: $master has no signal pin and is in $view_name"
        }
        continue
    }
    if {![dict exists $view instances $name]} {
        fail missing "$name ($master) of $reference_name is not in $view_name"
        continue
    }
    lassign [dict get $view instances $name] view_master view_pins
    if {$view_master ne $master} {
        fail master "$name is $view_master in $view_name and $master in $reference_name"
        continue
    }
    incr compared
    dict for {pin net} $pins {
        if {![dict exists $view_pins $pin]} {
            fail connection "$name: pin $pin is on $net in $reference_name and open in $view_name"
        } elseif {[dict get $view_pins $pin] ne $net} {
            fail connection "$name: pin $pin is on [dict get $view_pins $pin] in $view_name and on $net in $reference_name"
        }
        incr connections
    }
    dict for {pin net} $view_pins {
        if {![dict exists $pins $pin]} {
            fail connection "$name: pin $pin is on $net in $view_name and open in $reference_name"
        }
    }
}
dict for {name instance} [dict get $view instances] {
    if {![dict exists $reference instances $name]} {
        fail extra "$name ([lindex $instance 0]) of $view_name is not in $reference_name"
    }
}
set fill_count [tcl::mathop::+ 0 {*}[dict values $left_out]]
puts "$view_name: $compared instances and $connections connections compared with $reference_name,\
    $fill_count instances without signal pins left out ([join [lsort [dict keys $left_out]] {, }])"

# SUPPLY NETLIST AGAINST THE SIMULATION NETLIST
# The same netlist with the two supply ports, and each supply pin of every instance on the rail of its use.
set expected_declarations [dict merge [dict get $view declarations] [dict create VDD {inout {}} VSS {inout {}}]]
if {[lsort [dict get $supply ports]] ne [lsort [concat [dict get $view ports] VDD VSS]]} {
    fail header "the ports of $supply_name are not those of $view_name with VDD and VSS"
}
if {[lsort -stride 2 [dict get $supply declarations]] ne [lsort -stride 2 $expected_declarations]} {
    fail header "the port declarations of $supply_name are not those of $view_name with inout VDD and VSS"
}
foreach item {module wires assigns} {
    if {[same $supply $view $item]} continue
    fail header "the $item of $supply_name differ from those of $view_name\
        (only in $supply_name: [lrange [outside [names $supply $item] [names $view $item]] 0 4],\
        only in $view_name: [lrange [outside [names $view $item] [names $supply $item]] 0 4])"
}
set tied {VDD 0 VSS 0}
dict for {name instance} [dict get $view instances] {
    lassign $instance master pins
    if {![dict exists $supply instances $name]} {
        fail missing "$name ($master) of $view_name is not in $supply_name"
        continue
    }
    lassign [dict get $supply instances $name] supply_master supply_net_pins
    if {$supply_master ne $master} {
        fail master "$name is $supply_master in $supply_name and $master in $view_name"
        continue
    }
    if {![dict exists $supply_pins $master]} {
        fail master "$name: master $master of $view_name is in no library"
        continue
    }
    set supplies [dict get $supply_pins $master]
    dict for {pin use} $supplies {
        if {[dict exists $pins $pin]} {
            fail connection "$name: supply pin $pin is connected in $view_name"
        }
        set rail [dict get $rails $use]
        if {![dict exists $supply_net_pins $pin]} {
            fail supply "$name: supply pin $pin ($use) is open in $supply_name"
            continue
        }
        set net [dict get $supply_net_pins $pin]
        dict unset supply_net_pins $pin
        if {$net ne $rail} {
            fail supply "$name: supply pin $pin ($use) is tied to $net in $supply_name, not $rail"
            continue
        }
        dict incr tied $rail
    }
    dict for {pin net} $supply_net_pins {
        if {![dict exists $pins $pin]} {
            fail connection "$name: pin $pin is on $net in $supply_name and is neither a supply pin nor connected in $view_name"
        } elseif {[dict get $pins $pin] ne $net} {
            fail connection "$name: pin $pin is on $net in $supply_name and on [dict get $pins $pin] in $view_name"
        }
    }
    dict for {pin net} $pins {
        if {![dict exists $supply_net_pins $pin] && ![dict exists $supplies $pin]} {
            fail connection "$name: pin $pin is on $net in $view_name and open in $supply_name"
        }
    }
}
dict for {name instance} [dict get $supply instances] {
    if {![dict exists $view instances $name]} {
        fail extra "$name ([lindex $instance 0]) of $supply_name is not in $view_name"
    }
}
puts "$supply_name: [dict size [dict get $supply instances]] instances compared with $view_name,\
    [dict get $tied VDD] supply pins on VDD and [dict get $tied VSS] on VSS"
finish
