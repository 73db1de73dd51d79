# placed stages are timed with ideal clocks, later stages with the built tree at the slow corner
set stage [expr {[info exists ::env(PATHS_STAGE)] ? $::env(PATHS_STAGE) : "placed"}]
if {$stage eq "placed"} {
    source flow/setup.tcl
    load_stage placed
    read_timing
    estimate_parasitics -placement
    set corner {}
} else {
    source flow/corners.tcl
    load_stage $stage
    estimate_timing placement
    estimate_parasitics -placement
    set corner [list -corner slow]
}

set queue_srams [get_cells -filter "ref_name == fakeram7_64x256" *]
set inject_sram [get_cells -filter "ref_name == fakeram_256x64" *]
set srams [concat $queue_srams $inject_sram]
set sram_inputs [get_pins -of_objects $srams -filter "direction == input && name != clk"]

# worst path of each one-cycle class
set classes [list \
    "request to registered grant" [list -to [get_cells u_alloc.*]] \
    "grant to crossbar output register" [list -to [get_cells u_xbar.*]] \
    "to SRAM inputs" [list -to $sram_inputs] \
    "SRAM read data onward" [list -from $srams] \
    "link and local inputs" [list -from [get_ports {link_*_in_* noc_in_* noc_out_ready}]] \
    "link and local outputs" [list -to [get_ports {link_*_out_* noc_out_data* noc_out_valid noc_in_ready}]] \
    "register port" [list -to [get_cells u_regs.*]] \
    "all clk_core paths" [list -from [get_clocks clk_core] -to [get_clocks clk_core]] \
]

set report [open $build/paths_$stage.rpt w]
set detail [open $build/paths_${stage}_full.rpt w]
foreach {name selection} $classes {
    set path [lindex [find_timing_paths -path_delay max {*}$corner {*}$selection] 0]
    if {$path eq ""} {
        puts $report [format "%-36s no path" $name]
        continue
    }
    set slack [expr {[$path slack] * 1e12}]
    set start [get_full_name [$path startpoint]]
    set end [get_full_name [$path endpoint]]
    puts $report [format "%-36s %8.1f ps  %s -> %s" $name $slack $start $end]
    puts $detail "== $name"
    sta::redirect_string_begin
    report_checks -path_delay max {*}$corner {*}$selection -fields {fanout cap slew} -digits 1
    puts $detail [sta::redirect_string_end]
}
close $report
close $detail
file copy -force $build/paths_$stage.rpt $build/paths.rpt

puts "worst setup slack [format %.1f [sta::worst_slack -max {*}$corner]] ps"
puts "total negative setup slack [format %.1f [sta::total_negative_slack -max {*}$corner]] ps"
