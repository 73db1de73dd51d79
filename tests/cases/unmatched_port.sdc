# a port that the design lacks
set_input_delay {*}$core -max 100 [get_ports link_xq_in_flit*]
