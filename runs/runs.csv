run,netlist,stage,wns_func_ns,tns_func_ns,hold_ns,overflow,drc,cell_area_um2,note
01_outline,RTL without re-fracture unit,floorplan,,,,,,1283786,four rows of two: logic column -234 um at 2866 x 1792 um; stopped
01_outline,RTL without re-fracture unit,floorplan,,,,,,1283786,one column of four pairs: logic column 591 um; bands 90 um
02_repair_order,RTL without re-fracture unit,detail_place,-2.14,-12.15,,,,,setup repair then legalize; no transition limit
02_repair_order,RTL without re-fracture unit,detail_place,0.44,0.00,,,,1580321,legalize then repair; no transition limit
02_repair_order,RTL without re-fracture unit,detail_place,0.59,0.00,-0.58,0,,1567255,legalize then electrical and setup repair; 0.75 ns limit; trial global route 25% usage
01_outline,whole RTL,floorplan,,,,,,1824216,four rows of two: logic column -0.1 um at 3100 x 1939 um; stopped
03_full_size,whole RTL,detail_place,0.62,0.00,-0.57,0,,2231997,column of four pairs; check and early sign-off pass; trial global route 25% usage
