source flow/corners.tcl
source $::env(ECO_REPAIR_HOOK)
load_stage routed

estimate_timing extraction
report_stage repair_before
routing_settings

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# release 1.0's cells are held in place, so that repair sizes them only within their footprint
set new_cells [dict create]
set listing [open $build/new_cells.txt]
foreach name [split [string trim [read $listing]] \n] {
    dict set new_cells $name 1
}
close $listing
set held {}
foreach inst [$block getInsts] {
    if {![dict exists $new_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}

# setup, hold, slew and capacitance where the patch left misses
global_route -start_incremental
repair_with_scan_enable
repair_timing -setup {*}$::eco_setup_options

# release cells on the paths that still miss setup are freed, so that repair may size them and the legalizer
# move them, in a few rounds that aim 10 ps past zero for the change from estimated to routed wires
set freed [dict create]
for {set round 1} {$round <= 3 && [sta::worst_slack -max -corner slow] < 10} {incr round} {
    foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 1000 -endpoint_path_count 4 -slack_max 10] {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin is_port]} {
                continue
            }
            set name [get_full_name [get_cells -of_objects $pin]]
            set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
            if {$inst eq "NULL"} {
                set inst [$block findInst $name]
            }
            if {$inst ne "NULL" && [$inst getPlacementStatus] eq "LOCKED" && ![dict exists $new_cells [$inst getName]]} {
                $inst setPlacementStatus PLACED
                dict set freed [$inst getName] 1
            }
        }
    }
    puts "repair round $round: [dict size $freed] release cells freed on paths under 10 ps"
    repair_timing -setup -setup_margin 10 {*}$::eco_setup_options
}

# release 1.0 ends with fast-corner hold slack of 13.9 ps at thousands of scan inputs, so the release's margin
# of 15 ps would pad them all, and the patch's own endpoints are held to 5 ps as after the tree
repair_timing -hold -hold_margin 5 {*}$::eco_hold_options

detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# nets of new, resized or moved cells lose their wires and are routed again
set touched [dict create]
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
        lassign [dict get $before $name] master location
        if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} {
            continue
        }
        incr resized [expr {$master ne [[$inst getMaster] getName]}]
        incr moved [expr {$location ne [$inst getLocation]}]
    } else {
        incr added
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] 1
        }
    }
}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "repair: $added cells added, $resized resized, $moved moved, [dict size $touched] nets routed again"
global_route -end_incremental

detailed_route_clean repair_drc
save_stage eco

estimate_timing extraction
report_stage eco
