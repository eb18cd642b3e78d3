set core_period 40.0
set axi_period 40.0
source constraints/ovc_clocks.sdc

# TEST CONTROLS
# Stuck-at capture holds scan_en low, so every flop loads its functional input and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]
# test_mode stays high through a scan test, so the reset synchronizers are bypassed and the SRAM enables are held low.
set_case_analysis 1 [get_ports test_mode]

set figure_budget 10.0
set shot_budget 10.0
set axi_budget 10.0
set scan_budget 10.0
source constraints/ovc_ports.sdc

# RESETS
# With test_mode high each reset pin reaches the clears of its own domain's flops through the synchronizer's bypass,
# and the tester drives it like any other input of that domain, so it is timed for recovery and removal against the
# tester's clock within the port budget.
set_input_delay {*}$core_outside -max $scan_budget [get_ports rst_core_n]
set_input_delay {*}$core_outside -min 0.0 [get_ports rst_core_n]
set_input_delay {*}$axi_outside -max $scan_budget [get_ports rst_axi_n]
set_input_delay {*}$axi_outside -min 0.0 [get_ports rst_axi_n]
