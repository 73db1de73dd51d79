set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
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

# parasitics of the routed DEF, extracted once for every corner and mode
read_spef $::env(VIEW_SPEF)

# the sdc is read once wires are known, so that its port budgets count from the mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

# clocks, scan enable and slack in the log
report_clock_properties
report_constant [get_ports scan_en]
report_worst_slack -max
report_worst_slack -min

write_timing_model -library_name ${design}_${corner}_$mode $out/$design.lib
write_sdc -no_timestamp $out/$design.sdc
