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
set markers 0
set report [open $build/meco_drc.rpt]
while {[gets $report line] >= 0} {
    incr markers [regexp {bbox = } $line]
}
close $report
puts "meco: $markers router markers left"
if {$markers} {
    error "the route left $markers markers, see $build/meco_drc.rpt"
}
