# Liberty models against flat timing of the block

set step $::env(MODEL_CHECK_STEP)
set work $::env(MODEL_CHECK_DIR)
set views $::env(VIEWS_DIR)
set design cuprite_ple

# Each figure of a pin is compared, at both corners, within this many ps.
set tolerance 2.0

# Every output carries this load, in fF.
set output_load 10

# Port groups of the comparison, by name pattern
set groups {
    fill {fill_*}
    pair0 {pair0_*}
    pair1 {pair1_*}
    pair2 {pair2_*}
    pair3 {pair3_*}
    reg {reg_*}
    scan {scan_*}
    reset {*rst_n}
}

# Reset pins and the clocks of their domains. Only the fall of a reset pin
# passes its synchronizer without a clock edge, through the flops'
# asynchronous set, so the check times the fall: its setup against the clock
# and its arcs to every output that it reaches. The release is retimed by the
# synchronizer and has no arc to compare.
set resets {rst_n clk cfg_rst_n cfg_clk}

proc group_of {port} {
    foreach {group pattern} $::groups {
        if {[string match $pattern $port]} {
            return $group
        }
    }
    return ""
}

proc fail {message} {
    puts "check-models: FAIL, $message"
    exit 1
}

# edge rate at which the model was written, from its comment line
proc model_input_transition {liberty} {
    if {![file readable $liberty]} {
        fail "no model $liberty"
    }
    set in [open $liberty]
    set text [read $in]
    close $in
    if {![regexp {comment\s*:\s*"[^"]*\m([0-9.]+) ps input transition"} $text -> transition]} {
        fail "$liberty does not state its input transition"
    }
    return $transition
}

# Setup and hold time at every data input and clock-to-output at every
# output, against each clock, with ideal clocks at the ports, zero port
# budgets and no uncertainty. A file line is port, clock, figure and ps, or
# "none" where no path of that clock meets the pin.
proc measure {file transition} {
    set_clock_uncertainty 0 [all_clocks]
    set_clock_groups -asynchronous -group [get_clocks clk] -group [get_clocks cfg_clk]
    set_input_transition $transition [all_inputs]
    set_load $::output_load [all_outputs]

    set inputs {}
    foreach port [all_inputs] {
        if {[group_of [get_full_name $port]] ni {"" reset}} {
            lappend inputs $port
        }
    }
    set outputs {}
    foreach port [all_outputs] {
        if {[group_of [get_full_name $port]] ne ""} {
            lappend outputs $port
        }
    }
    if {![llength $inputs] || ![llength $outputs]} {
        fail "no ports of the groups in [get_name [current_design]]"
    }
    foreach clock {clk cfg_clk} {
        set_input_delay 0 -clock $clock -add_delay $inputs
        set_output_delay 0 -clock $clock -add_delay $outputs
    }

    set out [open $file w]
    foreach port $inputs {
        foreach transition {rise fall} {
            foreach {side name} {max setup min hold} {
                set ends [find_timing_paths -${transition}_from $port -path_delay $side \
                    -group_path_count 1 -endpoint_path_count 1]
                write_figures $out $port ${name}_$transition $ends
            }
        }
    }
    foreach port $outputs {
        foreach transition {rise fall} {
            foreach {side name} {max late min early} {
                set ends [find_timing_paths -${transition}_to $port -path_delay $side \
                    -group_path_count 1 -endpoint_path_count 1]
                write_figures $out $port ${name}_$transition $ends
            }
        }
    }

    # reset pins, after every other figure, so that their arrivals don't
    # change the clock-to-output figures above
    foreach {name clock} $::resets {
        set port [get_ports $name]
        set_input_delay 0 -clock $clock $port

        # Setup is read at the registers and the model's own check, so the
        # paths to the outputs are left to the arcs below. Only those
        # endpoints are pins of an instance.
        set checks {}
        foreach end [find_timing_paths -fall_from $port -path_delay max \
                -group_path_count 1000000 -endpoint_path_count 1] {
            if {[string first / [get_full_name [get_property $end endpoint]]] >= 0} {
                lappend checks $end
            }
        }
        write_figures $out $port setup_fall $checks

        # A line of an arc is the output, the reset pin, the figure and ps.
        foreach transition {rise fall} {
            foreach {side kind} {max late min early} {
                set ends [find_timing_paths -fall_from $port -${transition}_to $outputs -path_delay $side \
                    -group_path_count [llength $outputs] -endpoint_path_count 1]
                foreach end $ends {
                    set arrival [format %.3f [sta::time_sta_ui [$end data_arrival_time]]]
                    puts $out "[get_full_name [get_property $end endpoint]] $name ${kind}_$transition $arrival"
                }
            }
        }
    }
    close $out
}

# Setup time is the period less the setup slack and hold time the negative
# hold slack. Clock-to-output is the arrival at the port.
proc write_figures {out port name ends} {
    foreach clock {clk cfg_clk} {
        set value none
        foreach end $ends {
            if {[get_name [$end target_clk]] ne $clock} continue
            switch -glob $name {
                setup_* {
                    set figure [expr {[get_property [get_clocks $clock] period] - [sta::time_sta_ui [$end slack]]}]
                }
                hold_* {
                    set figure [expr {-[sta::time_sta_ui [$end slack]]}]
                }
                default {
                    set figure [sta::time_sta_ui [$end data_arrival_time]]
                }
            }
            set worse [expr {[string match early_* $name] ? "min" : "max"}]
            if {$value eq "none"} {
                set value $figure
            } else {
                set value [tcl::mathfunc::$worse $value $figure]
            }
        }
        if {$value ne "none"} {
            set value [format %.3f $value]
        }
        puts $out "[get_full_name $port] $clock $name $value"
    }
}

if {$step eq "flat"} {
    # flat timing of the database with its own parasitics
    set corner $::env(MODEL_CHECK_CORNER)
    set transition [model_input_transition $views/${design}_$corner.lib]
    source $::env(PROJECT_FLOW_DIR)/load.tcl
    set ::clock_tree_built 1

    # func.sdc as sign-off reads it, less the port drivers, loads and budgets
    # Its exceptions are left out too. They lie between the two clocks, which
    # the comparison keeps apart, or on the reset pins, whose fall it times
    # on its own terms.
    set passed_over {set_driving_cell set_load set_input_delay set_output_delay set_max_delay set_false_path}
    foreach command $passed_over {
        rename $command check_$command
        proc $command {args} {}
    }
    load_stage $::env(MODEL_CHECK_ODB)
    foreach command $passed_over {
        rename $command {}
        rename check_$command $command
    }

    # The timer follows the synchronizers' asynchronous set arcs only with
    # this variable, whatever the constraints say.
    set ::sta_preset_clear_arcs_enabled 1

    # parasitics as the model had them
    if {[design_is_routed]} {
        set spef $views/${design}_$corner.spef
        if {![file readable $spef]} {
            fail "the database is routed but $spef is missing"
        }
        read_spef $spef
        set parasitics "extracted parasitics"
    } else {
        source $::env(FASTROUTE_TCL)
        set_wire_rc -clock -layer M5
        set_wire_rc -signal -layer M3
        estimate_parasitics -placement
        set parasitics "placement parasitics, not routed"
    }
    measure $work/flat_$corner.txt $transition

    set out [open $work/flat_$corner.source w]
    puts $out "[file tail $::env(MODEL_CHECK_ODB)], $parasitics"
    close $out
} elseif {$step eq "model"} {
    # the same through the late and early models, one instance in a wrapper
    set corner $::env(MODEL_CHECK_CORNER)
    set liberty $views/${design}_$corner.lib
    set transition [model_input_transition $liberty]

    # wrapper of one instance, with the model's own bus ranges
    set in [open $liberty]
    set text [read $in]
    close $in
    set ranges {}
    foreach {match type from to} [regexp -all -inline {type \("?(\w+)"?\) \{[^\}]*?bit_from : (\d+);[^\}]*?bit_to : (\d+);} $text] {
        dict set ranges $type "\[$from:$to\]"
    }
    set ports {}
    foreach {match name direction} [regexp -all -inline {\n    pin\("(\w+)"\) \{\s*direction : (\w+);} $text] {
        lappend ports $name $direction ""
    }
    foreach {match name type direction} [regexp -all -inline {\n    bus\("(\w+)"\) \{\s*bus_type : (\w+);\s*direction : (\w+);} $text] {
        if {![dict exists $ranges $type]} {
            fail "bus $name of $liberty has no type $type"
        }
        lappend ports $name $direction [dict get $ranges $type]
    }
    if {[llength $ports] < 6} {
        fail "$liberty has [expr {[llength $ports] / 3}] ports"
    }
    set wrapper $work/wrapper_$corner.v
    set out [open $wrapper w]
    set names {}
    set connections {}
    foreach {name direction range} $ports {
        lappend names $name
        lappend connections ".$name\($name\)"
    }
    puts $out "module ${design}_wrapper ([join $names {, }]);"
    foreach {name direction range} $ports {
        puts $out "  $direction $range $name;"
    }
    puts $out "  $design block ([join $connections {, }]);"
    puts $out "endmodule"
    close $out

    # late model for max analysis, early model for min
    set early_liberty $views/${design}_${corner}_early.lib
    if {![file readable $early_liberty]} {
        fail "no early model $early_liberty"
    }
    read_liberty -max $liberty
    read_liberty -min $early_liberty
    read_verilog $wrapper
    link_design ${design}_wrapper

    # The top's own 5% derates apply to the model's delay arcs.
    create_clock -name clk -period 941 [get_ports clk]
    create_clock -name cfg_clk -period 5000 [get_ports cfg_clk]
    set_propagated_clock [all_clocks]
    set_timing_derate -early 0.95 -cell_delay
    set_timing_derate -late 1.05 -cell_delay
    set_timing_derate -early 0.95 -net_delay
    set_timing_derate -late 1.05 -net_delay
    measure $work/model_$corner.txt $transition
} elseif {$step eq "compare"} {
    # both corners, pin by pin
    set kinds {setup setup hold hold late "to output, late" early "to output, early"}
    set failures {}
    set summary {}
    foreach corner {slow fast} {
        foreach side {flat model} {
            set file $work/${side}_$corner.txt
            if {![file readable $file]} {
                fail "no figures from the $side session at the $corner corner ($file)"
            }
            set in [open $file]
            set figures($side) {}
            foreach line [split [string trimright [read $in] \n] \n] {
                lassign $line port clock name value
                if {[llength $line] != 4 || ![regexp {^(setup|hold|late|early)_(rise|fall)$} $name]
                    || ($value ne "none" && ![string is double -strict $value])} {
                    fail "$file: can't read '$line'"
                }
                dict set figures($side) [list $port $clock $name] $value
            }
            close $in
        }

        # A missing pin is named once, and a missing arc from a reset pin
        # once for each output.
        set missing {}
        foreach key [dict keys $figures(model)] {
            lassign $key port clock name
            if {![dict exists $figures(flat) $key]} {
                if {[string match *rst_n $clock]} {
                    dict set missing "$port from $clock" "has an arc in the model and no path flat"
                } else {
                    dict set missing $port "is in the model only"
                }
            }
        }
        dict for {key flat} $figures(flat) {
            lassign $key port clock name
            if {![dict exists $figures(model) $key]} {
                if {[string match *rst_n $clock]} {
                    dict set missing "$port from $clock" "is timed flat and has no arc in the model"
                } else {
                    dict set missing $port "is missing from the model"
                }
                continue
            }
            set model [dict get $figures(model) $key]
            if {($flat eq "none") != ($model eq "none")} {
                lappend failures "$corner: $port $clock $name is $flat flat and $model in the model"
                continue
            }
            if {$flat eq "none"} continue

            # worst figure of each group and the largest difference
            regexp {^(\w+)_} $name -> kind
            set row [list [group_of $port] $clock $kind $corner]
            set difference [expr {$model - $flat}]
            if {![dict exists $summary $row]} {
                dict set summary $row [list {} $flat $model 0.0 $port]
            }
            lassign [dict get $summary $row] pins worst_flat worst_model largest where
            set worse [expr {$kind eq "early" ? "min" : "max"}]
            set worst_flat [tcl::mathfunc::$worse $worst_flat $flat]
            set worst_model [tcl::mathfunc::$worse $worst_model $model]
            if {abs($difference) > abs($largest)} {
                set largest $difference
                set where $port
            }
            if {abs($difference) > $tolerance} {
                lappend failures [format "%s: %s %s %s is %.1f ps flat and %.1f ps in the model" \
                    $corner $port $clock $name $flat $model]
            }
            dict set pins $port 1
            dict set summary $row [list $pins $worst_flat $worst_model $largest $where]
        }
        dict for {port problem} $missing {
            lappend failures "$corner: $port $problem"
        }
    }

    set source_file $work/flat_slow.source
    if {[file readable $source_file]} {
        set in [open $source_file]
        puts "check-models: flat timing of [string trim [read $in]], models from $views"
        close $in
    }
    puts "Worst figure in ps of each port group, flat and through the model, and the largest difference at a pin"
    puts [format "%-6s %-9s %-23s %-6s %5s %9s %9s %9s  %s" group from figure corner pins flat model largest "at pin"]
    foreach {group pattern} $groups {
        set timed 0
        foreach clock {clk cfg_clk rst_n cfg_rst_n} {
            foreach {kind label} $kinds {
                foreach corner {slow fast} {
                    set row [list $group $clock $kind $corner]
                    if {![dict exists $summary $row]} continue
                    lassign [dict get $summary $row] pins flat model largest where
                    puts [format "%-6s %-9s %-23s %-6s %5d %9.1f %9.1f %9.2f  %s" \
                        $group $clock $label $corner [dict size $pins] $flat $model $largest $where]
                    incr timed
                }
            }
        }
        if {!$timed} {
            lappend failures "group $group has no timed figure"
        }
    }

    foreach failure [lrange $failures 0 19] {
        puts "  $failure"
    }
    if {[llength $failures] > 20} {
        puts "  and [expr {[llength $failures] - 20}] more"
    }
    if {[llength $failures]} {
        set count [llength $failures]
        puts "check-models: FAIL, $count [expr {$count == 1 ? {finding} : {findings}}] beyond $tolerance ps or missing"
        exit 1
    }
    puts "check-models: PASS, every figure within $tolerance ps at both corners"
} else {
    fail "unknown step '$step'"
}
