source flow/setup.tcl

read_verilog $::env(NETLIST)
link_design $design
read_timing


# core edges on the site grid, about 2 um in from the die
set site_width 0.054
set row_height 0.27
set core_low 2.16
set core_right [expr {$core_low + floor(($die_width - 2 * $core_low) / $site_width) * $site_width}]
set core_inner_x [expr {$core_low + floor(($notch_x - 2 * $core_low) / $site_width) * $site_width}]
set core_inner_y [expr {$core_low + floor(($notch_y - 2 * $core_low) / $row_height) * $row_height}]
set core_top [expr {$core_low + floor(($die_height - 2 * $core_low) / $row_height) * $row_height}]
set core_outline [list $core_low $core_low $core_right $core_low $core_right $core_inner_y \
    $core_inner_x $core_inner_y $core_inner_x $core_top $core_low $core_top]

# the die is the bounding box and the notch is a keep-out, because the router takes a notch of the die
# for an obstruction and marks every pin on its edges against it
initialize_floorplan -die_area [list 0 0 $die_width 0 $die_width $die_height 0 $die_height] -core_area $core_outline -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
proc to_dbu {value} {
    global dbu
    expr {round($value * $dbu)}
}

# pin layers by edge
set edge_layers {
    south {M3 M5}
    north {M3 M5}
    notch_south {M3 M5}
    west {M4 M6}
    notch_west {M4 M6}
}

# notch keep-out on every layer
# the router takes an obstruction for wide metal, 72 nm from any wire on M4 to M7, so on the layers of the notch
# pins the routing keep-out starts 0.1 um inside the notch edge that holds them. each such strip runs across its
# layer's direction, and every other edge and layer is kept out from the notch's edge itself.
set notch [list [to_dbu $notch_x] [to_dbu $notch_y] [to_dbu $die_width] [to_dbu $die_height]]
odb::dbBlockage_create $block {*}$notch
set notch_gap 0.1
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} {
        continue
    }
    set left $notch_x
    set bottom $notch_y
    if {[$layer getName] in [dict get $edge_layers notch_west]} {
        set left [expr {$notch_x + $notch_gap}]
    }
    if {[$layer getName] in [dict get $edge_layers notch_south]} {
        set bottom [expr {$notch_y + $notch_gap}]
    }
    odb::dbObstruction_create $block $layer [to_dbu $left] [to_dbu $bottom] [to_dbu $die_width] [to_dbu $die_height]
}

# reserved M7 tracks, every fourth from the die origin
set m7 [$tech findLayer M7]
set half_width [expr {$reserved_m7_width / 2.0}]
set reserved_count [expr {int(ceil(($die_width - $reserved_m7_offset) / $reserved_m7_pitch))}]
for {set track 0} {$track < $reserved_count} {incr track} {
    set x [expr {$reserved_m7_offset + $track * $reserved_m7_pitch}]
    set top [expr {$x < $notch_x ? $die_height : $notch_y}]
    odb::dbObstruction_create $block $m7 [to_dbu [expr {$x - $half_width}]] 0 [to_dbu [expr {$x + $half_width}]] [to_dbu $top]
}

# pins from the pin-order file
set pin_depth 0.4
set edge_margin 1.0

proc bit_order {name} {
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
        return [list $base $bit]
    }
    return [list $name -1]
}

proc ports_matching {patterns} {
    global block
    set names {}
    foreach bterm [$block getBTerms] {
        lappend names [$bterm getName]
    }
    set ordered {}
    foreach pattern $patterns {
        set found {}
        foreach name $names {
            if {[string match $pattern $name] && $name ni $ordered} {
                lappend found [concat [bit_order $name] [list $name]]
            }
        }
        foreach entry [lsort -index 0 [lsort -integer -index 1 $found]] {
            lappend ordered [lindex $entry 2]
        }
    }
    return $ordered
}

proc snap_to_track {layer value} {
    global block
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    if {[[[ord::get_db_tech] findLayer $layer] getDirection] eq "VERTICAL"} {
        set lines [$grid getGridX]
    } else {
        set lines [$grid getGridY]
    }
    set target [expr {round($value * $dbu)}]
    set best [lindex $lines 0]
    foreach line $lines {
        if {abs($line - $target) < abs($best - $target)} {
            set best $line
        }
    }
    expr {double($best) / $dbu}
}

set pin_file [open flow/pins.order]
set placed_ports {}
while {[gets $pin_file line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    set edge [lindex $line 0]
    set from [lindex $line 1]
    set to [lindex $line 2]
    set ports [ports_matching [lrange $line 3 end]]
    if {![llength $ports]} {
        error "pins.order: no port matches [lrange $line 3 end]"
    }
    set layers [dict get $edge_layers $edge]
    set step [expr {($to - $from - 2 * $edge_margin) / [llength $ports]}]
    set index 0
    foreach port $ports {
        set layer [lindex $layers [expr {$index % 2}]]
        set along [snap_to_track $layer [expr {$from + $edge_margin + ($index + 0.5) * $step}]]
        switch $edge {
            south { set location [list $along [expr {$pin_depth / 2}]] }
            north { set location [list $along [expr {$die_height - $pin_depth / 2}]] }
            notch_south { set location [list $along [expr {$notch_y - $pin_depth / 2}]] }
            west { set location [list [expr {$pin_depth / 2}] $along] }
            notch_west { set location [list [expr {$notch_x - $pin_depth / 2}] $along] }
        }
        set width [[[ord::get_db_tech] findLayer $layer] getWidth]
        set width [expr {double($width) / $dbu}]
        if {$edge in {west notch_west}} {
            set size [list $pin_depth $width]
        } else {
            set size [list $width $pin_depth]
        }
        place_pin -pin_name $port -layer $layer -location $location -pin_size $size
        lappend placed_ports $port
        incr index
    }
}
close $pin_file
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $placed_ports} {
        error "pins.order: port [$bterm getName] has no edge"
    }
}

# macros by master and by the link in the instance path
# queue srams: a few rows in from their own link's pins, pin edge toward the unit logic
set queue_places {
    xn {53.082 8.1 MY}
    xp {106.218 8.1 MY}
    yn {183.654 8.1 R0}
    yp {272.16 8.1 R0}
    zn {8.1 23.76 MY}
    zp {8.1 110.43 MY}
}
# injection sram: west arm, beside the notch's west edge
set injection_place {141.588 110.43 MY}
set placed_macros 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    switch $master {
        fakeram7_64x256 {
            if {![regexp {(?:^|[^a-z])(xp|xn|yp|yn|zp|zn)(?:[^a-z]|$)} $name -> link]} {
                error "queue sram $name names no link"
            }
            lassign [dict get $queue_places $link] x y orientation
        }
        fakeram_256x64 {
            lassign $injection_place x y orientation
        }
        default {
            continue
        }
    }
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    incr placed_macros
}
if {$placed_macros != 7} {
    error "expected 7 srams, placed $placed_macros"
}

# rows, end caps and taps, with a 2 um halo around each macro
set tap_cell TAPCELL_ASAP7_75t_R
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell -halo_width_x 2.0 -halo_width_y 2.0

# power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE

# rails and lower straps
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 joins M6 to M8 only, on minimum-width straps centred between two reserved tracks
# a wider strap there would break the M7 spacing table against the reserved tracks
set m7_width 0.032
set m7_pitch [expr {10 * $reserved_m7_pitch}]
set m7_first [expr {$reserved_m7_offset + 9 * $reserved_m7_pitch + $reserved_m7_pitch / 2.0}]
set m7_spacing [expr {5 * $reserved_m7_pitch - $m7_width}]
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset [expr {$m7_first - $core_low}]

# top straps in bundles under each row and column of bumps, 50 um per rail with the rails 25 um apart, so that
# every bump lands on a crossing of its own rail's M8 and M9: three M8 straps 6 um apart, five M9 straps 4 um apart
# M8 and M9 are thin (about 0.4 ohm a square) and at most 2 um wide, so a single strap would carry a bump's current
# over tens of microns. The M8 bundles stay inside the M6 straps' reach: an M7 strap that ends on an M8 strap
# leaves its last via without the end enclosure that a minimum-width M7 needs. pdngen drops, without a message,
# a 1.6 um M8 strap whose edge comes within 2.0 um of a strap drawn before it, so straps 3 um apart are never drawn.
set bump_pitch 50.0
set bump_offset 12.5
foreach shift {-6.0 0.0 6.0} {
    add_pdn_stripe -grid core -layer M8 -nets VDD -width 1.6 -pitch $bump_pitch -offset [expr {$bump_offset + $shift - $core_low}]
    add_pdn_stripe -grid core -layer M8 -nets VSS -width 1.6 -pitch $bump_pitch \
        -offset [expr {$bump_offset + $bump_pitch / 2 + $shift - $core_low}]
}
foreach shift {-8.0 -4.0 0.0 4.0 8.0} {
    add_pdn_stripe -grid core -layer M9 -nets VDD -width 1.6 -pitch $bump_pitch -offset [expr {$bump_offset + $shift - $core_low}]
    add_pdn_stripe -grid core -layer M9 -nets VSS -width 1.6 -pitch $bump_pitch \
        -offset [expr {$bump_offset + $bump_pitch / 2 + $shift - $core_low}]
}

# straps that a speed grade adds to the release's grid
if {[info exists ::env(GRID_EXTRA)] && $::env(GRID_EXTRA) ne ""} {
    source $::env(GRID_EXTRA)
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# srams join the M5 straps from their M4 pins
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram7_64x256 fakeram_256x64} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

save_stage floorplan
