source flow/load.tcl
read_db $build/5_4_capture_hold.odb

count_spares
write_db $build/6_1_final.odb
write_def $build/final.def
write_verilog $build/final.v
