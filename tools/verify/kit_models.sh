# The kit's cell and SRAM models, in zero delay, as every netlist simulation reads them
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cells=$kit/sg13g2_stdcell/verilog
srams=$kit/sg13g2_sram/verilog

kit_models() {
    printf '%s\n' +define+FUNCTIONAL \
        "$cells/sg13g2_udp.v" \
        "$cells/sg13g2_stdcell.v" \
        "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
        "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
        "$srams/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
        "$srams/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
        "$srams/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
}
