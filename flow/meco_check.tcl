source flow/setup.tcl
read_def $::env(MECO_CHECK_DEF)

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set name $::env(MECO_CHECK_NAME)

set changed {}
set listing [open $::env(MECO_CHANGED_NETS)]
foreach line [split [read $listing] \n] {
    set line [string trim [lindex [split $line #] 0]]
    if {$line ne ""} {
        lappend changed $line
    }
}
close $listing

proc wire_box {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return ""
    }
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    set shape [odb::dbShape]
    set box ""
    while {[$iterator next $shape]} {
        if {$box eq ""} {
            set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        } else {
            lassign $box x1 y1 x2 y2
            set box [list [expr {min($x1, [$shape xMin])}] [expr {min($y1, [$shape yMin])}] \
                [expr {max($x2, [$shape xMax])}] [expr {max($y2, [$shape yMax])}]]
        }
    }
    return $box
}

# the areas checked are the ECO's new wiring and 2 um around it, the same in the base's session
set margin [expr {2 * $dbu}]
set boxes {}
if {[info exists ::env(MECO_CHECK_BOXES)]} {
    set file [open $::env(MECO_CHECK_BOXES)]
    set boxes [split [string trim [read $file]] \n]
    close $file
} else {
    foreach net_name $changed {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            error "no net $net_name in $::env(MECO_CHECK_DEF)"
        }
        set box [wire_box $net]
        if {$box eq ""} {
            error "net $net_name has no wiring"
        }
        lassign $box x1 y1 x2 y2
        lappend boxes [list $net_name [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
    }
    set file [open $build/check_${name}_boxes.txt w]
    puts $file [join $boxes \n]
    close $file
}

proc count_markers {report} {
    set count 0
    set file [open $report]
    while {[gets $file line] >= 0} {
        if {[regexp {bbox = } $line]} {
            incr count
        }
    }
    close $file
    return $count
}

set summary {}
set total 0
foreach entry $boxes {
    lassign $entry net_name x1 y1 x2 y2
    set report $build/check_${name}_drc_$net_name.rpt
    drt::check_drc -box [list $x1 $y1 $x2 $y2] -output_file $report
    set markers [count_markers $report]
    incr total $markers
    lappend summary "$name: $markers DRC markers around $net_name ([format %.1f [expr {($x2 - $x1) / double($dbu)}]] x\
        [format %.1f [expr {($y2 - $y1) / double($dbu)}]] um)"
}
lappend summary "$name: $total DRC markers in [llength $boxes] areas"

set antenna_nets 0
foreach net_name $changed {
    set net [$block findNet $net_name]
    if {$net ne "NULL" && [check_antennas -net $net_name] > 0} {
        incr antenna_nets
        lappend summary "$name: antenna violation on $net_name"
    }
}
lappend summary "$name: $antenna_nets changed nets with antenna violations"

# the router's own check of opens
source $::env(MECO_CHECK_HOOK)
lappend summary "$name: $::meco_open_faults wiring faults by the router's check of opens"

set failed [expr {$total + $antenna_nets + $::meco_open_faults > 0}]
lappend summary "$name: [expr {$failed ? "FAIL" : "PASS"}]"
set file [open $build/check_$name.txt w]
puts $file [join $summary \n]
close $file
puts [join $summary \n]
if {$failed} {
    error "$name: the router's checks found faults about the changed nets"
}
