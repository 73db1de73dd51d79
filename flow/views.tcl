set platform $::env(PLATFORM_DIR)
set corner $::env(VIEW_CORNER)
set out $::env(VIEW_DIR)
set design abacus_rtr

set_thread_count $::env(THREADS)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}

# this corner's libraries alone, because with several corners loaded every model takes the slow clock-to-output
foreach library $::env(VIEW_LIBS) {
    read_liberty $library
}
read_db $::env(FINAL_DIR)/final.odb

# extracted wires, which reach timing only through the written SPEF
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/$design.spef
read_spef $out/$design.spef

# the sdc is read once wires are known, so that its port budgets count from the mean clock arrival
set ::clock_tree_built 1
read_sdc constraints/views.sdc
report_worst_slack -max
report_worst_slack -min

write_timing_model -library_name ${design}_$corner $out/$design.lib
write_sdc -no_timestamp $out/$design.sdc
