source flow/corners.tcl
read_db $::env(RELEASE_DB)
read_clocked_timing
source $::env(PATCH_EDITS)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc find_cell {name} {
    global block
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
        set inst [$block findInst $name]
    }
    if {$inst eq "NULL"} {
        error "no cell $name in the database"
    }
    return $inst
}

proc is_repeater {inst} {
    regexp {^(BUF|HB[0-9]|INV|CKINV)} [[$inst getMaster] getName]
}

proc is_inverter {inst} {
    regexp {^(INV|CKINV)} [[$inst getMaster] getName]
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc driver_location {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [center [$iterm getInst]]
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return ""
}

proc output_net {inst pin} {
    global block
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

proc source_net {source} {
    global block
    lassign $source kind name pin
    if {$kind eq "port"} {
        return [[$block findBTerm $name] getNet]
    }
    return [output_net [find_cell $name] $pin]
}

# nets behind buffers and inverters of a source, each with its parity, its depth and whether a hold buffer is on the way
proc tree_nets {root} {
    set found [list $root 0 0 0]
    set pending [list $root 0 0 0]
    set seen [dict create [$root getId] 1]
    while {[llength $pending]} {
        lassign $pending net parity held depth
        set pending [lrange $pending 4 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![is_repeater $inst]} {
                continue
            }
            set output [[$inst findITerm Y] getNet]
            if {$output eq "NULL" || [dict exists $seen [$output getId]]} {
                continue
            }
            dict set seen [$output getId] 1
            set next [list $output [expr {[is_inverter $inst] ? 1 - $parity : $parity}] \
                [expr {$held || [string match hold* [$inst getName]]}] [expr {$depth + 1}]]
            lappend found {*}$next
            lappend pending {*}$next
        }
    }
    return $found
}

# a net that feeds what the new pin is: a clock pin takes a leaf of the tree, other pins a net with logic loads
proc leaf_kind {net clock} {
    set logic 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        if {$clock} {
            # a clock gate hangs on a net of the trunk, so only a net that clocks flops is a leaf
            if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
                return 1
            }
        } elseif {![is_repeater [$iterm getInst]]} {
            set logic 1
        }
    }
    if {$clock} {
        return 0
    }
    # an input port keeps its own buffer as its only load
    if {[llength [$net getBTerms]] && [llength [$net getITerms]]} {
        return 0
    }
    return $logic
}

# a net is chosen by its distance and its depth in the source's tree, a level counting as 40 um, because the
# nearest net alone hung new logic at the end of a chain of nine repair buffers and missed setup by 73 ps;
# a net behind a hold buffer is taken only where no other has the polarity, since its delay pads another path
proc nearest_net {source parity location clock} {
    global tree_cache dbu
    if {![info exists tree_cache($source)]} {
        set tree_cache($source) [tree_nets [source_net $source]]
    }
    set root [lindex $tree_cache($source) 0]
    set best ""
    set fallback ""
    foreach {net net_parity held depth} $tree_cache($source) {
        set place [driver_location $net]
        if {$place eq ""} {
            continue
        }
        set distance [expr {(abs([lindex $place 0] - [lindex $location 0]) + abs([lindex $place 1] - [lindex $location 1])) / double($dbu)}]
        set cost [expr {$clock ? $distance : $distance + 40.0 * $depth + ($held ? 1e9 : 0)}]
        set leaf [expr {($net eq $root && !$clock && ![llength [$net getBTerms]]) || [leaf_kind $net $clock]}]
        if {$net_parity == $parity && $leaf && ($best eq "" || $cost < [lindex $best 1])} {
            set best [list $net $cost]
        }
        if {$net_parity != $parity && ($fallback eq "" || $cost < [lindex $fallback 1])} {
            set fallback [list $net $cost]
        }
    }
    if {$best ne "" && $clock} {
        return [list [clock_leaf $tree_cache($source) $location [lindex $best 1]] 0]
    }
    if {$best ne ""} {
        return [list [lindex $best 0] 0]
    }
    if {$fallback eq ""} {
        error "no net of the source $source"
    }
    return [list [lindex $fallback 0] 1]
}

# clock pin capacitance of a sink, from the slow corner's library
proc sink_capacitance {iterm} {
    global sink_cap_cache
    set key "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
    if {![info exists sink_cap_cache($key)]} {
        set lib_pin [lindex [get_lib_pins -quiet */$key] 0]
        if {$lib_pin eq ""} {
            error "no library pin $key"
        }
        set sink_cap_cache($key) [get_property $lib_pin capacitance]
    }
    return $sink_cap_cache($key)
}

# length in um of a spanning tree over points in database units, a stand-in for the leaf's wire
proc spanning_length {points} {
    global dbu
    if {[llength $points] < 2} {
        return 0.0
    }
    lassign [lindex $points 0] x0 y0
    set rest [lrange $points 1 end]
    set best {}
    foreach point $rest {
        lappend best [expr {abs([lindex $point 0] - $x0) + abs([lindex $point 1] - $y0)}]
    }
    set total 0
    while {[llength $rest]} {
        set index 0
        set chosen 0
        set shortest [lindex $best 0]
        foreach distance $best {
            if {$distance < $shortest} {
                set shortest $distance
                set chosen $index
            }
            incr index
        }
        set total [expr {$total + $shortest}]
        lassign [lindex $rest $chosen] xn yn
        set rest [lreplace $rest $chosen $chosen]
        set best [lreplace $best $chosen $chosen]
        set updated {}
        foreach point $rest distance $best {
            lappend updated [expr {min($distance, abs([lindex $point 0] - $xn) + abs([lindex $point 1] - $yn))}]
        }
        set best $updated
    }
    return [expr {$total / double($dbu)}]
}

# a leaf's driver cell, pins and load in fF: its sinks' clock pins and the wire of a spanning tree over them
proc leaf_state {net} {
    global leaf_points leaf_load leaf_driver clock_wire_cap
    set name [$net getName]
    if {[info exists leaf_load($name)]} {
        return
    }
    set points {}
    set load 0.0
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [[[$iterm getInst] getMaster] getName]
            set points [linsert $points 0 [center [$iterm getInst]]]
        } else {
            lappend points [center [$iterm getInst]]
            set load [expr {$load + [sink_capacitance $iterm]}]
        }
    }
    set leaf_points($name) $points
    set leaf_driver($name) $driver
    set leaf_load($name) [expr {$load + $clock_wire_cap * [spanning_length $points]}]
}

# of the leaves near a new flop, the one whose clock arrives nearest the median register, because the nearest
# leaf alone put a launching flop 110 ps behind its capture and missed setup by 39 ps
# A leaf takes new flops only up to the sinks of the release's fullest leaf. Without that bound, one leaf took
# 99 new flops and its clock pins reached 78.7 ps of slew at TT against the limit of 60.
# A leaf also takes a new flop only while its load stays within the largest load that a leaf buffer of the same
# cell drives in the release. With the bound on sinks alone, two leaves of BUFx4 went from 10 and 11 sinks to 24
# each, their load from 6 to 22 fF against 7.8 fF on the release's most loaded BUFx4 leaf, and their clock pins
# reached 65.9 ps of slew at TT.
# Where no leaf within twice the nearest one's distance has room, the flop gets a new leaf: a buffer of the
# cell that drives the best leaf there, on that leaf's parent net, at the flop. Looking further out for room
# hung new flops 100 um and more from their leaf, and its clock pins reached 101.7 ps of slew at TT.
proc leaf_arrival_of {net} {
    global leaf_arrival
    set name [$net getName]
    if {![info exists leaf_arrival($name)]} {
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
                set leaf_arrival($name) [get_property [get_pins "[[$iterm getInst] getName]/CLK"] arrival_max_rise]
                break
            }
        }
    }
    if {![info exists leaf_arrival($name)]} {
        error "no register on the clock leaf $name"
    }
    return $leaf_arrival($name)
}

proc clock_leaf {tree location nearest} {
    global median_arrival dbu leaf_sinks leaf_capacity leaf_arrival
    global leaf_points leaf_load leaf_driver load_limit clock_wire_cap flop_clock_cap
    global new_leaves new_cells block
    set root [[lindex $tree 0] getName]
    if {![info exists new_leaves($root)]} {
        set new_leaves($root) {}
    }
    set candidates {}
    foreach {net parity held depth} $tree {
        if {!$parity && [leaf_kind $net 1]} {
            lappend candidates $net
        }
    }
    set chosen ""
    set reference ""
    foreach widen {1.0 2.0} {
        set reach [expr {$widen * max(1.5 * $nearest, $nearest + 10.0)}]
        foreach net [concat $candidates $new_leaves($root)] {
            set name [$net getName]
            set place [driver_location $net]
            set distance [expr {(abs([lindex $place 0] - [lindex $location 0]) + abs([lindex $place 1] - [lindex $location 1])) / double($dbu)}]
            if {$distance > $reach} {
                continue
            }
            set error [expr {abs([leaf_arrival_of $net] - $median_arrival)}]
            leaf_state $net
            if {[lsearch -exact $candidates $net] >= 0 && ($reference eq "" || $error < [lindex $reference 1])} {
                set reference [list $net $error]
            }
            if {![info exists leaf_sinks($name)]} {
                set leaf_sinks($name) [llength [$net getITerms]]
            }
            if {$leaf_sinks($name) >= $leaf_capacity || ![dict exists $load_limit $leaf_driver($name)]} {
                continue
            }
            set spur ""
            foreach point $leaf_points($name) {
                set length [expr {(abs([lindex $point 0] - [lindex $location 0]) + abs([lindex $point 1] - [lindex $location 1])) / double($dbu)}]
                if {$spur eq "" || $length < $spur} {
                    set spur $length
                }
            }
            set added [expr {$flop_clock_cap + $clock_wire_cap * $spur}]
            if {$leaf_load($name) + $added > [dict get $load_limit $leaf_driver($name)]} {
                continue
            }
            if {$chosen eq "" || $error < [lindex $chosen 1]} {
                set chosen [list $net $error $added]
            }
        }
        if {$chosen ne ""} {
            break
        }
    }
    if {$chosen eq ""} {
        if {$reference eq ""} {
            error "no clock leaf near [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]"
        }
        set model [lindex $reference 0]
        set driver ""
        foreach iterm [$model getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
            error "the clock leaf [$model getName] has no buffer to copy"
        }
        set index [llength [array names leaf_driver eco_restart_clock_leaf_*]]
        set buffer [odb::dbInst_create $block [$driver getMaster] "eco_restart_clock_leaf_$index"]
        $buffer setLocation {*}$location
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect [[$driver findITerm A] getNet]
        set net [odb::dbNet_create $block "eco_restart_clock_leaf_${index}_Y"]
        $net setSigType [$model getSigType]
        [$buffer findITerm Y] connect $net
        lappend new_cells $buffer
        lappend new_leaves($root) $net
        set name [$net getName]
        set leaf_arrival($name) [leaf_arrival_of $model]
        set leaf_sinks($name) 1
        set leaf_points($name) [list $location]
        set leaf_load($name) 0.0
        set leaf_driver($name) [[$driver getMaster] getName]
        puts "new clock leaf $name of $leaf_driver($name) beside [$model getName]"
        set chosen [list $net [lindex $reference 1] $flop_clock_cap]
    }
    set name [[lindex $chosen 0] getName]
    incr leaf_sinks($name)
    set leaf_load($name) [expr {$leaf_load($name) + [lindex $chosen 2]}]
    lappend leaf_points($name) $location
    return [lindex $chosen 0]
}

# cells as they stand
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set cells_before [llength [$block getInsts]]

remove_fillers
routing_settings
global_route -start_incremental

# renamed registers keep their cell and place
foreach {old new} $patch_renamed {
    [find_cell $old] rename [string map {[ \\[ ] \\]} $new]
}

# new cells, flops as their scan twins
set new_cells {}
set new_flops {}
foreach {name master} $patch_cells {
    if {[regexp {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$} $master -> size flavor]} {
        set master SDFHx${size}_ASAP7_75t_$flavor
    }
    set lib_master [$db findMaster $master]
    if {$lib_master eq "NULL"} {
        error "no master $master"
    }
    set inst [odb::dbInst_create $block $lib_master [string map {[ \\[ ] \\]} $name]]
    lappend new_cells $inst
    if {[string match SDFH* $master]} {
        lappend new_flops $inst
    }
}
global_connect

# anchors for placement: the places of the old cells and ports that each new cell connects to
set new_ids [dict create]
foreach inst $new_cells {
    dict set new_ids [$inst getId] 1
}
set anchors [dict create]
set links [dict create]
foreach entry $patch_connections {
    lassign $entry cell pin source parity
    set inst [find_cell $cell]
    if {![dict exists $new_ids [$inst getId]] || $pin eq "CLK"} {
        continue
    }
    lassign $source kind name
    if {$kind eq "pin" && [dict exists $new_ids [[find_cell $name] getId]]} {
        dict lappend links [$inst getId] [find_cell $name]
        dict lappend links [[find_cell $name] getId] $inst
    } elseif {!($kind eq "port" && $name eq "scan_en")} {
        set place [driver_location [source_net $source]]
        if {$place ne ""} {
            dict lappend anchors [$inst getId] $place
        }
    }
}
foreach entry $patch_connections {
    lassign $entry cell pin source parity
    lassign $source kind name
    set inst [find_cell $cell]
    if {$kind eq "pin" && [dict exists $new_ids [[find_cell $name] getId]] && ![dict exists $new_ids [$inst getId]]} {
        dict lappend anchors [[find_cell $name] getId] [center $inst]
    }
}

# each new cell at the mean of its anchors and of its new neighbours, which settle over a few rounds
set core [$block getCoreArea]
set middle [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
set places [dict create]
foreach inst $new_cells {
    dict set places [$inst getId] $middle
}
for {set round 0} {$round < 20} {incr round} {
    foreach inst $new_cells {
        set id [$inst getId]
        set points [expr {[dict exists $anchors $id] ? [dict get $anchors $id] : {}}]
        if {[dict exists $links $id]} {
            foreach other [dict get $links $id] {
                lappend points [dict get $places [$other getId]]
            }
        }
        if {![llength $points]} {
            continue
        }
        set x 0
        set y 0
        foreach point $points {
            set x [expr {$x + [lindex $point 0]}]
            set y [expr {$y + [lindex $point 1]}]
        }
        dict set places $id [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
    }
}
foreach inst $new_cells {
    lassign [dict get $places [$inst getId]] x y
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}

# clock arrivals of the release's registers, for the choice of leaves
estimate_parasitics -placement
set arrivals {}
foreach clock_pin [all_registers -clock [get_clocks clk_core] -clock_pins] {
    lappend arrivals [get_property $clock_pin arrival_max_rise]
}
set arrivals [lsort -real $arrivals]
set median_arrival [lindex $arrivals [expr {[llength $arrivals] / 2}]]
puts "median register clock arrival [format %.1f $median_arrival] ps"

# pins of the release's fullest leaf of the tree builder
set leaf_capacity 0
foreach net [$block getNets] {
    if {[string match clknet_leaf_* [$net getName]]} {
        set leaf_capacity [expr {max($leaf_capacity, [llength [$net getITerms]])}]
    }
}
if {$leaf_capacity == 0} {
    error "no leaf net of the clock tree found"
}
puts "clock leaves take new flops up to $leaf_capacity pins"

# the largest load of a release leaf for each leaf buffer cell, in fF, with clock wires as the flow estimates them
set clock_wire_cap [expr {[est::wire_clk_capacitance [sta::find_corner slow] max] * 1e9}]
set flop_clock_cap 0.0
foreach lib_pin [get_lib_pins -quiet */SDFH*/CLK] {
    set flop_clock_cap [expr {max($flop_clock_cap, [get_property $lib_pin capacitance])}]
}
if {$clock_wire_cap <= 0 || $flop_clock_cap <= 0} {
    error "no clock wire or flop clock pin capacitance: $clock_wire_cap fF/um, $flop_clock_cap fF"
}
set load_limit [dict create]
foreach net [$block getNets] {
    if {[string match clknet_leaf_* [$net getName]]} {
        leaf_state $net
        set name [$net getName]
        if {![dict exists $load_limit $leaf_driver($name)] || [dict get $load_limit $leaf_driver($name)] < $leaf_load($name)} {
            dict set load_limit $leaf_driver($name) $leaf_load($name)
        }
    }
}
dict for {cell limit} $load_limit {
    puts "leaves of $cell take new flops up to [format %.1f $limit] fF"
}

# connections, each to the nearest net of its source with the right polarity, through a new inverter where none has it
# a pin behind hold buffers of its own keeps them, and the first of them takes the new signal
set dropped_nets [dict create]
set inverters 0
foreach entry $patch_connections {
    lassign $entry cell pin source parity
    set inst [find_cell $cell]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "no pin $pin on $cell"
    }
    while {[$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq "" || ![string match hold* [$driver getName]] || [$net getITermCount] != 2} {
            break
        }
        set iterm [$driver findITerm A]
    }
    set clock [expr {$pin eq "CLK" && [string match SDFH* [[$inst getMaster] getName]]}]
    lassign [nearest_net $source $parity [center $inst] $clock] net invert
    if {$invert} {
        set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_R] "eco_restart_inverter_$inverters"]
        incr inverters
        $inverter setLocation {*}[$inst getLocation]
        $inverter setPlacementStatus PLACED
        [$inverter findITerm A] connect $net
        set net [odb::dbNet_create $block "eco_restart_inverter_${inverters}_Y"]
        [$inverter findITerm Y] connect $net
        lappend new_cells $inverter
        lappend tree_cache($source) $net $parity 0 1
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set dropped_nets [$old getName] 1
        $iterm disconnect
    }
    $iterm connect $net
}
puts "connections: [llength $patch_connections], new inverters: $inverters"

# scan enable of the new flops from the nearest leaf of its tree
foreach inst $new_flops {
    lassign [nearest_net {port scan_en} 0 [center $inst] 0] net invert
    if {$invert} {
        error "the scan enable tree has no leaf of its polarity"
    }
    [$inst findITerm SE] connect $net
}
global_connect

# cells left without loads go, and the cells of the release that the patch drops with them
proc has_loads {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        if {[$net getBTermCount] > 0} {
            return 1
        }
        foreach other [$net getITerms] {
            if {[$other isInputSignal]} {
                return 1
            }
        }
    }
    return 0
}
set pending {}
foreach name [dict keys $dropped_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend pending [$iterm getInst]
        }
    }
}
foreach name $patch_removed {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst ne "NULL"} {
        lappend pending $inst
    }
}
set removed {}
set destroyed [dict create]
while {[llength $pending]} {
    set inst [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $destroyed $inst]} {
        continue
    }
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [string match SDFH* [$master getName]]
        || [string match ICG* [$master getName]] || [has_loads $inst]} {
        continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend inputs $net
        }
    }
    lappend removed [$inst getName]
    dict set destroyed $inst 1
    odb::dbInst_destroy $inst
    foreach net $inputs {
        if {[$net getITermCount] + [$net getBTermCount] == 0} {
            odb::dbNet_destroy $net
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend pending [$iterm getInst]
            }
        }
    }
}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getITermCount] + [$net getBTermCount] == 0} {
        odb::dbNet_destroy $net
    }
}
puts "removed [llength $removed] cells left without loads"

# scan chains: each new flop goes in ahead of a near flop of its own domain, on the chain with the fewest new flops
proc clock_port {inst} {
    set iterm [$inst findITerm CLK]
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set iterm [$driver findITerm CLK]
        if {$iterm eq "NULL"} {
            set iterm [$driver findITerm A]
        }
    }
    return ""
}

# the next flop of a chain, or its scan output buffer, behind buffers and inverter pairs of repair
proc next_stage {net} {
    set found {}
    set pending [list $net 0]
    for {set count 0} {[llength $pending] && $count < 256} {incr count} {
        lassign $pending net parity
        set pending [lrange $pending 2 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI" || [string match scan_out_buffer_* [$inst getName]]} {
                if {!$parity} {
                    lappend found $iterm
                }
            } elseif {[is_repeater $inst]} {
                lappend pending [[$inst findITerm Y] getNet] [expr {[is_inverter $inst] ? 1 - $parity : $parity}]
            }
        }
    }
    if {[llength $found] != 1} {
        return ""
    }
    return [lindex $found 0]
}

proc trace_chain {index} {
    global block
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set chain {}
    while {1} {
        set iterm [next_stage $net]
        if {$iterm eq ""} {
            error "scan chain $index breaks after [llength $chain] flops"
        }
        set inst [$iterm getInst]
        if {[string match scan_out_buffer_* [$inst getName]]} {
            return $chain
        }
        lappend chain $inst
        set net [[$inst findITerm QN] getNet]
    }
}

set chain_count 16
set chain_of [dict create]
set chain_flops {}
set added [dict create]
for {set index 0} {$index < $chain_count} {incr index} {
    foreach inst [trace_chain $index] {
        dict set chain_of [$inst getId] $index
        lappend chain_flops [list $inst [clock_port $inst] [center $inst]]
    }
    dict set added $index 0
}
# each chain takes at most its share of the new flops of its domain
set domain_flops [dict create]
foreach inst $new_flops {
    dict lappend domain_flops [clock_port $inst] $inst
}
foreach inst $new_flops {
    set domain [clock_port $inst]
    lassign [center $inst] x y
    set near {}
    set chains [dict create]
    foreach entry $chain_flops {
        lassign $entry flop flop_domain place
        if {$flop_domain eq $domain} {
            lappend near [list [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}] $flop]
            dict set chains [dict get $chain_of [$flop getId]] 1
        }
    }
    if {![llength $near]} {
        error "no scan flop in the domain $domain of [$inst getName]"
    }
    set share [expr {([llength [dict get $domain_flops $domain]] + [dict size $chains] - 1) / [dict size $chains]}]
    set target ""
    foreach entry [lsort -integer -index 0 $near] {
        if {[dict get $added [dict get $chain_of [[lindex $entry 1] getId]]] < $share} {
            set target [lindex $entry 1]
            break
        }
    }
    set chain [dict get $chain_of [$target getId]]
    dict incr added $chain
    dict set chain_of [$inst getId] $chain
    set scan_net [[$target findITerm SI] getNet]
    [$target findITerm SI] disconnect
    [$inst findITerm SI] connect $scan_net
    [$target findITerm SI] connect [output_net $inst QN]
}

set report [open $build/scan_chains.txt w]
for {set index 0} {$index < $chain_count} {incr index} {
    set chain [trace_chain $index]
    puts $report "$index [llength $chain] [clock_port [lindex $chain 0]] [[lindex $chain 0] getName] [[lindex $chain end] getName]"
}
close $report
puts "scan: [llength $new_flops] flops added, per chain [dict values $added]"

# legalize the new cells around the release's, which stay where they are
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# nets of new, moved or reconnected cells lose their wires and are routed again
set touched [dict create]
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
        if {[lindex [dict get $before $name] 1] eq [$inst getLocation]} {
            continue
        }
        lappend moved $name
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] 1
        }
    }
}
foreach entry $patch_connections {
    lassign $entry cell pin
    if {[catch {find_cell $cell} inst]} {
        continue
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
        dict set touched [$net getName] 1
    }
}
foreach name [dict keys $dropped_nets] {
    dict set touched $name 1
}
set rerouted 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}

set summary [open $build/insert_cells.txt w]
puts $summary "cells added [expr {[llength $new_cells] + 0}]"
puts $summary "cells removed [llength $removed]"
puts $summary "cells moved [llength $moved]"
puts $summary "nets routed again [dict size $touched], [expr {$rerouted}] of them with wires"
foreach name $moved {
    puts $summary "moved $name"
}
foreach name $removed {
    puts $summary "removed $name"
}
close $summary
puts "insert: [llength $new_cells] cells added, [llength $removed] removed, [llength $moved] moved, [dict size $touched] nets routed again"

# the new cells, which the repair stage may size and move
set listing [open $build/new_cells.txt w]
foreach inst $new_cells {
    puts $listing [$inst getName]
}
close $listing

write_def $build/placed.def
write_verilog -remove_cells {TAPCELL*} $build/placed.v

global_route -end_incremental
detailed_route_clean insert_drc
save_stage routed
