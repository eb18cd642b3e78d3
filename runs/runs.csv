run,netlist,stage,wns_func_ns,tns_func_ns,hold_ns,overflow,drc,cell_area_um2,note
01_outline,RTL without re-fracture unit,floorplan,,,,,,1283786,four rows of two: logic column -234 um at 2866 x 1792 um; stopped
01_outline,RTL without re-fracture unit,floorplan,,,,,,1283786,one column of four pairs: logic column 591 um; bands 90 um
02_repair_order,RTL without re-fracture unit,detail_place,-2.14,-12.15,,,,,setup repair then legalize; no transition limit
02_repair_order,RTL without re-fracture unit,detail_place,0.44,0.00,,,,1580321,legalize then repair; no transition limit
02_repair_order,RTL without re-fracture unit,detail_place,0.59,0.00,-0.58,0,,1567255,legalize then electrical and setup repair; 0.75 ns limit; trial global route 25% usage
