tb/abacus_tb_pkg.sv
tb/ring_load_tb.sv
