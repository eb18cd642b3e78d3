# Usage: gatesyn tools/synth.tcl FILELIST SDC OUTDIR
lassign $argv file_list sdc_file out_dir
set top ovc
set lanes [expr {[info exists env(LANES)] ? $env(LANES) : 2}]
set threads [expr {[info exists env(THREADS)] ? $env(THREADS) : 2}]
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_macros {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
file mkdir $out_dir
set_thread_count $threads

# LIBRARIES
# The flow platform's views go first where it has them, as the layout and sign-off read them.
proc view {folder kit_folder name} {
    global platform kit
    if {[file exists $platform/$folder/$name]} {
        return $platform/$folder/$name
    }
    return $kit/$kit_folder/$folder/$name
}

# The cell library goes first, since it sets the time unit.
read_liberty [view lib sg13g2_stdcell sg13g2_stdcell_slow_1p08V_125C.lib]
foreach macro $sram_macros {
    read_liberty [view lib sg13g2_sram ${macro}_slow_1p08V_125C.lib]
}

# Without the technology LEF the wire estimate falls back on the library's wire load model, which more than doubles the block.
read_lef -tech [view lef sg13g2_stdcell sg13g2_tech.lef]
read_lef [view lef sg13g2_stdcell sg13g2_stdcell.lef]
foreach macro $sram_macros {
    read_lef [view lef sg13g2_sram $macro.lef]
}

# Probe and multi-supply cells, and the clock gates, which only the RTL may place.
set_dont_use {sg13g2_sighold sg13g2_lgcp_1 sg13g2_dfrbp_2}

# DESIGN RULES
# Registers keep the polarity and the names of the RTL, so that equivalence and the RTL checks can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# The lanes and the re-fracture unit are built as units: their names carry into the layout, where the placer groups them.
set_keep_hierarchy ovc_vertex_lane* ovc_refracture*
set_flatten_separator .

# RTL
set sources {}
set list_dir [file dirname [file normalize $file_list]]
set channel [open $file_list]
foreach line [split [read $channel] \n] {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} continue
    if {[file exists $line]} {
        lappend sources $line
    } elseif {[file exists [file join $list_dir $line]]} {
        lappend sources [file join $list_dir $line]
    } else {
        error "$file_list names $line, which does not exist"
    }
}
close $channel
read_rtl -top $top -parameter LANES=$lanes {*}$sources
link_design $top

# The metal revision's tie cells stay, each on its own net, so that a metal-only change can rewire one bit.
set_dont_touch [get_cells {u_registers.u_metal_revision_*}]

read_sdc -read_dir /opt/signoff $sdc_file

# BUILD
# The inner stages guide the equivalence check of this netlist and of the layout's netlists against the RTL.
synthesize -effort medium -stages $out_dir/stages

# REPORTS
report_results > $out_dir/synth_results.rpt
report_cell_usage > $out_dir/synth_cells.rpt
report_cell_usage -flat > $out_dir/synth_cells_flat.rpt
report_checks -path_count 20 > $out_dir/synth_timing.rpt
report_wns > $out_dir/synth_wns.rpt

write_netlist -flat -paths $out_dir/synth.v
