source flow/setup.tcl
load_stage floorplan
read_timing

# every plain flop becomes its scan twin, scan enable joined
# the reset synchronizers use set/reset flops, which have no scan twin and stay as they are
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> size flavor]} {
        lappend flops [list $inst SDFHx${size}_ASAP7_75t_$flavor]
    }
}
foreach entry $flops {
    lassign $entry inst scan_master
    set master [$db findMaster $scan_master]
    if {$master eq "NULL"} {
        error "no scan master $scan_master"
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $master $name]
    foreach {pin net} $connections {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $scan_enable
}
global_connect
puts "scan swap: [llength $flops] flops"

set remaining 0
foreach inst [$block getInsts] {
    if {[string match DFFHQN* [[$inst getMaster] getName]]} {
        incr remaining
    }
}
if {$remaining} {
    error "$remaining plain flops left after the scan swap"
}

save_stage scan
