# Libraries, database and constraints for a stage

proc load_stage {database {sdc ""} {spef ""}} {
    source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

    define_corners {*}$::env(CORNERS)
    foreach corner $::env(CORNERS) {
        foreach lib $::env([string toupper $corner]_LIB_FILES) {
            read_liberty -corner $corner $lib
        }
    }

    read_db $database

    # The port budgets count from the mean clock arrival at the moment the
    # SDC is read, so extracted parasitics go in first. Read after the SDC,
    # they left the budgets 11.3 ps early, and the ECO saw +11.1 ps where
    # sign-off saw -0.2 ps (run 008).
    if {$spef ne ""} {
        foreach corner $::env(CORNERS) {
            read_spef -corner $corner $spef
        }
    }

    if {$sdc eq ""} {
        set sdc $::env(FUNC_SDC_FILE)
    }
    # A constraint that matches nothing is only a warning to the timer, so
    # the stage stops on it here.
    utl::teeStringBegin
    read_sdc $sdc
    set messages [utl::teeStringEnd]
    set unmatched [regexp -all -inline -line {^\[WARNING STA-[0-9]+\].* not found.*$} $messages]
    if {[llength $unmatched]} {
        error "[llength $unmatched] constraints in $sdc match nothing"
    }

    source $::env(PLATFORM_DIR)/setRC.tcl

    # Scan flops are barred in synthesis only, where no flop may become one
    # by accident. After the swap, repair may size them.
    set_dont_use [lsearch -all -inline -not $::env(DONT_USE_CELLS) SDF*]
}

proc results {name} {
    return $::env(RESULTS_DIR)/$name
}

# standard-cell and macro area in um2, taps and fill left out
proc cell_areas {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set cells 0.0
    set macros 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } elseif {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            set cells [expr {$cells + $area}]
        }
    }
    return [list $cells $macros]
}

# Worst setup slack at the slow corner by the unit that holds the endpoint,
# with the unit where its worst path starts, for endpoints within 50 ps
proc unit_of {pin} {
    set name [get_full_name $pin]
    if {[string first / $name] < 0} {
        return port
    }
    regsub {\[[0-9]+\]\.lane_unit} [lindex [split $name /] 0] {} unit
    return $unit
}

proc report_units {} {
    set worst {}
    foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 20000 -endpoint_path_count 1 -slack_max 50] {
        set unit [unit_of [get_property $path endpoint]]
        set slack [get_property $path slack]
        if {![dict exists $worst $unit]} {
            dict set worst $unit [list $slack 0 0.0 [unit_of [get_property $path startpoint]] \
                [get_full_name [get_property $path endpoint]]]
        }
        lassign [dict get $worst $unit] first count total start end
        if {$slack < 0} {
            dict set worst $unit [list $first [incr count] [expr {$total + $slack}] $start $end]
        }
    }
    puts [format "%-12s %9s %9s %10s  %-12s %s" unit worst failing tns from endpoint]
    foreach unit [lsort [dict keys $worst]] {
        lassign [dict get $worst $unit] first count total start end
        puts [format "%-12s %9.1f %9d %10.1f  %-12s %s" $unit $first $count $total $start $end]
    }
}
