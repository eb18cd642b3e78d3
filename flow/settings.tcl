# OUTLINE
set frozen_core_width 3064.32           ;# um, 6,384 sites, the outline frozen at release 1.0
set frozen_core_height 1916.46          ;# um, 507 rows
set core_utilization 0.62               ;# planned at the freeze
set core_aspect 1.6                     ;# width over height
set utilization_allowance 0.01          ;# over the plan that a later netlist may bring into the frozen core
set core_margin_x 9.6                   ;# 20 sites
set core_margin_y 11.34                 ;# 3 rows
set placed_utilization 0.75             ;# ceiling once the tree, repairs and hold buffers are in

# MACROS
set halo_pin_edge 40.0
set halo_other_edge 20.0
set queue_channel 140.0                 ;# between the pin edges of a facing pair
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

# LAYERS
set signal_layers Metal2-TopMetal1
set power_only_layer TopMetal2

# SCAN
set core_chains 15                      ;# chains 0 to 14, clk_core
set axi_chain 15                        ;# chain 15, clk_axi
set chain_balance 0.10

# SPARE CELLS
set spare_pitch 110.0                   ;# um, lattice of module places
set spare_bin 10.0                      ;# um, grid on which logic is marked
set spare_module_rows 3                 ;# abutting rows of a module's block
set spare_search_rows 12                ;# rows up and down that a block may move from its place to find room
set spare_search_steps 20               ;# steps of four sites left and right, likewise
set spare_reach 75.0                    ;# um, from every logic bin to a module, under the 100 um that the check allows
set spare_hold_cell sg13g2_tielo
set spare_flop_cell sg13g2_sdfrbpq_1
set spare_module {
    inv   sg13g2_inv_1      2
    nand2 sg13g2_nand2_1    2
    nor2  sg13g2_nor2_1     2
    aoi   sg13g2_a21oi_1    1
    oai   sg13g2_o21ai_1    1
    mux2  sg13g2_mux2_1     1
    xor2  sg13g2_xor2_1     1
    buf   sg13g2_buf_2      2
    tiehi sg13g2_tiehi      1
    tielo sg13g2_tielo      1
    flop  sg13g2_sdfrbpq_1  1
    gate  sg13g2_slgcp_1    1
}

# CLOCK TREE
set macro_clock_lead 0.7                ;# ns, macros' clock pins ahead of the registers
set clock_skew_limit 0.1                ;# ns, the tree builder's aim
array set clock_skew_budget {slow 0.40 fast 0.14}  ;# ns, register skew of each clock, derived in the layout notes
set macro_clock_feed sg13g2_buf_2       ;# on the tree net, small to keep the branch's load off the tree
set macro_clock_buffer sg13g2_buf_8     ;# the branch's driver and the buffer at the macro's clock pins
set macro_clock_inverter sg13g2_inv_8   ;# the driver of a branch from an inverted tree net
array set macro_branch_delay {low 0.35 high 0.65}  ;# ns, from a tree net through the three cells of the branch
set clock_align_buffer sg13g2_buf_4     ;# added at the clk_axi root
set clock_align_tolerance 0.05          ;# ns, between the mean arrivals of the two clocks
set clock_gate_cell sg13g2_slgcp_1
set clock_gate_span 300                 ;# um, widest group of registers behind one clock gate, under the 400 um hops that set the skew
set clock_trim_target 0.10             ;# ns, clk_core skew (fast corner, early arrivals) that the ECO stage's trim aims under
set clock_trim_buffer sg13g2_buf_1      ;# put in front of an early leaf by the trim
set clock_trim_delay 0.05               ;# ns, about that buffer's delay at the fast corner

# TIMING REPAIR
set setup_margin 0.1                    ;# ns
set hold_margin 0.1                     ;# ns, for the SRAM inputs' hold at the slow corner
set slew_margin 20                      ;# percent of each slew limit
set cap_margin 20                       ;# percent of each capacitance limit

# ROUTING
set antenna_diode sg13g2_antennanp
set antenna_margin 10                   ;# percent below the antenna ratios
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set route_start_slack -0.7              ;# ns, least setup slack on global routes (slow corner, scaled) for detailed routing to start
set extraction_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
array set capacitance_scale {slow 1.12 fast 0.88}

# ECO
set eco_rounds 8
set max_fanout 8                        ;# pins, Liberty's limit, on clock nets too
set eco_hold_margin 0.03                ;# ns, at the fast corner
set eco_slew_margin 3                    ;# percent below the slew limit
set hold_delay_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set capture_hold_cell sg13g2_dlygate4sd3_1  ;# in front of the clk_axi synchronizer's first stage, for capture
set limit_passes 4
set limit_split_buffer sg13g2_buf_4
