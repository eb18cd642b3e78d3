tb/ovc_tb_pkg.sv
tb/ovc_tb_axi.sv
tb/ovc_tb.sv
