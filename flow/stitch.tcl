source flow/setup.tcl
load_stage global_place
read_timing

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 16
set band_height 10.0

# the base of a metal-only ECO gets its spare cells here, ahead of the chains
if {[info exists ::env(SPARES_TCL)] && $::env(SPARES_TCL) ne ""} {
    source $::env(SPARES_TCL)
}

# clock domain of a flop: its clock net traced back through buffers and clock gates to a port
proc clock_source {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
                break
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set cell [$driver getInst]
        set iterm [$cell findITerm CLK]
        if {$iterm eq "NULL"} {
            set iterm [$cell findITerm A]
        }
        if {$iterm eq "NULL"} {
            return ""
        }
    }
    return ""
}

proc output_net {inst} {
    global block
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_[$inst getName]_qn"]
        $iterm connect $net
    }
    return $net
}

# scan flops by domain, with every flop fed from the other domain marked, synchronizer first stages among them
set domain_flops [dict create clk_core {} clk_reg {}]
set first_stages {}
set flop_domain {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set domain [clock_source [$inst findITerm CLK]]
        if {![dict exists $domain_flops $domain]} {
            error "scan flop [$inst getName] has no clock from clk_core or clk_reg"
        }
        dict lappend domain_flops $domain $inst
        dict set flop_domain $inst $domain
    }
}
# flops that feed this net through at most a few gates
proc source_flops {net depth} {
    global flop_domain
    set found {}
    if {$net eq "NULL" || $depth == 0} {
        return $found
    }
    foreach candidate [$net getITerms] {
        if {![$candidate isOutputSignal]} {
            continue
        }
        set source [$candidate getInst]
        if {[dict exists $flop_domain $source]} {
            lappend found $source
            continue
        }
        foreach input [$source getITerms] {
            if {[$input isInputSignal]} {
                lappend found {*}[source_flops [$input getNet] [expr {$depth - 1}]]
            }
        }
    }
    return $found
}
foreach inst [dict keys $flop_domain] {
    foreach source [source_flops [[$inst findITerm D] getNet] 4] {
        if {[dict get $flop_domain $source] ne [dict get $flop_domain $inst]} {
            lappend first_stages $inst
            break
        }
    }
}

# serpentine order in bands across the die
proc serpentine {insts} {
    global band_height
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set band [expr {int($y / ($band_height * $dbu))}]
        set along [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $along $inst]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

proc split_even {items count} {
    set pieces {}
    set total [llength $items]
    for {set index 0} {$index < $count} {incr index} {
        set from [expr {$index * $total / $count}]
        set to [expr {($index + 1) * $total / $count - 1}]
        lappend pieces [lrange $items $from $to]
    }
    return $pieces
}

set chains [split_even [serpentine [dict get $domain_flops clk_core]] [expr {$chain_count - 1}]]
lappend chains [serpentine [dict get $domain_flops clk_reg]]

# no chain ends on a synchronizer's first stage, since the scan output would then read it
set ordered {}
foreach chain $chains {
    set last [expr {[llength $chain] - 1}]
    for {set index $last} {$index > 0 && [lindex $chain $index] in $first_stages} {incr index -1} {}
    if {$index != $last} {
        set chain [concat [lreplace $chain $index $index] [list [lindex $chain $index]]]
    }
    if {[lindex $chain end] in $first_stages} {
        error "chain ends on a synchronizer's first stage"
    }
    lappend ordered $chain
}

# stitch: scan_in, QN to SI along the chain, a buffer onto scan_out
set buffer_master [$db findMaster BUFx4_ASAP7_75t_R]
set report [open $build/scan_chains.txt w]
for {set index 0} {$index < $chain_count} {incr index} {
    set chain [lindex $ordered $index]
    if {![llength $chain]} {
        error "scan chain $index is empty"
    }
    set input [$block findBTerm "scan_in\[$index\]"]
    set net [$input getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$index\]"]
        $input connect $net
    }
    foreach inst $chain {
        [$inst findITerm SI] connect $net
        set net [output_net $inst]
    }

    set output [$block findBTerm "scan_out\[$index\]"]
    set port_net [$output getNet]
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            $iterm disconnect
            set unused 1
            foreach other [$driver getITerms] {
                if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                    set unused 0
                }
            }
            if {$unused} {
                odb::dbInst_destroy $driver
            }
        }
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    $buffer setLocation {*}[[lindex $chain end] getLocation]
    $buffer setPlacementStatus PLACED
    set domain [dict get $flop_domain [lindex $chain 0]]
    puts $report "$index [llength $chain] $domain [[lindex $chain 0] getName] [[lindex $chain end] getName]"
}
close $report

# ties and nets left with no load
foreach inst [$block getInsts] {
    if {[string match TIE* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
        set loads 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getITermCount] + [$net getBTermCount] > 1} {
                set loads 1
            }
        }
        if {!$loads} {
            odb::dbInst_destroy $inst
        }
    }
}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getITermCount] + [$net getBTermCount] == 0} {
        odb::dbNet_destroy $net
    }
}
global_connect
puts "scan stitch: $chain_count chains, [llength $first_stages] flops fed from the other domain kept off chain ends"

save_stage stitch
