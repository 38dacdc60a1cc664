# Cuprite-PLE functional mode (ps, fF)

# main clock
create_clock -name clk -period 941 [get_ports clk]

# configuration clock
create_clock -name cfg_clk -period 5000 [get_ports cfg_clk]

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
# Functional mode holds scan_en low, so every scan flop captures D and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports {clk cfg_clk}]
set_load 4 [get_ports {clk cfg_clk}]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {fill_valid fill_data[*]}]
set_load 10 [get_ports {fill_valid fill_ready fill_data[*]}]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {pair*_ready}]
set_load 4 [get_ports {pair*_valid pair*_ready pair*_data[*]}]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_load 10 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] reg_ack reg_rdata[*]}]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {rst_n cfg_rst_n scan_en scan_in[*]}]
set_load 10 [get_ports {rst_n cfg_rst_n scan_en scan_in[*] scan_out[*]}]

# port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set main [at_mean_arrival clk]
set config [at_mean_arrival cfg_clk]

# position fill
set_input_delay {*}$main -max 515 [get_ports {fill_valid fill_data[*]}]
set_input_delay {*}$main -min 0 [get_ports {fill_valid fill_data[*]}]
set_output_delay {*}$main -max 515 [get_ports fill_ready]
set_output_delay {*}$main -min 0 [get_ports fill_ready]

# pair outputs
set_input_delay {*}$main -max 375 [get_ports {pair*_ready}]
set_input_delay {*}$main -min 0 [get_ports {pair*_ready}]
set_output_delay {*}$main -max 375 [get_ports {pair*_valid pair*_data[*]}]
set_output_delay {*}$main -min 0 [get_ports {pair*_valid pair*_data[*]}]

# register port
set_input_delay {*}$config -max 2500 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$config -min 0 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$config -max 2500 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$config -min 0 [get_ports {reg_ack reg_rdata[*]}]

# scan ports, idle in this mode (chains 0 to 15 on clk, 16 on cfg_clk)
# The chain ends are live in func too, so they keep the shift mode's share,
# 30% of the period each way, of their own clock here.
set main_chains_in {}
set main_chains_out {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend main_chains_in [get_ports "scan_in\[$chain\]"]
    lappend main_chains_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$main -max 282 $main_chains_in
set_input_delay {*}$main -min 0 $main_chains_in
set_output_delay {*}$main -max 282 $main_chains_out
set_output_delay {*}$main -min 0 $main_chains_out
set_input_delay {*}$config -max 1500 [get_ports {scan_in[16]}]
set_input_delay {*}$config -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$config -max 1500 [get_ports {scan_out[16]}]
set_output_delay {*}$config -min 0 [get_ports {scan_out[16]}]

# resets
# rst_n asserts asynchronously and is released through ple_reset_sync, so only its wire delay is bounded, to one clk period.
set_max_delay 941 -ignore_clock_latency -from [get_ports rst_n]
# The release of rst_n is retimed by ple_reset_sync, so the pin has no hold requirement.
set_false_path -hold -from [get_ports rst_n]
# cfg_rst_n asserts asynchronously and is released through ple_reset_sync, so only its wire delay is bounded, to one clk period.
set_max_delay 941 -ignore_clock_latency -from [get_ports cfg_rst_n]
# The release of cfg_rst_n is retimed by ple_reset_sync, so the pin has no hold requirement.
set_false_path -hold -from [get_ports cfg_rst_n]

# clock domain crossings
# The request level enters clk through ple_sync while address and data are held, so the held bus only needs to settle within one clk period.
set_max_delay 941 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
# Paths from cfg_clk into clk end on ple_sync or on registers qualified by it, so they have no hold relation.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
# The served flag enters cfg_clk through ple_sync while the read data are held, so the held data only need to settle within one clk period.
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
# Paths from clk into cfg_clk end on ple_sync or on registers qualified by it, so they have no hold relation.
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
