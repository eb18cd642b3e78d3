set core_period 40.0
set axi_period 40.0
source constraints/ovc_clocks.sdc

# TEST CONTROLS
# Shift holds scan_en high, so every flop loads from the flop before it in its chain and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# test_mode stays high through a scan test, so the reset synchronizers are bypassed and the SRAM enables are held low.
set_case_analysis 1 [get_ports test_mode]
# The tester holds both resets inactive while the chains shift.
set_case_analysis 1 [get_ports {rst_core_n rst_axi_n}]

set figure_budget 10.0
set shot_budget 10.0
set axi_budget 10.0
set scan_budget 10.0
source constraints/ovc_ports.sdc
