# Cuprite-PLE functional mode, release 1.2 (ps, fF)
# Release 1.0's constraints, then the reset pins timed on through their synchronizers
source [file join [file dirname [file normalize [info script]]] ../../constraints/func.sdc]

# resets through the synchronizers
# OpenSTA follows a flop's asynchronous set and clear arcs only with this
# variable set. With it, each pin's bound of one clk period above also covers
# the fall of the pin through the synchronizer's set arc to the synchronous
# reset of every register and clock gate of its domain, which hold the reset
# for many cycles. Without it the models get no arc from a reset pin.
set ::sta_preset_clear_arcs_enabled 1

# The kit gives SETN to QN a rising arc as well, but only under RESETN low, and
# the synchronizers tie RESETN high. A rising pin reaches the domain only
# through the clock, so the rising arc is false.
set_false_path -rise_from [get_ports rst_n] -through [get_pins {clk_reset_sync/*/QN}]
# The same holds for the cfg_clk reset synchronizer.
set_false_path -rise_from [get_ports cfg_rst_n] -through [get_pins {cfg_reset_sync/*/QN}]

# The fall of rst_n forces fill_ready and every pairK_valid low at once. The
# pin counts from the clock's mean arrival, as the port budgets do, and the
# path leaves the receiving register its output budget and the setup
# uncertainty. What is left of the period belongs to the pin's driver.
set_max_delay 941 -from [get_ports rst_n] -through [get_pins {clk_reset_sync/settled*/QN}] -to [get_ports {fill_ready pair*_valid}]
# The fall of cfg_rst_n forces reg_ack low in the same way, within one cfg_clk
# period less the register port's output budget and the uncertainty.
set_max_delay 5000 -from [get_ports cfg_rst_n] -through [get_pins {cfg_reset_sync/settled*/QN}] -to [get_ports reg_ack]
