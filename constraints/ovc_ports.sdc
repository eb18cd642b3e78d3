# BOUNDARY
# A timing model counts the driving cell of a clock pin into every arc, so the views script sets undriven_clock_ports
# to leave both clocks undriven. Sign-off keeps the driver on them.
if {[info exists ::undriven_clock_ports] && $::undriven_clock_ports} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
} else {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set axi_outside [at_mean_arrival clk_axi]

# FIGURE PORT (west)
set figure_inputs [get_ports {fig_valid fig_data[*]}]
set_input_delay {*}$core_outside -max $figure_budget $figure_inputs
set_input_delay {*}$core_outside -min 0.0 $figure_inputs
set_output_delay {*}$core_outside -max $figure_budget [get_ports fig_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports fig_ready]

# SHOT PORT (east)
set shot_outputs [get_ports {shot_valid shot_data[*]}]
set_input_delay {*}$core_outside -max $shot_budget [get_ports shot_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports shot_ready]
set_output_delay {*}$core_outside -max $shot_budget $shot_outputs
set_output_delay {*}$core_outside -min 0.0 $shot_outputs

# AXI4-LITE PORT AND INTERRUPT (north)
set axi_inputs [get_ports {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*] irq}]
set_input_delay {*}$axi_outside -max $axi_budget $axi_inputs
set_input_delay {*}$axi_outside -min 0.0 $axi_inputs
set_output_delay {*}$axi_outside -max $axi_budget $axi_outputs
set_output_delay {*}$axi_outside -min 0.0 $axi_outputs

# SCAN PORTS (south)
# Chain 15 holds the clk_axi flops, the others the clk_core flops.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_outside -max $scan_budget $core_scan_inputs
set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
set_output_delay {*}$core_outside -max $scan_budget $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs
set_input_delay {*}$axi_outside -max $scan_budget [get_ports {scan_in[15]}]
set_input_delay {*}$axi_outside -min 0.0 [get_ports {scan_in[15]}]
set_output_delay {*}$axi_outside -max $scan_budget [get_ports {scan_out[15]}]
set_output_delay {*}$axi_outside -min 0.0 [get_ports {scan_out[15]}]
