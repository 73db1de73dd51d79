set_thread_count $::env(THREADS)
read_db $::env(FINAL_DIR)/final.odb

foreach library $::env(CORNER_LIBS) {
    read_liberty $library
}

read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

# arrivals are taken without the OCV derate, because the skew target is a property of the tree
unset_timing_derate

# extraction does not annotate the timer, so its wires come back through a spef
set arrivals $::env(ARRIVALS)
set spef [file rootname $arrivals].spef
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $spef
read_spef $spef
file delete $spef

# stop on a clock net that the spef left bare, since its arrivals would still look plausible
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set unannotated [lrange [split [sta::redirect_string_end] \n] 1 end]
set bare {}
foreach net [sta::find_all_clk_nets] {
    foreach driver [concat [get_pins -quiet -of_objects $net -filter "direction==output"] [get_ports -quiet -of_objects $net]] {
        if {[lsearch -exact $unannotated " [get_full_name $driver]"] >= 0} {
            lappend bare [get_full_name $net]
        }
    }
}
if {[llength $bare]} {
    error "clock nets without extracted parasitics: [lrange $bare 0 9]"
}

# one line per sink, latest rising arrival in ps
set file [open $arrivals.tmp w]
puts $file "corner $::env(CORNER)"
set count 0
foreach clock {clk_core clk_reg} {
    puts $file "port $clock [format %.3f [get_property [get_ports $clock] arrival_max_rise]]"
    foreach pin [all_registers -clock $clock -clock_pins] {
        set kind register
        if {[get_property [get_cells -of_objects $pin] is_memory]} {
            set kind sram
        }
        puts $file "sink $clock $kind [get_property $pin arrival_max_rise] [get_full_name $pin]"
        incr count
    }
}
puts $file "end $count"
close $file
file rename -force $arrivals.tmp $arrivals
puts "$count clock sinks written to $arrivals"
