tb/rtl_probes.sv
tb/abacus_tb_pkg.sv
tb/abacus_bench_pkg.sv
tb/abacus_rtr_tb.sv
