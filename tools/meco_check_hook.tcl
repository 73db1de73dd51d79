# the router's own check of opens, dead ends, rings and joints over the whole design
set ::meco_open_faults [check_wiring -verbose]
