# the router's hold repair keeps slack in hand at ends that already meet the margin, which padded
# 785 hold buffers onto 27 missing ends of the link restart ECO; this option pads the missing ends only
set ::eco_hold_options {-hold_missed_only}

# release 1.0's cells are locked in place, so setup repair sizes cells only within their footprint
set ::eco_setup_options {-match_cell_footprint}
