# spare-cell array, sourced by the stitch stage after global placement
# Identical clusters sit on a square grid over the rows of the L, clear of the macros' halos. The spare flops
# hang on the clk_core net and join the chains below, so the tree, skew and scan checks count them.
set spare_pitch 17.0
set spare_margin 2.0
set spare_row_width 3.0
set spare_flops {SDFHx1 SDFHx1 SDFHx1 SDFHx1}
set spare_gates {INVx1 INVx1 INVx1 INVx2 INVx2 INVx2 NAND2x1 NAND2x2 NOR2x1 NOR2x2 AOI21x1 OAI21x1
    XOR2x1 XNOR2x1 MAJx2 BUFx2 BUFx4}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set clock_net [[$block findBTerm clk_core] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]

# keep-outs: each macro with its halo, widened by the margin that a cluster needs around its point
set keep_outs {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        set box [$inst getBBox]
        set grow [expr {round(($spare_margin + 2.0) * $dbu)}]
        lappend keep_outs [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
            [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
    }
}

# a point takes a cluster when the rows around it are whole and no keep-out covers it
proc spare_point_free {x y} {
    global block keep_outs spare_margin dbu
    set reach [expr {round($spare_margin * $dbu)}]
    foreach corner [list [list [expr {$x - $reach}] [expr {$y - $reach}]] [list [expr {$x + $reach}] [expr {$y - $reach}]] \
        [list [expr {$x - $reach}] [expr {$y + $reach}]] [list [expr {$x + $reach}] [expr {$y + $reach}]]] {
        lassign $corner px py
        set in_row 0
        foreach row [$block getRows] {
            set box [$row getBBox]
            if {$px >= [$box xMin] && $px <= [$box xMax] && $py >= [$box yMin] && $py <= [$box yMax]} {
                set in_row 1
                break
            }
        }
        if {!$in_row} {
            return 0
        }
    }
    foreach box $keep_outs {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return 0
        }
    }
    return 1
}

proc spare_master {name} {
    global db
    set master [$db findMaster ${name}_ASAP7_75t_R]
    if {$master eq "NULL"} {
        error "no spare master $name"
    }
    return $master
}

# cells of a cluster in short rows about its point, left for detailed placement to legalize
proc spare_place {inst x y} {
    global spare_cursor spare_row_width dbu
    lassign $spare_cursor along row
    set width [[$inst getMaster] getWidth]
    if {$along > 0 && $along + $width > round($spare_row_width * $dbu)} {
        set along 0
        incr row
    }
    set row_height [[$inst getMaster] getHeight]
    $inst setLocation [expr {$x - round($spare_row_width * $dbu / 2) + $along}] [expr {$y + ($row - 2) * $row_height}]
    $inst setPlacementStatus PLACED
    set spare_cursor [list [expr {$along + $width}] $row]
}

set pitch [expr {round($spare_pitch * $dbu)}]
set clusters 0
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
    for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
        if {![spare_point_free $x $y]} {
            continue
        }
        set prefix [format "spare_c%03d" $clusters]
        set spare_cursor {0 0}

        set low [odb::dbNet_create $block ${prefix}_low]
        set tie [odb::dbInst_create $block [spare_master TIELOx1] ${prefix}_tielo]
        [$tie findITerm L] connect $low
        spare_place $tie $x $y
        set tie [odb::dbInst_create $block [spare_master TIEHIx1] ${prefix}_tiehi]
        spare_place $tie $x $y

        set index 0
        foreach name $spare_flops {
            set flop [odb::dbInst_create $block [spare_master $name] ${prefix}_flop$index]
            [$flop findITerm D] connect $low
            [$flop findITerm SE] connect $scan_enable
            [$flop findITerm CLK] connect $clock_net
            spare_place $flop $x $y
            incr index
        }

        set index 0
        foreach name $spare_gates {
            set gate [odb::dbInst_create $block [spare_master $name] [format "%s_gate%02d" $prefix $index]]
            foreach iterm [$gate getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $low
                }
            }
            spare_place $gate $x $y
            incr index
        }
        incr clusters
    }
}

# logic spares and ties stay through repair, the flops stay free for the tree builder
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match spare_c* $name] && ![string match *_flop* $name]} {
        $inst setDoNotTouch 1
    }
}
puts "spare cells: $clusters clusters, [expr {$clusters * [llength $spare_flops]}] flops,\
    [expr {$clusters * [llength $spare_gates]}] gates"
