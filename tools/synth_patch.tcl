# Usage: gatesyn tools/synth_patch.tcl PATCH.v MAPPED.v CELLS
# Maps a patch's logic onto the cells that the layout's spare modules hold.
lassign $argv patch_file mapped_file cells
set platform $env(FLOW_HOME)/platforms/ihp-sg13g2
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set_dont_use -quiet *
unset_dont_use [split $cells ,]
set_design_rules -same_polarity
read_rtl -top eco_patch $patch_file
link_design eco_patch
synthesize -effort high
write_netlist -flat $mapped_file
