set_units -time ps -capacitance fF

# clocks
create_clock -name clk_core -period 1000 [get_ports clk_core]
create_clock -name clk_reg -period 10000 [get_ports clk_reg]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the sram views are typical only, so they carry twice the cell derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram_256x64}]

# functional mode holds the scan enable low
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set register [at_mean_arrival clk_reg]

# clk_core: torus links
set_input_delay {*}$core -max 530 [get_ports link_*_in_*]
set_input_delay {*}$core -min 0 [get_ports link_*_in_*]
set_output_delay {*}$core -max 470 [get_ports link_*_out_*]
set_output_delay {*}$core -min 0 [get_ports link_*_out_*]

# clk_core: local port
set_input_delay {*}$core -max 420 [get_ports {noc_in_data* noc_in_valid noc_out_ready}]
set_input_delay {*}$core -min 0 [get_ports {noc_in_data* noc_in_valid noc_out_ready}]
set_output_delay {*}$core -max 420 [get_ports {noc_out_data* noc_out_valid noc_in_ready}]
set_output_delay {*}$core -min 0 [get_ports {noc_out_data* noc_out_valid noc_in_ready}]

# clk_core: scan chains 0 to 14, idle in this mode
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 470 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 470 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]

# clk_reg: register port
set_input_delay {*}$register -max 5000 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$register -min 0 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_output_delay {*}$register -max 5000 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$register -min 0 [get_ports {reg_ack reg_rdata*}]

# clk_reg: scan chain 15
set_input_delay {*}$register -max 4000 [get_ports {scan_in[15]}]
set_input_delay {*}$register -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$register -max 4000 [get_ports {scan_out[15]}]
set_output_delay {*}$register -min 0 [get_ports {scan_out[15]}]

# the register handshake crosses through two-stage synchronizers, so the bound is one core period and hold is not checked
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
# the acknowledge and read data return the same way
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]

# the reset pins assert asynchronously and are released through their own synchronizer, so only a bound applies
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_core_n rst_reg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]
