# the functional constraints without their set_driving_cell, since a timing model would count that cell's delay into every arc
set func_file [open [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "constraints/func.sdc"}]]
set func_constraints [regsub -all -line {^set_driving_cell .*$} [read $func_file] ""]
close $func_file
eval $func_constraints
