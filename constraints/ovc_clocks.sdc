# CLOCKS
# clk_axi is divided from clk_core outside the block with its rising edges aligned, so both start at 0 and every
# path between them is timed as a synchronous path.
create_clock -name clk_core -period $core_period -waveform [list 0 [expr {$core_period / 2.0}]] [get_ports clk_core]
create_clock -name clk_axi -period $axi_period -waveform [list 0 [expr {$axi_period / 2.0}]] [get_ports clk_axi]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Integration may skew the two clock pins by up to 0.1 ns, so paths between the clocks carry that on top.
set_clock_uncertainty -setup 0.35 -from [get_clocks clk_core] -to [get_clocks clk_axi]
set_clock_uncertainty -setup 0.35 -from [get_clocks clk_axi] -to [get_clocks clk_core]
set_clock_uncertainty -hold 0.15 -from [get_clocks clk_core] -to [get_clocks clk_axi]
set_clock_uncertainty -hold 0.15 -from [get_clocks clk_axi] -to [get_clocks clk_core]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# DESIGN RULES
# Transitions are held to about a tenth of the core period; the library's own limit of 2.5 ns lets weak gates drive
# long wires at a cost of a nanosecond or more a stage.
set_max_fanout 8 [current_design]
set max_transition 0.75
set_max_transition $max_transition [current_design]
