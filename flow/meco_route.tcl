source flow/corners.tcl
read_def $::env(MECO_SCRATCH_DEF)
read_clocked_timing

set block [ord::get_db_block]
set changed {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        lappend changed [$net getName]
    }
}
puts "meco: [llength $changed] changed nets to route, [expr {[llength [$block getNets]] - [llength $changed]}] held"
if {![llength $changed]} {
    error "the scratch DEF has no changed nets"
}

# the flow's settings, with the trunk of the hook cut down to the changed nets, since the router
# refuses a net setting on a special net
rename clock_trunk_nets flow_clock_trunk_nets
proc clock_trunk_nets {} {
    global changed
    set trunk {}
    foreach name [flow_clock_trunk_nets] {
        if {$name in $changed} {
            lappend trunk $name
        }
    }
    return $trunk
}
routing_settings

global_route -congestion_report_file $build/meco_congestion.rpt -verbose
detailed_route_clean meco_drc

set unrouted {}
foreach name $changed {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        lappend unrouted $name
    }
}
if {[llength $unrouted]} {
    error "changed nets left without wiring: $unrouted"
}

write_def $::env(MECO_ROUTED_DEF)

# the route leaves markers other than shorts without an error, so they are counted here
# A marker between held nets and the keep-outs about the rule nets is no fault of the new wiring, since the
# keep-outs cover the rule nets themselves and are not in the ECO's layout. The router's checks of the spliced
# DEF and the wiring check's rule spacing judge that wiring without them.
set markers 0
set held_markers 0
set report [open $build/meco_drc.rpt]
while {[gets $report line] >= 0} {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
        set on_changed 0
        foreach source $sources {
            if {[regexp {^net:(.+)$} $source -> name] && $name in $changed} {
                set on_changed 1
            }
        }
        if {$on_changed} {
            incr markers
        } else {
            incr held_markers
        }
    }
}
close $report
puts "meco: $markers router markers left on changed nets, $held_markers between held nets and keep-outs"
if {$markers} {
    error "the route left $markers markers on changed nets, see $build/meco_drc.rpt"
}
