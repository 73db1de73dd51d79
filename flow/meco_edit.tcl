source flow/setup.tcl
read_db $::env(MECO_BASE_ODB)

# the bound patch: spare pins off their ties and onto the patch's nets, the registers' data onto the patch
source $::env(MECO_EDIT)

# a spare left with an input on no net would float
set block [ord::get_db_block]
set floating 0
foreach inst [$block getInsts] {
    if {![string match spare_c* [$inst getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
            puts "floating input [$inst getName]/[[$iterm getMTerm] getName]"
            incr floating
        }
    }
}
if {$floating} {
    error "$floating spare inputs on no net"
}

write_db $build/patched.odb
write_def $build/patched.def
