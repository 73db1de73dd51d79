rtl/abacus_pkg.sv
rtl/clock_gate.sv
rtl/switch_alloc.sv
rtl/crossbar.sv
rtl/ejection.sv
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
tb/unit/alloc_tb.sv
