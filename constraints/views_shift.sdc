# shift.sdc without its set_driving_cell, since a timing model would count that cell's delay into every arc
set shift_file [open constraints/shift.sdc]
set shift_constraints [regsub -all -line {^set_driving_cell .*$} [read $shift_file] ""]
close $shift_file
eval $shift_constraints
