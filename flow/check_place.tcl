set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set faults {}

# every endpoint constrained
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $build/check_setup.rpt
if {[file size $build/check_setup.rpt] > 0} {
    lappend faults "constraints leave gaps, see $build/check_setup.rpt"
}

# macros inside the die, clear of the notch and of each other, on the manufacturing grid
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set notch_box [list [expr {round($notch_x * $dbu)}] [expr {round($notch_y * $dbu)}]]
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        lappend faults "macro $name is not fixed"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend faults "macro $name leaves the die"
    }
    if {[$box xMax] > [lindex $notch_box 0] && [$box yMax] > [lindex $notch_box 1]} {
        lappend faults "macro $name enters the notch"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend faults "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        set near [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$near xMax] && [$near xMin] < [$box xMax]
            && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
            lappend faults "macro $name overlaps [$other getName]"
        }
    }
}

# every supply pin on a supply net, and each net in one piece
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -dont_require_terminals -error_file $build/grid_$net.rpt} message]} {
        lappend faults "$net grid: $message"
    }
}

foreach fault [lrange $faults 0 49] {
    puts "fault: $fault"
}
if {[llength $faults]} {
    error "[llength $faults] placement checks failed"
}
