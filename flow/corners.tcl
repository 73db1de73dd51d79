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

# clock nets that feed a buffer, traced from the clock ports through buffers and clock gates
proc clock_trunk_nets {} {
    set block [ord::get_db_block]
    set pending {}
    foreach port {clk_core clk_reg} {
        lappend pending [[$block findBTerm $port] getNet]
    }
    set trunk {}
    set seen [dict create]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        set feeds_buffer 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV|HB)} $master]} {
                set feeds_buffer 1
                set output [$inst findITerm Y]
            } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                set output [$inst findITerm GCLK]
            } else {
                continue
            }
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend pending [$output getNet]
            }
        }
        if {$feeds_buffer} {
            lappend trunk [$net getName]
        }
    }
    return $trunk
}

# routing layers and padding for every stage that routes or places
# the route hook may hold the trunk nets to the clock layers through detailed routing too
proc routing_settings {} {
    global padded_cells
    set_routing_layers -signal M2-M7 -clock M6-M7
    set_placement_padding -masters $padded_cells -left 1 -right 1
    set ::clock_trunk [clock_trunk_nets]
    puts "[llength $::clock_trunk] clock nets above the leaves"
    if {[info exists ::env(ROUTE_HOOK)] && $::env(ROUTE_HOOK) ne ""} {
        source $::env(ROUTE_HOOK)
    }
}

# the sdc is read again once wires are known, so that its port budgets count from the mean arrival that sign-off sees
proc estimate_timing {{source placement}} {
    global platform
    switch $source {
        placement { estimate_parasitics -placement }
        global_routing { estimate_parasitics -global_routing }
        extraction {
            # routed wires are extracted from the DEF by the open extractor that sign-off runs, because the
            # router's own extraction read hold at the fast corner 6.6 ps better than sign-off did
            global build
            write_def $build/extracted.def
            set ::env(EXTRACT_DEF) $build/extracted.def
            set ::env(EXTRACT_SPEF) $build/extracted.spef
            file delete -force $build/extracted.spef
            exec openroad -no_init -exit flow/extract.tcl > $build/extracted.log 2>@1
            foreach corner {slow fast} {
                read_spef -corner $corner $build/extracted.spef
            }
        }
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
# a route can stop with a few shorts left, so the wires of both nets of each short are removed and routed again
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

proc detailed_route_clean {{name route_drc}} {
    global build
    set report $build/$name.rpt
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
