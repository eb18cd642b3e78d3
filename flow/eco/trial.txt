# Trial of the metal-only ECO, with no change of function: a spare buffer beside rebuffer39499 (sg13g2_buf_2) takes
# the three loads of its net. Of the timed nets with 400 um of wire or more, no driver stronger than the spare and a
# free spare buffer within 30 um of the driver, net39499 has the most wire (1,296 um to loads about 320 um south of
# the driver), with 5.43 ns of setup and 0.44 ns of hold slack through the driver
# (pick_buffer.tcl on the release-1.2 bases built from d7e609c and 2ab0a7c).
net eco_buffered
spare spare_m237_buf_1 A net39499
spare spare_m237_buf_1 X eco_buffered
move _10049_ A2 eco_buffered
move _10047_ B eco_buffered
move _09676_ B1 eco_buffered
