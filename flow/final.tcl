source flow/load.tcl
read_db $build/5_3_eco.odb

count_spares
write_db $build/6_1_final.odb
write_def $build/final.def
write_verilog $build/final.v
