set out $::env(PATCH_DIR)

set_thread_count 1

foreach library $::env(PATCH_LIBS) {
    read_liberty $library
}
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}

# the patch of a metal-only ECO maps onto the spare array's types alone
set_dont_use [list *]
set spare_types {}
foreach kind $::env(PATCH_CELLS) {
    lappend spare_types ${kind}_ASAP7_75t_R
}
unset_dont_use $spare_types

read_rtl -top $::env(PATCH_TOP) -language 1800-2017 {*}$::env(PATCH_RTL)
link_design $::env(PATCH_TOP)
read_sdc $::env(PATCH_SDC)

synthesize -effort medium

report_cell_usage -flat > $out/cells.rpt
report_checks -path_count 3 > $out/timing.rpt
write_netlist -flat $out/patch.v
