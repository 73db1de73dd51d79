read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(MECO_SHAPES_DEF)

# every shape of every net as the reader builds it, regular wiring by its own iterator and special wiring by box
set listing [open $::env(MECO_SHAPES_OUT).tmp w]
set shape [odb::dbShape]
foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$net isSpecial]} {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} {
                        set via [$box getBlockVia]
                    }
                    set layer "via [$via getName]"
                } else {
                    set layer [[$box getTechLayer] getName]
                }
                puts $listing "$name $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
            }
        }
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set layer "via [$via getName]"
        } else {
            set layer [[$shape getTechLayer] getName]
        }
        puts $listing "$name $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
    }
}
close $listing
file rename -force $::env(MECO_SHAPES_OUT).tmp $::env(MECO_SHAPES_OUT)
