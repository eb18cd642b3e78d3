set core_period 7.8125
set axi_period 15.625
source constraints/ovc_clocks.sdc

# TEST CONTROLS
# Functional operation holds scan_en low, so every flop loads its functional input and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]
# Functional operation holds test_mode low, so the reset synchronizers are in the path and the SRAM enables are free.
set_case_analysis 0 [get_ports test_mode]

set figure_budget 3.5
set shot_budget 3.9
set axi_budget 6.2
set scan_budget 3.9
source constraints/ovc_ports.sdc

source constraints/ovc_exceptions.sdc
