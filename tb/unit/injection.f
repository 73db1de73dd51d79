rtl/abacus_pkg.sv
rtl/clock_gate.sv
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
rtl/route_compute.sv
rtl/ram/fakeram_256x64.sv
rtl/inject_ram.sv
rtl/lfsr.sv
rtl/inject_fifo.sv
rtl/inject_lookup.sv
rtl/injection.sv
tb/unit/injection_tb.sv
