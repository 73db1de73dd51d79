source flow/corners.tcl
load_stage placed
read_clocked_timing

set_routing_layers -signal M2-M7 -clock M6-M7
set_placement_padding -masters $padded_cells -left 1 -right 1

# a driver placed beside an sram's far side reaches its pin only around the corner and through the pin column,
# which the router could not clear, so it is moved out in front of the pin edge
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set moved 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [[$iterm getMTerm] getName] eq "clk"} {
            continue
        }
        lassign [$iterm getAvgXY] found pin_x pin_y
        if {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax])} {
            set front [expr {[$box xMin] - 3 * $dbu}]
        } else {
            set front [expr {[$box xMax] + 3 * $dbu}]
        }
        foreach driver [$net getITerms] {
            set cell [$driver getInst]
            if {![$driver isOutputSignal] || [[$cell getMaster] isBlock]} {
                continue
            }
            lassign [$cell getLocation] x y
            if {$x > [$box xMin] - $dbu && $x < [$box xMax] + $dbu} {
                $cell setLocation $front $pin_y
                incr moved
            }
        }
    }
}
puts "moved $moved sram drivers in front of their pin edge"
detailed_placement

# srams off the tree while it is built, so that no separate macro tree forms
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set pin [$inst findITerm clk]
        lappend srams $inst
        $pin disconnect
    }
}

set clock_buffers {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R}
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_R -buf_list $clock_buffers -no_inverters -max_skew 50 \
    -sink_clustering_size 24 -sink_clustering_max_diameter 40 -apply_ndr root_only

# each sram clock pin gets a buffer of its own on the ungated tree, so that it is clocked with the registers
# feed net and size are tried in turn and kept where the sram's arrival lands nearest the median register,
# because the sram's pin weighs as much as fifty flops and a long feed slows the branch it hangs on
set pending [list [[$block findBTerm clk_core] getNet]]
set feeds {}
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set loads {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
            lappend pending [[$inst findITerm Y] getNet]
            lappend loads $inst
        }
    }
    if {[llength $loads]} {
        lappend feeds [list $net $loads]
    }
}
if {![llength $feeds]} {
    error "clk_core has no buffered tree"
}

estimate_parasitics -placement
set arrivals {}
foreach clock_pin [all_registers -clock [get_clocks clk_core] -clock_pins] {
    lappend arrivals [get_property $clock_pin arrival_max_rise]
}
set arrivals [lsort -real $arrivals]
set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
puts "median register clock arrival [format %.1f $median] ps over [llength $arrivals] registers"

set reach [expr {80 * $dbu}]
set index 0
foreach inst $srams {
    set pin [$inst findITerm clk]
    lassign [$pin getAvgXY] found x y
    set box [$inst getBBox]
    if {abs($x - [$box xMin]) < abs($x - [$box xMax])} {
        set buffer_x [expr {[$box xMin] - 3 * $dbu}]
    } else {
        set buffer_x [expr {[$box xMax] + 3 * $dbu}]
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_R] sram_clock_buffer_$index]
    $buffer setLocation $buffer_x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block sram_clock_$index]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $pin connect $net
    set input [$buffer findITerm A]

    set best ""
    foreach feed $feeds {
        lassign $feed feed_net loads
        set near 0
        foreach load $loads {
            lassign [$load getLocation] load_x load_y
            if {abs($load_x - $buffer_x) + abs($load_y - $y) <= $reach} {
                set near 1
            }
        }
        if {!$near} {
            continue
        }
        $input connect $feed_net
        foreach master {BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R} {
            $buffer swapMaster [[ord::get_db] findMaster $master]
            estimate_parasitics -placement
            set error [expr {abs([get_property [get_pins [$inst getName]/clk] arrival_max_rise] - $median)}]
            if {$best eq "" || $error < [lindex $best 2]} {
                set best [list $feed_net $master $error]
            }
        }
        $input disconnect
    }
    if {$best eq ""} {
        error "no ungated clock net within 80 um of [$inst getName]/clk"
    }
    lassign $best feed_net master error
    $input connect $feed_net
    $buffer swapMaster [[ord::get_db] findMaster $master]
    puts "[$inst getName]/clk on $master from [$feed_net getName], [format %.1f $error] ps from the median"
    incr index
}
global_connect
estimate_parasitics -placement

# sign-off wants a buffer between each input pin and its logic
buffer_ports -inputs -buffer_cell BUFx4_ASAP7_75t_R

# Timing repair may take out a reset pin's buffer, which leaves the pin on the synchronizer flops, so
# the reset pins' buffers are kept as placed. Their paths have only the reset bound.
foreach port {rst_core_n rst_reg_n} {
    set loads [get_pins -of_objects [get_nets $port] -filter "direction == input"]
    if {[llength $loads] != 1 || ![string match BUF* [get_property [get_cells -of_objects $loads] ref_name]]} {
        error "$port drives [llength $loads] pins, not one buffer"
    }
    set_dont_touch [get_cells -of_objects $loads]
}

# port budgets follow the built tree
estimate_timing placement
report_stage cts_built

# the sram inputs need 63 ps of hold, 5 ps over what the library and uncertainty give
repair_timing -setup
repair_timing -hold -hold_margin 5

detailed_placement
check_placement -verbose

estimate_timing placement
report_stage cts

save_stage cts
