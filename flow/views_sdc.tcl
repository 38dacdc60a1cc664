# Functional constraints for the timing models, without port drivers, loads or port delays
# write_timing_model counts a port's driving cell into every arc from that
# port (16 to 24 ps on the clock ports at the slow corner), and OpenSTA has no
# command that takes a driving cell off a port again. So func.sdc is read
# with its drivers, loads and port budgets passed over, and the top's own
# driver, load and budget then count exactly once. Derates, case analysis
# and exceptions stay as sign-off reads them.
set passed_over {set_driving_cell set_load set_input_delay set_output_delay}
foreach command $passed_over {
    rename $command views_$command
    proc $command {args} {}
}

source $::env(FUNC_SDC_FILE)

foreach command $passed_over {
    rename $command {}
    rename views_$command $command
}

# edge rate at every input
# The setup and hold arcs of a model are single values, good at one edge
# rate at the pin. Every input, clocks included, is modelled at about what
# the drivers of func.sdc give at the clock and fill pins (39 and 42 ps at
# SS, 19 and 20 ps at FF).
set views_input_transition [dict get {slow 40 fast 20} $::env(VIEW)]
set_input_transition $views_input_transition [all_inputs]
