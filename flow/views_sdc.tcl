# Functional constraints for the timing views, with no driver on the clock ports
# write_timing_model counts a clock port's driving cell into every clocked
# arc of the model (16 to 24 ps at the slow corner here), and OpenSTA has no
# command that takes a driving cell off a port again. So func.sdc is read as
# it is, except that set_driving_cell passes over the clock source ports.
rename set_driving_cell views_set_driving_cell

proc set_driving_cell {args} {
    if {![llength [all_clocks]]} {
        error "set_driving_cell comes before create_clock, so the clock ports can't be told apart"
    }
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set ports {}
    foreach port [get_ports [lindex $args end]] {
        if {[get_full_name $port] in $clock_ports} {
            puts "views: no driving cell on clock port [get_full_name $port]"
        } else {
            lappend ports $port
        }
    }
    if {[llength $ports]} {
        views_set_driving_cell {*}[lrange $args 0 end-1] $ports
    }
}

source $::env(FUNC_SDC_FILE)

rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell
