# Trial of the metal-only ECO, with no change of function: a spare buffer 10.7 um from rebuffer67960 takes the one
# load of its net. Of the timed nets with 400 um of wire or more, no driver stronger than the spare and a free spare
# buffer within 30 um of the driver, net66314 has the most wire (1,387 um), with 3.864 ns of setup and 0.909 ns of hold
# slack through the driver (pick_buffer.tcl on the release-1.2 base built from commit d377424).
net eco_buffered
spare spare_m254_buf_0 A net66314
spare spare_m254_buf_0 X eco_buffered
move rebuffer67961 A eco_buffered
