# RESETS
# Each reset pin is asynchronous and feeds only the first two stages of its own synchronizer, so it gets a bound
# on wire and buffer delay in place of a clocked budget, and no hold check.
set reset_ports [get_ports {rst_core_n rst_axi_n}]
set_max_delay -ignore_clock_latency 3.9 -from $reset_ports
set_false_path -hold -from $reset_ports

# TWO-PORT SRAM READS
# Port B of the figure queue and shot buffer macros is read in two cycles: the address is held through the cycle
# after the read edge, and the register behind B_DOUT captures on the second edge, for functional and BIST reads alike.
set port_b_data [get_pins */B_DOUT[*]]
set_multicycle_path -setup 2 -through $port_b_data
set_multicycle_path -hold 1 -through $port_b_data
