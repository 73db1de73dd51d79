set top $::env(DESIGN_TOP)
set out $::env(SYNTH_DIR)

set_thread_count $::env(THREADS)

foreach library $::env(SYNTH_LIBS) {
    read_liberty $library
}
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}

# dffhqx4 has no scan twin, and scan flops come from the scan swap only
set_dont_use [list DFFHQx4_ASAP7_75t_* SDF* *x1p*_ASAP7* *xp*_ASAP7*]

# keep registers as written so that the sign-off rtl check can pair them before the outline is frozen
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top -language 1800-2017 {*}$::env(RTL_FILES)
link_design $top
read_sdc -read_dir /opt/signoff $::env(FUNC_SDC)

synthesize -effort medium -stages $out/stages

report_cell_usage -flat > $out/cells.rpt
report_design_area > $out/area.rpt
report_checks -path_count 5 > $out/timing.rpt
report_wns > $out/wns.rpt
report_tns >> $out/wns.rpt
write_netlist -flat $out/synth.v
write_reference $out/reference.v
