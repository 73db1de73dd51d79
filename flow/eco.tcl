source flow/corners.tcl
load_stage routed

# the last misses are read on extracted wires, in a session of their own
estimate_timing extraction
report_stage eco_before
routing_settings

set block [ord::get_db_block]
set setup_before [sta::worst_slack -max -corner slow]
set hold_before [sta::worst_slack -min -corner fast]

# cells as they stand, so that only the nets of new, resized or moved cells lose their wires
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# timing and limits, only where something is left
global_route -start_incremental
if {$setup_before < 0 || $hold_before < 0} {
    repair_with_scan_enable
    repair_timing -setup
    repair_timing -hold -hold_margin 15

    # unchanged cells stay where they are
    set locked {}
    foreach inst [$block getInsts] {
        if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"
            && [lindex [dict get $before [$inst getName]] 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

# nets of changed cells and nets with router markers lose their wires and are routed again
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] 1
        }
    }
}
set markers 0
set sources {}
set report [open $build/routed_drc.rpt]
while {[gets $report line] >= 0} {
    if {[regexp {srcs: (.*)$} $line -> sources]} {
        continue
    }
    if {![regexp {bbox = } $line]} {
        continue
    }
    incr markers
    foreach source [split [string trim $sources] " "] {
        if {[regexp {^net:(.+)$} $source -> name] && $name ni {VDD VSS}} {
            dict set touched $name 1
        }
    }
}
close $report
puts "eco: $markers router markers, [dict size $touched] nets routed again"

set rerouted 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
global_route -end_incremental

# an untouched design is copied, so that the routed database stays exactly as the router left it
if {$rerouted == 0 && [dict size $touched] == 0} {
    puts "eco: nothing to mend"
    file copy -force $build/routed.odb $build/eco.odb
    file copy -force $build/routed.def $build/eco.def
    file copy -force $build/eco_before.rpt $build/eco.rpt
    foreach copied [list $build/eco.odb $build/eco.def] {
        file mtime $copied [clock seconds]
    }
    exit
}
detailed_route_clean eco_drc
save_stage eco

estimate_timing extraction
report_stage eco
puts "eco: setup [format %.1f $setup_before] -> [format %.1f [sta::worst_slack -max -corner slow]] ps,\
    hold [format %.1f $hold_before] -> [format %.1f [sta::worst_slack -min -corner fast]] ps"
