# Figures of the integration notes from a final database

set step $::env(FIGURES_STEP)
set work $::env(FIGURES_DIR)
set views $::env(VIEWS_DIR)
set chains_file $::env(FIGURES_CHAINS)
set design cuprite_ple
set clocks {clk cfg_clk}

proc fail {message} {
    puts "integration-figures: FAIL, $message"
    exit 1
}

proc need {file what} {
    if {![file readable $file] || [file size $file] == 0} {
        fail "no $what ($file)"
    }
}

# A figure is a number, or the session could not read it.
proc number {value what} {
    if {![string is double -strict $value] || abs($value) > 1e6} {
        fail "$what reads '$value'"
    }
    return $value
}

proc pin_figure {pin property} {
    return [number [get_property $pin $property] "$property of [get_full_name $pin]"]
}

# total capacitance of a port's net in fF, which must carry extracted wires
proc port_net {port} {
    set net [sta::find_net $port]
    if {$net eq "NULL"} {
        fail "port $port has no net"
    }
    set scene [sta::cmd_scene]
    if {[$net wire_capacitance $scene max] <= 0} {
        fail "net $port has no wire capacitance, so the SPEF did not annotate it"
    }
    return [number [sta::capacitance_sta_ui [$net capacitance $scene max]] "capacitance of net $port"]
}

# Settling over a set of pins: the last and the first pin to settle, the
# worst transition and the last pin. A pin settles at its latest arrival of
# either edge, so the first pin to settle also comes from the late analysis
# and is not the earliest arrival of a hold check.
proc settling {pins} {
    set late {}
    set slews {}
    foreach pin $pins {
        lappend late [expr {max([pin_figure $pin arrival_max_rise], [pin_figure $pin arrival_max_fall])}]
        lappend slews [pin_figure $pin slew_max]
    }
    set latest [tcl::mathfunc::max {*}$late]
    set latest_pin [lindex $pins [lsearch -exact -real $late $latest]]
    return [list $latest [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$slews] $latest_pin]
}

if {$step eq "measure"} {
    set corner $::env(CORNERS)
    if {[llength $corner] != 1} {
        fail "the session needs one corner loaded, not '$corner'"
    }
    set database $::env(FIGURES_ODB)
    set spef $views/${design}_$corner.spef
    set liberty $views/${design}_$corner.lib
    need $database "database"
    need $spef "SPEF of the $corner corner"
    need $liberty "Liberty model of the $corner corner"
    need $chains_file "scan chain list"

    # edge rate at which the model was written, from its comment line
    set in [open $liberty]
    set text [read $in]
    close $in
    if {![regexp {comment\s*:\s*"[^"]*\m([0-9.]+) ps input transition"} $text -> transition]} {
        fail "$liberty does not state its input transition"
    }

    # func.sdc without the port drivers, loads and budgets
    source $::env(PROJECT_FLOW_DIR)/load.tcl
    set ::clock_tree_built 1
    set passed_over {set_driving_cell set_load set_input_delay set_output_delay}
    foreach command $passed_over {
        rename $command figures_$command
        proc $command {args} {}
    }
    load_stage $database "" $spef
    foreach command $passed_over {
        rename $command {}
        rename figures_$command $command
    }
    unset_timing_derate
    set_input_transition $transition [all_inputs]

    set out [open $work/figures_$corner.txt w]
    puts $out [list database [file normalize $database]]
    puts $out [list spef [file normalize $spef]]
    puts $out [list transition $transition]

    # clock insertion
    # Every sink counts once in the mean, midway between its early and late
    # arrival. The SRAM clock pins are sinks like the flops.
    foreach clock $clocks {
        if {[llength [all_registers -clock_pins -fall_clock $clock]]} {
            fail "$clock has falling-edge sinks, which the rising arrivals below would misstate"
        }
        set sinks [all_registers -clock_pins -rise_clock $clock]
        if {![llength $sinks]} {
            fail "$clock reaches no register"
        }
        set early {}
        set late {}
        foreach pin $sinks {
            lappend early [pin_figure $pin arrival_min_rise]
            lappend late [pin_figure $pin arrival_max_rise]
        }
        set mean [expr {([tcl::mathop::+ {*}$early] + [tcl::mathop::+ {*}$late]) / (2.0 * [llength $sinks])}]
        puts $out [list ${clock}_sinks [llength $sinks]]
        puts $out [list ${clock}_earliest [tcl::mathfunc::min {*}$early]]
        puts $out [list ${clock}_mean $mean]
        puts $out [list ${clock}_latest [tcl::mathfunc::max {*}$late]]
        puts $out [list ${clock}_port_net [port_net $clock]]
    }

    if {$corner eq "slow"} {
        # scan_en settling
        # Functional mode holds scan_en at 0 by case analysis, which would
        # stop every arrival from the port, so the case goes first.
        unset_case_analysis [get_ports scan_en]
        set_input_delay 0 -clock clk [get_ports scan_en]

        set flop_pins {}
        set gate_pins {}
        foreach cell [get_cells -hierarchical *] {
            set master [get_property $cell ref_name]
            if {[string match SDF* $master]} {
                lappend flop_pins [get_pins [get_full_name $cell]/SE]
            } elseif {[string match ICG* $master]} {
                lappend gate_pins [get_pins [get_full_name $cell]/SE]
            }
        }
        if {![llength $flop_pins] || ![llength $gate_pins]} {
            fail "found [llength $flop_pins] scan flops and [llength $gate_pins] clock gates"
        }
        puts $out [list scan_flops [llength $flop_pins]]
        puts $out [list clock_gates [llength $gate_pins]]

        lassign [settling $flop_pins] latest earliest worst_slew latest_pin
        puts $out [list se_latest $latest]
        puts $out [list se_earliest $earliest]
        puts $out [list se_transition $worst_slew]
        lassign [settling $gate_pins] gate_latest
        puts $out [list gate_latest $gate_latest]

        # buffers from the port to the latest flop, on the later of its edges
        set edge [expr {[pin_figure $latest_pin arrival_max_rise] >= [pin_figure $latest_pin arrival_max_fall] ? "rise" : "fall"}]
        set path [lindex [find_timing_paths -from [get_ports scan_en] -${edge}_to $latest_pin \
            -path_delay max -unconstrained] 0]
        if {$path eq ""} {
            fail "no path from scan_en to [get_full_name $latest_pin]"
        }
        set stages {}
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[sta::Pin_is_top_level_port $pin] || $pin eq $latest_pin} continue
            set cell [get_cells -of_objects $pin]
            dict set stages [get_full_name $cell] $cell
        }
        set buffers 0
        set others 0
        foreach cell [dict values $stages] {
            if {[get_property [get_lib_cells -of_objects $cell] is_buffer]} {
                incr buffers
            } else {
                incr others
            }
        }
        puts $out [list se_latest_flop [get_full_name [get_cells -of_objects $latest_pin]]]
        puts $out [list se_buffers $buffers]
        puts $out [list se_other_cells $others]
        puts $out [list se_port_loads [llength [get_pins -of_objects [get_nets scan_en] -filter "direction == input"]]]
        puts $out [list se_port_net [port_net scan_en]]

        # the same with a 5% late derate
        set_timing_derate -late 1.05 -cell_delay
        set_timing_derate -late 1.05 -net_delay
        lassign [settling $flop_pins] latest
        puts $out [list se_latest_derated $latest]
        lassign [settling $gate_pins] gate_latest
        puts $out [list gate_latest_derated $gate_latest]
    }
    close $out
} elseif {$step eq "report"} {
    # both corners
    set corners {slow SS fast FF}
    set clock_keys {sinks earliest mean latest port_net}
    set scan_keys {scan_flops clock_gates se_latest se_earliest se_transition gate_latest se_latest_flop
        se_buffers se_other_cells se_port_loads se_port_net se_latest_derated gate_latest_derated}
    foreach {corner label} $corners {
        set file $work/figures_$corner.txt
        need $file "figures from the $corner session"
        set in [open $file]
        set figures($corner) {}
        foreach line [split [string trimright [read $in] \n] \n] {
            if {[catch {llength $line} count] || $count != 2} {
                fail "$file: can't read '$line'"
            }
            dict set figures($corner) {*}$line
        }
        close $in
        set keys {database spef transition}
        foreach clock $clocks {
            foreach key $clock_keys {
                lappend keys ${clock}_$key
            }
        }
        if {$corner eq "slow"} {
            lappend keys {*}$scan_keys
        }
        foreach key $keys {
            if {![dict exists $figures($corner) $key]} {
                fail "$file has no $key"
            }
            if {$key ni {database spef se_latest_flop}} {
                number [dict get $figures($corner) $key] "$key in $file"
            }
        }
    }
    if {[dict get $figures(slow) database] ne [dict get $figures(fast) database]} {
        fail "the two corners timed different databases"
    }

    # scan chains: chain, clock, length, first and last flop
    need $chains_file "scan chain list"
    set in [open $chains_file]
    set groups {}
    set seen {}
    set flops 0
    set longest 0
    foreach line [split [string trimright [read $in] \n] \n] {
        if {[regexp {^\s*(#|$)} $line]} continue
        if {![regexp {^(\d+)\s+(\S+)\s+(\d+)\s} $line -> chain clock length] || [dict exists $seen $chain]} {
            fail "$chains_file: can't read '$line'"
        }
        dict set seen $chain 1
        dict lappend groups [list $clock $length] $chain
        incr flops $length
        set longest [expr {max($longest, $length)}]
    }
    close $in
    if {!$flops} {
        fail "$chains_file lists no chain"
    }

    # report
    set slow $figures(slow)
    set lines {}
    lappend lines "Figures of [dict get $slow database]"
    lappend lines "with the extracted SPEF of each corner, [file dirname [dict get $slow spef]]/${design}_<corner>.spef"
    lappend lines ""
    lappend lines "Clock insertion from the clock port, one session a corner, no driving cell, no derate"
    lappend lines [format "%-8s %-6s %9s %7s %13s %9s %11s %13s" clock corner "edge (ps)" sinks "earliest (ps)" "mean (ps)" "latest (ps)" "port net (fF)"]
    foreach clock $clocks {
        foreach {corner label} $corners {
            set row $figures($corner)
            lappend lines [format "%-8s %-6s %9.0f %7d %13.1f %9.1f %11.1f %13.1f" $clock $label \
                [dict get $row transition] [dict get $row ${clock}_sinks] [dict get $row ${clock}_earliest] \
                [dict get $row ${clock}_mean] [dict get $row ${clock}_latest] [dict get $row ${clock}_port_net]]
        }
    }
    lappend lines ""
    lappend lines [format "scan_en at SS, input delay 0, %.0f ps edge at the port, no driving cell" [dict get $slow transition]]
    lappend lines [format "%-46s %12s %22s" figure "nominal (ps)" "5% late derate (ps)"]
    lappend lines [format "%-46s %12.1f %22.1f" "Latest arrival at a scan flop's SE pin" [dict get $slow se_latest] [dict get $slow se_latest_derated]]
    lappend lines [format "%-46s %12.1f %22s" "First SE pin to settle (its latest arrival)" [dict get $slow se_earliest] -]
    lappend lines [format "%-46s %12.1f %22.1f" "Latest arrival at a clock gate's test enable" [dict get $slow gate_latest] [dict get $slow gate_latest_derated]]
    lappend lines [format "%-46s %12.1f %22s" "Worst transition at a scan flop's SE pin" [dict get $slow se_transition] -]
    lappend lines [format "Latest flop %s, %d buffers and %d other cells from the port" \
        [dict get $slow se_latest_flop] [dict get $slow se_buffers] [dict get $slow se_other_cells]]
    set loads [dict get $slow se_port_loads]
    lappend lines [format "Port net of scan_en: %.2f fF, %d load %s" [dict get $slow se_port_net] $loads [expr {$loads == 1 ? "pin" : "pins"}]]
    lappend lines [format "%d scan flops and %d clock gates timed" [dict get $slow scan_flops] [dict get $slow clock_gates]]
    lappend lines ""
    lappend lines "Scan chains from $chains_file"
    lappend lines [format "%-40s %-8s %10s %6s" chains clock "flops each" flops]
    set order {}
    dict for {key members} $groups {
        lappend order [list [tcl::mathfunc::min {*}$members] $key]
    }
    foreach item [lsort -integer -index 0 $order] {
        set key [lindex $item 1]
        lassign $key clock length
        set members [lsort -integer [dict get $groups $key]]
        lappend lines [format "%-40s %-8s %10d %6d" [join $members ", "] $clock $length [expr {$length * [llength $members]}]]
    }
    lappend lines [format "%d chains, %d flops, longest chain %d flops" [dict size $seen] $flops $longest]

    set report $work/figures.txt
    set out [open $report w]
    puts $out [join $lines \n]
    close $out
    puts [join $lines \n]
    puts "integration-figures: written to $report"
} else {
    fail "unknown step '$step'"
}
