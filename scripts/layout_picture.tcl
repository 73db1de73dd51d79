read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# cells, macros, pins and wires, without the grid; the placement picture adds the density map
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]
if {$::env(PICTURE_DENSITY)} {
    lappend options -display_option [list "Heat Maps/Placement Density" true]
}
save_image -resolution 0.4 {*}$options $::env(PICTURE_PNG)
