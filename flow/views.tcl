# Hand-off views of the final database
source $::env(PROJECT_FLOW_DIR)/load.tcl

set database $::env(VIEWS_ODB)
set views $::env(VIEWS_DIR)
set view $::env(VIEW)
set design $::env(DESIGN_NAME)
set source_name [file tail $database]
set ::clock_tree_built 1

# first line of a view, in the comment syntax of its format
proc stamp {file first_line} {
    set temporary $file.stamp
    set out [open $temporary w]
    puts $out $first_line
    set in [open $file]
    fcopy $in $out
    close $in
    close $out
    file rename -force $temporary $file
}

# clock of each clock port
proc clock_sources {} {
    set clock_of {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            dict set clock_of [get_full_name $source] [get_name $clock]
        }
    }
    return $clock_of
}

# Setup and hold margins in ps of every data input, keyed by port, clock,
# check (setup_rising and so on) and input transition. They are searched as
# write_timing_model does: an unclocked arrival at the port, the worst path
# to each endpoint, data arrival against the capture clock's latency and the
# library check.
proc input_margins {} {
    sta::set_use_default_arrival_clock 1
    set inputs {}
    foreach port [all_inputs] {
        if {![sta::is_clock_src [sta::get_port_pin $port]]} {
            lappend inputs $port
        }
    }
    set_input_delay 0 $inputs

    set margins {}
    foreach port $inputs {
        foreach transition {rise fall} {
            foreach side {max min} {
                set ends [find_timing_paths -${transition}_from $port -path_delay $side \
                    -group_path_count 1000000 -endpoint_path_count 1]
                foreach end $ends {
                    set edge [$end target_clk_edge]
                    if {$edge eq "NULL"} continue
                    set arrival [$end data_arrival_time]
                    set latency [$end target_clk_delay]
                    set check [$end margin]
                    if {$side eq "max"} {
                        set margin [expr {$arrival - $latency + $check}]
                        set type setup
                    } else {
                        set margin [expr {$latency - $arrival + $check}]
                        set type hold
                    }
                    set edge_name [dict get {^ rising v falling} [$edge transition]]
                    set key [list [get_full_name $port] [get_name [$edge clock]] ${type}_$edge_name $transition]
                    set margin [sta::time_sta_ui $margin]
                    if {![dict exists $margins $key] || $margin > [dict get $margins $key]} {
                        dict set margins $key $margin
                    }
                }
            }
        }
    }

    unset_input_delay $inputs
    sta::set_use_default_arrival_clock 0
    return $margins
}

# The model's setup and hold values replaced by the derated ones, after
# every value written has been matched by the search without derates
proc replace_checks {text nominal derated view} {
    set clock_of [clock_sources]

    set lines {}
    set pin ""
    set related ""
    set type ""
    set transition ""
    set replaced {}
    set worst_shift 0.0
    foreach line [split $text \n] {
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
            set related ""
            set type ""
        } elseif {[regexp {^\s*timing\(\)} $line]} {
            set related ""
            set type ""
        } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> related]} {
        } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
        } elseif {[regexp {^\s*(rise|fall)_constraint\(} $line -> transition]} {
        } elseif {$transition ne "" && [regexp {^(\s*values\(")([^"]+)("\);\s*)$} $line -> head value tail]} {
            if {![dict exists $clock_of $related]} {
                error "views: $pin has a $type arc on $related, which is not a clock source"
            }
            set key [list $pin [dict get $clock_of $related] $type $transition]
            if {![dict exists $nominal $key] || ![dict exists $derated $key]} {
                error "views: the path search found no $type ($transition) of $pin against $related"
            }
            if {abs([dict get $nominal $key] - $value) > 0.01} {
                error "views: $pin $type ($transition) against $related is $value ps in the model and [dict get $nominal $key] ps by the path search"
            }
            set margin [dict get $derated $key]
            set worst_shift [expr {max($worst_shift, abs($margin - $value))}]
            set line [format "%s%.5f%s" $head $margin $tail]
            dict set replaced $key 1
            set transition ""
        } elseif {[regexp {^(\s*comment\s*:\s*)"";\s*$} $line -> head]} {
            set line "$head\"Setup and hold with the derates of func.sdc, delays without derate, no port drivers or loads, $::views_input_transition ps input transition\";"
        }
        lappend lines $line
    }

    foreach key [dict keys $derated] {
        if {![dict exists $replaced $key]} {
            error "views: the model has no arc for [join $key { }] ([dict get $derated $key] ps)"
        }
    }
    puts [format "views: %d setup and hold values of the %s model derated, by up to %.1f ps" \
        [dict size $replaced] $view $worst_shift]
    return [join $lines \n]
}

# Late less early arrival in ps at every output, keyed by port, clock and
# output transition, for paths launched and captured by the same clock. Paths
# from a reset pin have no launching clock and are left to reset_spreads.
proc output_spreads {} {
    set outputs [all_outputs]
    foreach clock [all_clocks] {
        set_output_delay 0 -clock $clock -add_delay $outputs
    }

    set spreads {}
    foreach port $outputs {
        foreach transition {rise fall} {
            set arrivals {}
            foreach side {max min} {
                set ends [find_timing_paths -from [all_clocks] -${transition}_to $port -path_delay $side \
                    -group_path_count 1 -endpoint_path_count 1]
                foreach end $ends {
                    set clock [get_name [$end target_clk]]
                    if {[get_name [get_property $end startpoint_clock]] ne $clock} continue
                    dict set arrivals $clock $side [sta::time_sta_ui [$end data_arrival_time]]
                }
            }
            dict for {clock arrival} $arrivals {
                if {[dict size $arrival] != 2} {
                    error "views: [get_full_name $port] has a $transition path from $clock on one side only"
                }
                dict set spreads [list [get_full_name $port] $clock $transition] \
                    [expr {[dict get $arrival max] - [dict get $arrival min]}]
            }
        }
    }

    foreach clock [all_clocks] {
        unset_output_delay -clock $clock $outputs
    }
    return $spreads
}

# Late less early arrival in ps at every output that the fall of a reset pin
# reaches through its synchronizer, keyed by port, reset pin and output
# transition. None without the constraints' switch for asynchronous arcs.
proc reset_spreads {} {
    set spreads {}
    if {!$::sta_preset_clear_arcs_enabled} {
        return $spreads
    }

    # Hold is false from the reset pins, which leaves no early path to read,
    # so that exception is dropped for this last search of the session.
    set resets {rst_n clk cfg_rst_n cfg_clk}
    set outputs [all_outputs]
    foreach {name clock} $resets {
        unset_path_exceptions -hold -from [get_ports $name]
        set_input_delay 0 -clock $clock [get_ports $name]
    }
    foreach clock [all_clocks] {
        set_output_delay 0 -clock $clock -add_delay $outputs
    }

    foreach {name clock} $resets {
        foreach transition {rise fall} {
            set arrivals {}
            foreach side {max min} {
                set ends [find_timing_paths -fall_from [get_ports $name] -${transition}_to $outputs \
                    -path_delay $side -group_path_count [llength $outputs] -endpoint_path_count 1]
                foreach end $ends {
                    set port [get_full_name [get_property $end endpoint]]
                    dict set arrivals $port $side [sta::time_sta_ui [$end data_arrival_time]]
                }
            }
            dict for {port arrival} $arrivals {
                if {[dict size $arrival] != 2} {
                    error "views: $port has a $transition path from $name on one side only"
                }
                dict set spreads [list $port $name $transition] \
                    [expr {[dict get $arrival max] - [dict get $arrival min]}]
            }
        }
    }
    return $spreads
}

# The early model: the late model with every clock-to-output delay table
# lowered by the spread between late and early arrival at that output, and
# every arc from a reset pin by the spread of that arc
proc early_model {text spreads view} {
    set clock_of [clock_sources]

    set lines {}
    set pin ""
    set related ""
    set type ""
    set table ""
    set lowered {}
    set largest 0.0
    foreach line [split $text \n] {
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
            set related ""
            set type ""
        } elseif {[regexp {^\s*timing\(\)} $line]} {
            set related ""
            set type ""
        } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> related]} {
        } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
            if {$type eq "falling_edge"} {
                error "views: $pin has a falling_edge arc, which the early model does not handle"
            }
        } elseif {[regexp {^\s*cell_(rise|fall)\(} $line -> table]} {
        } elseif {[regexp {^\s*(rise|fall)_transition\(} $line]} {
            set table ""
        } elseif {$type in {rising_edge combinational} && $table ne "" && [regexp {^(\s*values\(")([^"]+)("\);\s*)$} $line -> head values tail]} {
            if {$type eq "rising_edge"} {
                set key [list $pin [dict get $clock_of $related] $table]
            } else {
                set key [list $pin $related $table]
            }
            if {![dict exists $spreads $key]} {
                error "views: no early arrival at $pin ($table) from $related"
            }
            set spread [dict get $spreads $key]
            set largest [expr {max($largest, $spread)}]
            set early {}
            foreach value [split $values ,] {
                lappend early [format %.5f [expr {[string trim $value] - $spread}]]
            }
            set line "$head[join $early {,}]$tail"
            dict set lowered $key 1
            set table ""
        } elseif {[regexp {^(library \()(\w+)(\) \{)$} $line -> head name tail]} {
            set line "$head${name}_early$tail"
        } elseif {[regexp {^(\s*comment\s*:\s*")(.*)(";\s*)$} $line -> head comment tail]} {
            set line "${head}Early clock-to-output, for min analysis beside the late model. $comment$tail"
        }
        lappend lines $line
    }

    foreach key [dict keys $spreads] {
        if {![dict exists $lowered $key]} {
            error "views: the model has no arc for [join $key { }]"
        }
    }
    puts [format "views: %d clock-to-output tables of the %s early model lowered, by up to %.1f ps" \
        [dict size $lowered] $view $largest]
    return [join $lines \n]
}

if {$view eq "layout"} {
    # abstract, netlist and constraints, both corners loaded
    # The final SPEF goes in ahead of the SDC, so that the written port
    # budgets count from the extracted mean clock arrival.
    source $::env(SCRIPTS_DIR)/util.tcl
    load_stage $database "" [file rootname $database].spef

    write_abstract_lef -bloat_occupied_layers $views/$design.lef
    stamp $views/$design.lef "# Generated by make views from $source_name, not edited by hand"

    write_verilog -remove_cells [find_physical_only_masters] $views/$design.v
    stamp $views/$design.v "// Generated by make views from $source_name, not edited by hand"

    write_sdc -no_timestamp $views/$design.sdc
    if {$::sta_preset_clear_arcs_enabled} {
        stamp $views/$design.sdc "set ::sta_preset_clear_arcs_enabled 1"
        stamp $views/$design.sdc "# The reset pins are timed through the synchronizers' set arcs only with this variable."
    }
    stamp $views/$design.sdc "# Generated by make views from $source_name (constraints/func.sdc as read), not edited by hand"
} else {
    # With both corners loaded, the fast model took the slow corner's
    # clock-to-output, which hides hold misses at the top. So each corner
    # gets a session of its own, with CORNERS set to that corner alone.
    if {$::env(CORNERS) ne $view} {
        error "the $view views need a session with only the $view corner loaded, not '$::env(CORNERS)'"
    }
    load_stage $database $::env(PROJECT_FLOW_DIR)/views_sdc.tcl

    # parasitics
    # The kit has one set of extraction rules, so both corners get the same
    # wires. The extractor leaves a file of total capacitances in the working
    # folder, which is the flow's install folder, so it runs in the views
    # folder instead.
    if {[design_is_routed]} {
        set parasitics "extracted parasitics"
        set spef $views/${design}_$view.spef
        cd $views
        define_process_corner -ext_model_index 0 $view
        extract_parasitics -ext_model_file $::env(RCX_RULES)
        write_spef $spef
        file delete $design.totCap
        stamp $spef "// Generated by make views from $source_name, $view corner, not edited by hand"
        read_spef $spef
    } else {
        # A trial database without routing gets the clock-tree stage's wire
        # models, and no SPEF.
        set parasitics "placement parasitics, not routed"
        puts "views: $source_name is not routed, so the $view model uses placement parasitics and no SPEF is written"
        source $::env(FASTROUTE_TCL)
        set_wire_rc -clock -layer M5
        set_wire_rc -signal -layer M3
        estimate_parasitics -placement
    }

    # model as OpenSTA writes it
    # write_timing_model sets the SDC's derates aside while it searches, so
    # its setup and hold arcs come out without them. Those arcs are found
    # again below with the derates, and the file is written from that.
    set liberty $views/${design}_$view.lib
    set nominal $views/${design}_$view.nominal.lib
    write_timing_model -library_name ${design}_$view -cell_name $design $nominal
    set in [open $nominal]
    set text [read $in]
    close $in
    file delete $nominal

    # The same search without derates must give write_timing_model's own
    # figures, or the derated ones can't stand in for them.
    set derated [input_margins]
    unset_timing_derate
    set nominal_margins [input_margins]
    set text [replace_checks $text $nominal_margins $derated $view]

    # A Liberty arc has one delay, which write_timing_model takes from the
    # latest path, and OpenSTA keeps only the first of two arcs between the
    # same pins. So the early clock-to-output goes into a model of its own,
    # which the top reads as its min library.
    set spreads [dict merge [output_spreads] [reset_spreads]]
    set early_text [early_model $text $spreads $view]

    set early_liberty $views/${design}_${view}_early.lib
    foreach {file content kind} [list $liberty $text "" $early_liberty $early_text "early model, "] {
        set out [open $file w]
        puts -nonewline $out $content
        close $out
        stamp $file "/* Generated by make views from $source_name, $view corner, $kind$parasitics, not edited by hand */"
        puts "views: $file ($parasitics)"
    }
}
