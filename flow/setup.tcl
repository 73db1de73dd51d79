set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)
set design abacus_rtr

# outline: a 354 x 177 um die less its northeast quadrant
set die_width 354.0
set die_height 177.0
set notch_x 177.0
set notch_y 88.5

set_thread_count $::env(THREADS)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach library $::env(SLOW_LIBS) {
    read_liberty $library
}

source $::env(RULES_TCL)

# the kit gives M8 and M9 no resistance, which stops grid analysis
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set_dont_use [list DFFHQx4_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7*]

proc load_stage {stage} {
    global build
    read_db $build/$stage.odb
}

proc read_timing {} {
    global platform
    read_sdc $::env(FUNC_SDC)
    source $platform/setRC.tcl
}

proc save_stage {stage} {
    global build
    write_db $build/$stage.odb.tmp
    file rename -force $build/$stage.odb.tmp $build/$stage.odb
    write_def $build/$stage.def
}
