source flow/setup.tcl

# the spliced DEF is the ECO's layout, and the database and netlist are written from it
read_def $::env(MECO_FINAL_DEF)
check_placement -verbose

file mkdir $::env(FINAL_DIR)
write_db $::env(FINAL_DIR)/final.odb
write_verilog -remove_cells {TAPCELL* FILLER*} $::env(FINAL_DIR)/final.v
