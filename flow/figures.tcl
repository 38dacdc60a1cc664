# Cell, clock and slack figures of a clocked database

proc report_cells {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set cells 0
    set slvt 0
    set kinds [dict create clock 0 hold 0]
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock]} continue
        if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
        incr cells
        if {[string match *_ASAP7_75t_SL $master]} {
            incr slvt
        }
        if {[regexp {^(clkbuf|clkload)} [$inst getName]]} {
            dict incr kinds clock
        } elseif {[string match hold* [$inst getName]]} {
            dict incr kinds hold
        }
    }
    lassign [cell_areas] cell_area macro_area
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
    puts [format "placed: %d cells (taps and fill left out), %.1f%% SLVT, %d clock tree and %d hold cells, cells %.1f um2, utilization %.1f%%" \
        $cells [expr {100.0 * $slvt / $cells}] [dict get $kinds clock] [dict get $kinds hold] \
        $cell_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
}

# clock pins of the registers and macros next to a group of ports
proc port_registers {patterns} {
    set pins {}
    set inputs [get_ports $patterns -filter "direction == input"]
    set outputs [get_ports $patterns -filter "direction == output"]
    set ends {}
    if {[llength $inputs]} {
        foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 5000 -endpoint_path_count 1] {
            lappend ends [get_property $path endpoint]
        }
    }
    if {[llength $outputs]} {
        foreach path [find_timing_paths -to $outputs -path_delay max -group_path_count 5000 -endpoint_path_count 1] {
            lappend ends [get_property $path startpoint]
        }
    }
    foreach end $ends {
        if {[get_property $end is_port]} continue
        set cell [get_cells -of_objects $end]
        foreach pin [get_pins -of_objects $cell] {
            if {[get_property $pin is_register_clock]} {
                dict set pins [get_full_name $pin] $pin
            }
        }
    }
    return [dict values $pins]
}

# late arrival at the slow corner and early arrival at the fast corner
proc arrival_spread {pins} {
    set result {}
    foreach property {arrival_max_rise arrival_min_rise} {
        set times [lmap pin $pins {get_property $pin $property}]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set low [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        lappend result $low $high [expr {max($high - $mean, $mean - $low)}]
    }
    return $result
}

proc report_clocks {} {
    report_clock_skew -setup -digits 1
    report_clock_skew -hold -digits 1
    foreach clock {clk cfg_clk} {
        set pins [all_registers -clock_pins -clock $clock]
        lassign [arrival_spread $pins] slow_low slow_high slow_off fast_low fast_high fast_off
        set slews [lmap pin $pins {get_property $pin slew_max}]
        puts [format "%s: %d sinks, latency %.1f to %.1f ps slow, %.1f to %.1f ps fast, sink slew worst %.1f ps, mean %.1f ps (slow)" \
            $clock [llength $pins] $slow_low $slow_high $fast_low $fast_high \
            [tcl::mathfunc::max {*}$slews] [expr {[tcl::mathop::+ {*}$slews] / [llength $slews]}]]
    }
    puts [format "%-6s %9s  %-28s %-28s" ports registers "slow late, range and off mean" "fast early, range and off mean"]
    foreach {name patterns} {fill {fill_*} pair {pair*_valid pair*_ready pair*_data*} register {reg_*}} {
        set pins [port_registers $patterns]
        lassign [arrival_spread $pins] slow_low slow_high slow_off fast_low fast_high fast_off
        puts [format "%-8s %7d  %6.1f to %6.1f, %5.1f ps     %6.1f to %6.1f, %5.1f ps" \
            $name [llength $pins] $slow_low $slow_high $slow_off $fast_low $fast_high $fast_off]
    }
}

# The scan ports are idle in func mode, yet the timer still sees their paths
# through the scan flops, so slack is also given without them.
proc report_slack_without_scan_ports {} {
    foreach {delay scene} {max slow min fast} {
        set worst ""
        set total 0.0
        set failing 0
        foreach path [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 20000 -endpoint_path_count 1 -slack_max 50] {
            set start [get_full_name [get_property $path startpoint]]
            set end [get_full_name [get_property $path endpoint]]
            if {[string match scan_* $start] || [string match scan_* $end]} continue
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
            if {$slack < 0} {
                incr failing
                set total [expr {$total + $slack}]
            }
        }
        if {$worst eq ""} {
            set worst "above 50"
        }
        puts [format "%s at %s without scan ports: worst %s ps, %d failing endpoints, tns %.1f ps" $delay $scene $worst $failing $total]
    }
}
