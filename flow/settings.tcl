# OUTLINE
set core_utilization 0.62
set core_aspect 1.6                     ;# width over height
set core_margin_x 9.6                   ;# 20 sites
set core_margin_y 11.34                 ;# 3 rows

# MACROS
set halo_pin_edge 40.0
set halo_other_edge 20.0
set queue_channel 80.0                  ;# between the pin edges of a facing pair
set least_band 90.0                     ;# between the pin edges of a coefficient pair
set logic_column 60.0                   ;# least width between the coefficient store and the shot buffer

# PINS
set port_edges {
    left {fig_*}
    right {shot_*}
    top {axi_* irq}
    bottom {clk_* rst_* scan_* test_mode}
}
set supply_taps {0.16667 0.5 0.83333}   ;# shares of the core width, on the south and north edges

# ROUTING
set signal_layers Metal2-TopMetal1
set power_only_layer TopMetal2

# SCAN
set core_chains 15                      ;# chains 0 to 14, clk_core
set axi_chain 15                        ;# chain 15, clk_axi
set chain_balance 0.10
