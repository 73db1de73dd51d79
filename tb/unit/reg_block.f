rtl/clock_gate.sv
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
rtl/sync2.sv
rtl/reset_sync.sv
rtl/reg_port.sv
rtl/reg_core.sv
rtl/reg_block.sv
tb/unit/reg_block_tb.sv
