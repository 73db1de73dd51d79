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

# each sram clock pin joins the net that feeds the ungated leaf buffer nearest to it
# a leaf net of small buffers slowed by the sram's pin would clock it late against its own input registers
proc is_register {inst} {
    set clock [$inst findITerm CLK]
    expr {![[$inst getMaster] isBlock] && $clock ne "NULL" && [$clock isInputSignal]}
}
set pending [list [[$block findBTerm clk_core] getNet]]
set leaf_buffers {}
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            lappend pending [[$inst findITerm Y] getNet]
        } elseif {[is_register $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
            incr registers
        }
    }
    if {$registers} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend leaf_buffers [$iterm getInst]
            }
        }
    }
}
if {![llength $leaf_buffers]} {
    error "clk_core has no ungated leaf buffer"
}
foreach inst $srams {
    set pin [$inst findITerm clk]
    lassign [$pin getAvgXY] found x y
    set best ""
    set best_distance 0
    foreach buffer $leaf_buffers {
        lassign [$buffer getLocation] buffer_x buffer_y
        set distance [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $buffer
            set best_distance $distance
        }
    }
    set net [[$best findITerm A] getNet]
    $pin connect $net
    puts "[$inst getName]/clk on [$net getName], ahead of [$best getName] [expr {$best_distance / 1000.0}] um away"
}

# sign-off wants a buffer between each input pin and its logic
buffer_ports -inputs -buffer_cell BUFx4_ASAP7_75t_R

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
