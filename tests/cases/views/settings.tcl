set die_width 8.0
set die_height 4.0
set notch_x 4.0
set notch_y 2.0
