read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# cells, macros and pins, without the grid
save_image -resolution 0.4 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option [list "Heat Maps/Placement Density" true] $::env(PICTURE_PNG)
