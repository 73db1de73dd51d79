# slow and fast corners for the stages after placement
# the libraries are read here, ahead of setup.tcl, because corners must exist before any library is read
define_corners slow fast
foreach library $::env(SLOW_LIBS) {
    read_liberty -corner slow $library
}
foreach library $::env(FAST_LIBS) {
    read_liberty -corner fast $library
}
set ::env(SLOW_LIBS) {}
source flow/setup.tcl
set ::clock_tree_built 1

# clock wires are estimated on the trunk layers, not with the platform's 51 ohm/um
proc read_clocked_timing {} {
    read_timing
    set_wire_rc -clock -layers {M6 M7}
}

# the sdc is read again once wires are known, so that its port budgets count from the mean arrival that sign-off sees
proc estimate_timing {{source placement}} {
    global platform
    switch $source {
        placement { estimate_parasitics -placement }
        global_routing { estimate_parasitics -global_routing }
        extraction { extract_parasitics -ext_model_file $platform/rcx_patterns.rules }
    }
    read_clocked_timing
}

proc report_stage {stage} {
    global build
    set cells 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match {FILLER*} [[$inst getMaster] getName]] && ![string match {TAPCELL*} [[$inst getMaster] getName]]} {
            incr cells
        }
    }
    set text "cells $cells, fill and taps aside\n"
    append text "setup wns slow [format %.1f [sta::worst_slack -max -corner slow]] ps\n"
    append text "setup tns slow [format %.1f [sta::total_negative_slack -max -corner slow]] ps\n"
    append text "hold wns fast [format %.1f [sta::worst_slack -min -corner fast]] ps\n"
    append text "hold tns fast [format %.1f [sta::total_negative_slack -min -corner fast]] ps\n"
    append text "hold wns slow [format %.1f [sta::worst_slack -min -corner slow]] ps\n"
    sta::redirect_string_begin
    report_design_area
    report_clock_skew -setup -corner slow
    report_clock_skew -hold -corner fast
    report_clock_latency -corner slow
    append text [sta::redirect_string_end]
    set report [open $build/$stage.rpt w]
    puts -nonewline $report $text
    close $report
    puts $text
}

# the scan enable is a constant under the functional sdc, so repair leaves its tree alone
# while sign-off still holds its pins to the slew limit. repair sees it with the case analysis lifted,
# and aims under the limit because its slews on that tree read lower than sign-off's.
proc repair_with_scan_enable {} {
    unset_case_analysis [get_ports scan_en]
    set_max_transition 200 [current_design]
    repair_design
    read_clocked_timing
}

# a route that has not closed in 30 minutes is stopped, and its markers are read
# the markers at the notch's pins, which no wire mends, can stop the route with a few real shorts left,
# so the wires of both nets of each short are removed and routed again
proc shorted_nets {report} {
    set nets {}
    set kind ""
    set file [open $report]
    while {[gets $file line] >= 0} {
        if {[regexp {violation type: (\S+)} $line -> kind]} {
            continue
        }
        if {$kind eq "Short" && [regexp {srcs: net:(\S+) net:(\S+)} $line -> first second]} {
            lappend nets $first $second
        }
    }
    close $file
    lsort -unique $nets
}

proc detailed_route_clean {} {
    global build
    set report $build/route_drc.rpt
    detailed_route -output_drc $report -droute_end_iter 64 -droute_time_limit 1800 -verbose 1
    set block [ord::get_db_block]
    for {set attempt 1} {$attempt <= 6} {incr attempt} {
        set shorted [shorted_nets $report]
        if {![llength $shorted]} {
            return
        }
        foreach name $shorted {
            set net [$block findNet $name]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                puts "attempt $attempt: routing $name again"
                odb::dbWire_destroy [$net getWire]
            }
        }
        detailed_route -output_drc $report -droute_end_iter 64 -droute_time_limit 1800 -verbose 1 -or_seed $attempt
    }
    if {[llength [shorted_nets $report]]} {
        error "shorts left after routing: [shorted_nets $report]"
    }
}
