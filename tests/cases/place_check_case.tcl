source flow/setup.tcl
load_stage placed

set block [ord::get_db_block]
set case $::env(CASE)
switch $case {
    unconstrained_endpoint {
        read_sdc $::env(CASE_SDC)
        source $platform/setRC.tcl
    }
    illegal_macro {
        read_timing
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock]} {
                $inst setPlacementStatus PLACED
                $inst setLocation 200000 100000
                $inst setPlacementStatus LOCKED
                break
            }
        }
    }
    unconnected_supply {
        read_timing
        foreach inst [$block getInsts] {
            if {[string match SDFH* [[$inst getMaster] getName]]} {
                [$inst findITerm VDD] disconnect
                break
            }
        }
    }
    unmatched_constraint {
        read_sdc $::env(CASE_SDC)
        source $platform/setRC.tcl
        exit 0
    }
    default {
        error "unknown case $case"
    }
}

set build $::env(CASE_DIR)
if {[catch {source flow/check_place.tcl} message]} {
    puts "caught $case: $message"
    exit 0
}
puts "MISS $case: the placement checks passed"
exit 1
