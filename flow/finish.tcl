source flow/corners.tcl
load_stage eco
read_clocked_timing

filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

file mkdir $::env(FINAL_DIR)
write_db $::env(FINAL_DIR)/final.odb
write_def $::env(FINAL_DIR)/final.def
write_verilog -remove_cells {TAPCELL* FILLER*} $::env(FINAL_DIR)/final.v

# timing on extracted wires
estimate_timing extraction
report_stage final
