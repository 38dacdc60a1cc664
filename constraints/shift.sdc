# Cuprite-PLE scan shift mode at 100 MHz (ps, fF)

# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they carry 10% in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_*]

# scan enable
# Shift mode holds scan_en high, so every scan flop takes SI and every clock gate passes the clock.
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports {clk cfg_clk}]
set_load 4 [get_ports {clk cfg_clk}]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {rst_n cfg_rst_n scan_en scan_in[*]}]
set_load 10 [get_ports {rst_n cfg_rst_n scan_en scan_in[*] scan_out[*]}]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {fill_valid fill_data[*] pair*_ready reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_load 10 [get_ports {fill_valid fill_ready fill_data[*] pair*_valid pair*_ready pair*_data[*] reg_req reg_write reg_addr[*] reg_wdata[*] reg_ack reg_rdata[*]}]

# port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set main [at_mean_arrival clk]
set config [at_mean_arrival cfg_clk]

# scan chains, 30% of the shift period each way (chains 0 to 15 on clk, 16 on cfg_clk)
set main_chains_in {}
set main_chains_out {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend main_chains_in [get_ports "scan_in\[$chain\]"]
    lappend main_chains_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$main -max 3000 $main_chains_in
set_input_delay {*}$main -min 0 $main_chains_in
set_output_delay {*}$main -max 3000 $main_chains_out
set_output_delay {*}$main -min 0 $main_chains_out
set_input_delay {*}$config -max 3000 [get_ports {scan_in[16]}]
set_input_delay {*}$config -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$config -max 3000 [get_ports {scan_out[16]}]
set_output_delay {*}$config -min 0 [get_ports {scan_out[16]}]

# functional ports, held by the tester while the chains shift
set_input_delay {*}$main -max 3000 [get_ports {fill_valid fill_data[*] pair*_ready}]
set_input_delay {*}$main -min 0 [get_ports {fill_valid fill_data[*] pair*_ready}]
set_output_delay {*}$main -max 3000 [get_ports {fill_ready pair*_valid pair*_data[*]}]
set_output_delay {*}$main -min 0 [get_ports {fill_ready pair*_valid pair*_data[*]}]
set_input_delay {*}$config -max 3000 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$config -min 0 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$config -max 3000 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$config -min 0 [get_ports {reg_ack reg_rdata[*]}]

# resets
# rst_n asserts asynchronously and is released through ple_reset_sync, so only its wire delay is bounded, to one functional clk period.
set_max_delay 941 -ignore_clock_latency -from [get_ports rst_n]
# The release of rst_n is retimed by ple_reset_sync, so the pin has no hold requirement.
set_false_path -hold -from [get_ports rst_n]
# cfg_rst_n asserts asynchronously and is released through ple_reset_sync, so only its wire delay is bounded, to one functional clk period.
set_max_delay 941 -ignore_clock_latency -from [get_ports cfg_rst_n]
# The release of cfg_rst_n is retimed by ple_reset_sync, so the pin has no hold requirement.
set_false_path -hold -from [get_ports cfg_rst_n]

# clock domain crossings
# No chain crosses domains and the two clocks stay asynchronous in shift, so the functional crossing from cfg_clk keeps its bound of one functional clk period.
set_max_delay 941 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
# Paths from cfg_clk into clk end on ple_sync or on registers qualified by it, so they have no hold relation.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
# No chain crosses domains and the two clocks stay asynchronous in shift, so the functional crossing from clk keeps its bound of one functional clk period.
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
# Paths from clk into cfg_clk end on ple_sync or on registers qualified by it, so they have no hold relation.
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
