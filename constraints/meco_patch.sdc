# GIVEN_UP patch of the metal-only ECO, synthesized alone
# Arrivals and requirements are those of the base's routed paths at the slow corner, less the wires to the
# spares, so that synthesis keeps the correction's logic behind given_next shallow.
create_clock -name clk_core -period 1000

# given_next settles about 610 ps after the launching edge
set_input_delay 620 -clock clk_core [get_ports given_next*]

# register outputs of the link ends and of the spare flops, with a wire of up to 80 um
set_input_delay 250 -clock clk_core [get_ports {slot_return_n* restart_in_n* ready_in_n* state_n* missing_n*}]

# setup of the registers, the clock uncertainty and a wire to the register
set_output_delay 120 -clock clk_core [all_outputs]

set_load 2 [all_outputs]
