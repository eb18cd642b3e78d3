# Each edit below is a fault that the ECO stage must refuse, with the line that holds it
net net39499
net eco_faulty
connect _10049_ A2 eco_faulty
move no_such_cell A eco_faulty
move _10049_ Q eco_faulty
move _10049_ A2 no_such_net
spare rebuffer39499 A eco_faulty
spare spare_m237_hold_0 L_LO eco_faulty
move spare_m237_buf_0 A eco_faulty
move rebuffer39499 X eco_faulty
move _10049_ A2 net39499
spare spare_m237_buf_1 X net39499
move _10047_ B eco_faulty
move _10047_ B net39499
