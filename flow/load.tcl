set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set build $::env(BUILD_DIR)
set sram_macros {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set_thread_count $::env(THREADS)
source flow/settings.tcl

# LIBRARIES
# The flow platform's views go first where it has them, as sign-off reads them; the kit's stand in for the rest.
proc view {folder kit_folder name} {
    upvar #0 platform platform kit kit
    if {[file exists $platform/$folder/$name]} {
        return $platform/$folder/$name
    }
    return $kit/$kit_folder/$folder/$name
}
read_lef [view lef sg13g2_stdcell sg13g2_tech.lef]
read_lef [view lef sg13g2_stdcell sg13g2_stdcell.lef]
foreach macro $sram_macros {
    read_lef [view lef sg13g2_sram $macro.lef]
}
read_liberty [view lib sg13g2_stdcell sg13g2_stdcell_slow_1p08V_125C.lib]
foreach macro $sram_macros {
    read_liberty [view lib sg13g2_sram ${macro}_slow_1p08V_125C.lib]
}
