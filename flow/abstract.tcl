read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_db $::env(FINAL_DIR)/final.odb

# every layer in use is blocked over the bounding box here, and the outline is cut out of it afterwards
write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/abstract.lef
