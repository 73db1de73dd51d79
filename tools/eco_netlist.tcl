set_thread_count $::env(THREADS)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach library $::env(SLOW_LIBS) {
    read_liberty $library
}

# the cells that synthesis may use
set_dont_use [list DFFHQx4_ASAP7_75t_* SDF* *x1p*_ASAP7* *xp*_ASAP7*]

# the release's synthesized netlist takes on the signals of the patched copy's,
# so that the patch is the difference between two netlists with the release's names
read_verilog $::env(RELEASE_NETLIST)
link_design abacus_rtr
update_netlist $::env(RESTART_NETLIST)
write_verilog $::env(PATCHED_NETLIST)
