current_design abacus_rtr
create_clock -name clk_core -period 10000.0000 [get_ports {clk_core}]
set_propagated_clock [get_clocks {clk_core}]
create_clock -name clk_reg -period 10000.0000 [get_ports {clk_reg}]
set_propagated_clock [get_clocks {clk_reg}]
set_input_delay 4000.0000 -clock [get_clocks {clk_core}] -max -add_delay [get_ports {flit_in[0]}]
set_input_delay 4000.0000 -clock [get_clocks {clk_reg}] -max -add_delay [get_ports {flit_in[1]}]
set_output_delay 4000.0000 -clock [get_clocks {clk_core}] -max -add_delay [get_ports {flit_out}]
set_output_delay 4000.0000 -clock [get_clocks {clk_reg}] -max -add_delay [get_ports {noc_ready}]
set_false_path -hold\
    -from [get_clocks {clk_reg}]\
    -to [get_clocks {clk_core}]
set_case_analysis 1 [get_ports {scan_en}]
set_load -pin_load 10.0000 [get_ports {flit_out}]
set_load -pin_load 10.0000 [get_ports {noc_ready}]
