# Each edit below is a fault that the ECO stage must refuse, with the line that holds it
net net66314
net eco_faulty
connect _10049_ A2 eco_faulty
move no_such_cell A eco_faulty
move _10049_ Q eco_faulty
move _10049_ A2 no_such_net
spare rebuffer67960 A eco_faulty
spare spare_m237_hold_0 L_LO eco_faulty
move spare_m237_buf_0 A eco_faulty
move rebuffer67960 X eco_faulty
move _10049_ A2 net66314
spare spare_m237_buf_1 X net66314
move _10047_ B eco_faulty
move _10047_ B net66314
spare spare_m238_flop_0 CLK net66314
spare spare_m238_nand2_0 A clknet_leaf_5_clk_axi
spare spare_m239_flop_0 CLK clknet_leaf_5_clk_axi
