# worst paths through the ECO's patch at one corner, on extracted wires
set_thread_count $::env(THREADS)
read_db $::env(FINAL_DIR)/final.odb
foreach library $::env(CORNER_LIBS) {
    read_liberty $library
}
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

set spef $::env(MECO_PATHS)_$::env(CORNER).spef
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $spef
read_spef $spef
file delete $spef

# the patch's spares, from the binding
set cells {}
set binding [open $::env(MECO_BINDING)]
gets $binding
while {[gets $binding line] >= 0} {
    lappend cells [lindex [split $line ,] 2]
}
close $binding
set outputs [get_pins -of_objects [get_cells $cells] -filter "direction == output"]

set report $::env(MECO_PATHS)_$::env(CORNER).rpt
report_checks -through $outputs -path_delay max -group_path_count 3 -format full_clock_expanded > $report
report_checks -through $outputs -path_delay min -group_path_count 3 -format full_clock_expanded >> $report
report_checks -through $outputs -path_delay max -format end
report_checks -through $outputs -path_delay min -format end
