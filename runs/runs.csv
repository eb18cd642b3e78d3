run,netlist,stage,wns_func_ns,tns_func_ns,hold_ns,overflow,drc,cell_area_um2,note
01_outline,RTL without re-fracture unit,floorplan,,,,,,1283786,four rows of two: logic column -234 um at 2866 x 1792 um; stopped
01_outline,RTL without re-fracture unit,floorplan,,,,,,1283786,one column of four pairs: logic column 591 um; bands 90 um
02_repair_order,RTL without re-fracture unit,detail_place,-2.14,-12.15,,,,,setup repair then legalize; no transition limit
02_repair_order,RTL without re-fracture unit,detail_place,0.44,0.00,,,,1580321,legalize then repair; no transition limit
02_repair_order,RTL without re-fracture unit,detail_place,0.59,0.00,-0.58,0,,1567255,legalize then electrical and setup repair; 0.75 ns limit; trial global route 25% usage
01_outline,whole RTL,floorplan,,,,,,1824216,four rows of two: logic column -0.1 um at 3100 x 1939 um; stopped
03_full_size,whole RTL,detail_place,0.62,0.00,-0.57,0,,2231997,column of four pairs; check and early sign-off pass; trial global route 25% usage
04_clock_tree,whole RTL,cts,,,,,,,tree builder alone: clk_core registers 2.01-2.14 ns and macros 1.33-2.04 ns; clk_axi 0.48 ns early
04_clock_tree,whole RTL,cts,,,,,,,tool's skew on purpose: macro lead 0.7 ns at a skew limit of 0.15 ns and none at 0.10 or 0.20
04_clock_tree,whole RTL,cts,0.17,0.00,0.09,,,,early branch by script: macros lead by 0.52-0.75 ns; clk_axi within 0.02 ns
05_routing,whole RTL,route,0.05,0.00,0.01,0,0,,first detailed route: 0 violations in 4 min; flow's own extraction at nominal capacitance
05_routing,shrunk re-fracture,global_route,-0.63,,,0,,,placement density 0.65; lanes spread over 2.0 mm; routes clean
05_routing,shrunk re-fracture,route,-0.33,,,0,84,,placement density 0.75 at global route; detailed route stopped at 84 violations
05_routing,shrunk re-fracture,route,-0.21,,,0,502,,placement density 0.85 at global route; 502 violations left over coefficient macro 5
06_timing_closure,whole RTL,signoff,-0.198,-1.04,-0.013,0,0,,sign-off of the first routed layout: 1043 slew and 91 capacitance pins over
06_timing_closure,shrunk re-fracture,signoff,-0.168,-0.68,0.070,0,0,,140 um channels: no capacitance pin over; 290 slew pins on tie trees; clocks failed on a 1 ns branch delay
06_timing_closure,shrunk re-fracture,eco,-0.462,-11.27,0.048,0,0,,flow extraction as sign-off's; ECO rounds 1 and 2 reach -0.693 and -1.244; round 0 kept
07_signoff,shrunk re-fracture,signoff,-0.928,-15.98,0.029,0,0,2243502,whole sign-off: drc lvs routing ir (0.51%) power (225 mW) clocks pass; slack electrical gatesim structure record fail
09_lane_retime,shrunk re-fracture,eco,-1.099,,0.029,0,0,,flow as committed rebuilt: ECO rounds 1 and 2 reach -1.611 and -2.008; 210 pins over limits
09_lane_retime,retimed lanes,global_route,,,,124,,,lane regions over half the logic column: overflow in the coefficient bands
09_lane_retime,retimed lanes,route,,,,0,3,,lane regions sized at 0.75: reset recovery -2.64 ns after the tree; 3 router violations left
09_lane_retime,retimed lanes,route,0.101,0.00,-0.050,0,0,3638183,adder tree cut at six words; routed clean; 94 pins over limits; ECO round 1 left faults
09_lane_retime,retimed lanes,route,0.065,,-0.045,0,0,,second limit repair after setup repair at global route: 97 pins over limits; dropped
10_ir_maps,retimed lanes,final,,,,,,,virus workload at the typical corner: 207.15 mW; static drop VDD 7.33 mV (0.61%) and VSS 5.18 mV (0.43%); at 1.25 times 9.16 and 6.48 mV
10_ir_maps,retimed lanes,final,,,,,,,sustained workload at the typical corner: 158.40 mW; static drop VDD 5.77 mV (0.48%) and VSS 3.90 mV (0.33%); at 1.25 times 7.21 and 4.87 mV
11_signoff,retimed lanes,eco,0.101,,0.032,0,0,,"targeted ECO rounds on the flow's extraction: 50 drivers sized up, 6 nets split, 38 hold delay cells; 0 pins over limits"
11_signoff,retimed lanes,signoff,0.218,0.00,0.020,0,0,2190570,"whole sign-off at 81db43f: every check passed; six stale pending rows failed the verdict; virus 224.8 mW, IR 0.54%"
13_gate_clones,retimed lanes,eco,0.338,,0.076,0,0,,316 copies of 107 clock gates and a feed buffer on each macro branch: clk_core routed skew 0.269/0.126 ns (0.512/0.284 committed); sign-off slack +0.439/+0.067 ns; 2 slew pins 0.006 ns over at sign-off
14_power_reconcile,retimed lanes,final,,,,,,,flop internal power: sign-off 55.48 mW against 36.75 mW here on the same activity (default tables added on top of the conditional ones); virus drop solved at sign-off's 224.84 mW: VDD 9.94 mV (0.83%) and VSS 7.03 mV (0.59%) at 1.25 times
15_clock_trunk,retimed lanes,eco,0.266,,0.032,0,0,,equal trunk branches from the clock pin to a tap in each zone: clk_core routed skew 0.351/0.235 ns; clock power 30.5 mW against 19.7 mW; not applied
15_clock_trunk,retimed lanes,eco,0.363,,0.074,0,0,,the trunk with the first gate copies: 0.287/0.149 ns; sign-off read the trunk's nets without wires (named as their drivers) and 17 hold paths missed by up to 0.041 ns; not applied
16_signoff,retimed lanes,signoff,0.439,0.00,0.067,0,0,2192833,make signoff --record in a clean clone of 6488bc7: SIGNOFF PASS with the die-area goal; clk_core skew 0.269/0.126 ns within budget; virus 224.9 mW; drop at 1.25 times sign-off's power 0.80% VDD and 0.52% VSS
17_release,retimed lanes,signoff,0.439,0.00,0.067,0,0,2192833,make signoff --record in a clean clone of 38b2baf and signoff --release on its build: both SIGNOFF PASS; same final DEF as run 16; views built and read back within 5.5 ps; release 1.0
18_tap_currents,retimed lanes,final,,,,,,,supply taps at 1.25 times sign-off's virus power: VDD 34.7 to 45.1 mA and VSS 37.3 to 41.6 mA; six taps of a rail carry its 234.3 mA within 0.01 mA; worst density 1.50 mA/um on TopMetal2 (limit 16) and 1.66 mA/um on TopMetal1 (limit 15); drops and maps as run 16
19_release,retimed lanes,signoff,0.439,0.00,0.039,0,0,2192833,make signoff --record in a clean clone of d8468e1 and signoff --release on its build: both SIGNOFF PASS; same final DEF as runs 16 and 17; capture timed at every corner (recovery +20.859 ns slow; hold +0.039 ns fast); capture check 8884 cleared and 41152 held; SPEF views equal to sign-off's; release 1.1
20_eco_trial,release 1.2 (spares),eco,0.149,0.00,0.031,0,,,"metal-only ECO on the release-1.2 base: spare_m237_buf_1 takes the three loads of net39499; 0 cells added or moved, 38 nets rerouted; frozen, equiv, routing, LVS and slack pass; DRC not run"
21_spare_closure,release 1.2 (spares),final,0.042,0.00,0.037,0,0,,"builds that found why the layout with spares missed timing: pin registers drawn across macros, legalization of spares, wires round the macros; 322 modules; five ECO rounds end with no pin over a limit"
22_release,release 1.2 (spares),signoff,0.149,0.00,0.031,0,,2290800,"make signoff in a clean clone of 2ab0a7c: every project script passed or listed; sign-off stopped by the out-of-memory killer at 13.5 minutes beside CI, parasitics failed on one spare hold net, slack and electrical passed; not signed off"
23_release,release 1.2 (spares),signoff,0.115,0.00,0.019,0,0,2291640,"make signoff --record in a clean clone of d377424 and signoff --release on its build: both SIGNOFF PASS; frozen outline, fixed spare blocks, clock trim and alignment in the ECO stage; spares within 79.0 um; clk_core skew 0.288 ns slow and 0.125 ns fast; release 1.2"
24_eco_trial,release 1.2 (spares),eco,0.115,0.00,0.018,0,0,,"metal-only ECO on the release-1.2 base of d377424: spare_m254_buf_0 takes the load of net66314 (1,387 um); 0 cells added or moved, 75 nets rerouted; frozen, equiv, routing, DRC, LVS and slack pass; hold 0.43 ps less than the base's"
25_eco_stall,release 1.3 (shot stall),eco,0.109,0.00,0.024,0,0,,"first change of function in metal alone on the release-1.2 base: 40 spare gates, 4 spare flops and the revision tie-high from scripts/eco_patch.py (187 edits); 0 cells added or moved, 394 nets rerouted, 0 router and antenna violations; frozen, equiv and slack pass; only metal and via masks differ; clock slew at one spare flop, clk_core skew and 60 slew misses open"
26_release,release 1.4 (shot stall and two mends),signoff,0.124,0.00,0.035,0,0,2267635,"make signoff --record in a clean clone of 63b4217 and signoff --release on its build: new layout from the mended RTL, base revision 3, ID 0x4F564330; every project script passed; clk_core skew 0.350 ns slow and 0.115 ns fast; 1.25x virus drop 0.82% VDD and 0.56% VSS; release 1.4"
