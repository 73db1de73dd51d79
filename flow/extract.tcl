set platform $::env(PLATFORM_DIR)

set_thread_count $::env(THREADS)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# the technology LEF gives the cuts no resistance, so they take the platform's values
# one library is read only for the units that those values are given in
read_liberty [lindex $::env(FAST_LIBS) 0]
source $platform/setRC.tcl
foreach via {V1 V4 V6 V8} {
    puts "$via [[[ord::get_db_tech] findLayer $via] getResistance] ohm"
}

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
