# Final checks of the targets that the sign-off command does not measure
# Usage: make check-final, or make check-final CHECK_ODB=path for another
# database
source $::env(PROJECT_FLOW_DIR)/load.tcl
source $::env(PROJECT_FLOW_DIR)/figures.tcl

set failures 0
set checks 0

proc check {ok message} {
    global failures checks
    incr checks
    if {$ok} {
        puts "pass: $message"
    } else {
        puts "FAIL: $message"
        incr failures
    }
}

# A check that can't run fails with its reason, and the others still run.
proc attempt {name script} {
    if {[catch {uplevel 1 $script} message]} {
        check 0 "$name could not run: $message"
    }
}

# Standard cells leave out taps, fillers and decaps, as the floorplan check
# does. Returns the cell count, the SLVT count, cell area and macro area.
proc cell_figures {block} {
    set dbu [$block getDbUnitsPerMicron]
    set count 0
    set slvt 0
    set cells 0.0
    set macros 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } elseif {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            incr count
            set cells [expr {$cells + $area}]
            if {[string match *_ASAP7_75t_SL [$master getName]]} {
                incr slvt
            }
        }
    }
    return [list $count $slvt $cells $macros]
}

proc box_text {box dbu} {
    return [format "(%.3f %.3f) to (%.3f %.3f)" [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# Late arrival at the slow corner, early at the fast one, of the rising
# edge through a propagated clock tree. The timer's path tags name the
# corner, for example "28 slow ^min clk ^ (clock prop) ...", and a vertex
# holds no paths until the timer has run.
proc clock_arrival {pin scene side} {
    sta::find_timing
    set vertex [lindex [$pin vertices] 0]
    set arrival ""
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) \^(min|max) (\S+) \^ \(clock prop\)} [$path tag] -> path_scene -> clock]} continue
        if {$path_scene ne $scene} continue
        set time [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]]
        if {$arrival eq "" || ($side eq "max" && $time > $arrival) || ($side eq "min" && $time < $arrival)} {
            set arrival $time
        }
    }
    $paths finish
    return $arrival
}

# floorplan database, for the outline and the starting utilization
proc floorplan_block {} {
    global floorplan_db
    if {![info exists floorplan_db]} {
        if {![file exists $::env(CHECK_FLOORPLAN_ODB)]} {
            error "the floorplan database $::env(CHECK_FLOORPLAN_ODB) is missing"
        }
        set db [odb::dbDatabase_create]
        odb::read_db $db $::env(CHECK_FLOORPLAN_ODB)
        set floorplan_db $db
    }
    return [[$floorplan_db getChip] getBlock]
}

set ::clock_tree_built 1
load_stage $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
lassign [cell_figures $block] count slvt cell_area macro_area
puts "check: [file tail $::env(CHECK_ODB)]"

# Vt mix
attempt "SLVT share" {
    set share [expr {100.0 * $slvt / $count}]
    check [expr {$share <= 28.0}] \
        [format "SLVT %.1f%% of %d standard cells, taps, fillers and decaps left out (28%% at most)" $share $count]
}

# outline
attempt "outline" {
    check [expr {abs($core_width - $::env(CORE_WIDTH)) <= 0.001 && abs($core_height - $::env(CORE_HEIGHT)) <= 0.001}] \
        [format "core %.3f x %.3f um (%s x %s)" $core_width $core_height $::env(CORE_WIDTH) $::env(CORE_HEIGHT)]
    set aspect [expr {$core_width / $core_height}]
    check [expr {abs($aspect / 1.4 - 1.0) <= 0.01}] [format "core aspect %.4f (1.4 within 1%%)" $aspect]
    set floorplan_die [[floorplan_block] getDieArea]
    set floorplan_core [[floorplan_block] getCoreArea]
    check [expr {[box_text $die $dbu] eq [box_text $floorplan_die $dbu] && [box_text $core $dbu] eq [box_text $floorplan_core $dbu]}] \
        "die [box_text $die $dbu] and core [box_text $core $dbu] um, as at the floorplan: die [box_text $floorplan_die $dbu], core [box_text $floorplan_core $dbu]"
}

# utilization
# The 56% target holds at the floorplan only, so the final figure is
# reported beside it and not bounded.
attempt "utilization" {
    lassign [cell_figures [floorplan_block]] - - start_cells start_macros
    set floorplan_core [[floorplan_block] getCoreArea]
    set start [expr {100.0 * ($start_cells + $start_macros) / ([$floorplan_core dx] * double([$floorplan_core dy]) / ($dbu * $dbu))}]
    set final [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
    check 1 [format "utilization %.1f%% (cells %.0f um2 and macros %.0f um2 over a core of %.0f um2), %.1f%% at the floorplan (%s); reported only" \
        $final $cell_area $macro_area [expr {$core_width * $core_height}] $start [file tail $::env(CHECK_FLOORPLAN_ODB)]]
}

# clock arrival at the port registers
# Sign-off judges how far these registers lie from the mean arrival (its
# clocks check), so the figures here are reported and not judged.
attempt "clock arrival at the port registers" {
    if {[design_is_routed]} {
        set parasitics "extracted parasitics"
        set spef $::env(REPORTS_DIR)/check_final.spef
        cd $::env(REPORTS_DIR)
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $::env(RCX_RULES)
        write_spef $spef
        file delete $::env(DESIGN_NAME).totCap
        foreach corner $::env(CORNERS) {
            read_spef -corner $corner $spef
        }
    } else {
        set parasitics "placement parasitics, as at the clock-tree stage"
        source $::env(FASTROUTE_TCL)
        set_wire_rc -clock -layer M5
        set_wire_rc -signal -layer M3
        estimate_parasitics -placement
    }

    foreach {group patterns} {fill_* {fill_*} pair*_* {pair*_valid pair*_ready pair*_data*} reg_* {reg_*}} {
        set pins [port_registers $patterns]
        if {![llength $pins]} {
            check 0 "clock at the registers next to $group: none found"
            continue
        }
        set figures {}
        set missing 0
        foreach {scene side label} {slow max late fast min early} {
            set times {}
            foreach pin $pins {
                set time [clock_arrival $pin $scene $side]
                if {$time eq ""} {
                    incr missing
                } else {
                    lappend times $time
                }
            }
            if {[llength $times]} {
                set low [tcl::mathfunc::min {*}$times]
                set high [tcl::mathfunc::max {*}$times]
                lappend figures [format "%s %s %.1f to %.1f ps, skew %.1f ps" $scene $label $low $high [expr {$high - $low}]]
            }
        }
        check [expr {$missing == 0}] [format "clock at the %d registers next to %s, %s: %s%s; reported only" [llength $pins] $group $parasitics \
            [join $figures {, }] [expr {$missing ? ", $missing arrivals without a propagated clock" : ""}]]
    }
}

# bit-slice registers
# The report comes from flow/bitslice.tcl on the same database. Every line of
# it is read, and a line in no known form fails the check.
attempt "bit-slice" {
    set limit 2.0
    set report $::env(BITSLICE_REPORT)
    if {![file exists $report]} {
        error "[file tail $report] is missing (bitslice.tcl exit $::env(BITSLICE_STATUS))"
    }
    set in [open $report]
    set lines [split [string trimright [read $in] \n] \n]
    close $in

    set summary [lindex $lines 0]
    if {![regexp {^# bit-slice registers: ([0-9]+) placed, ([0-9]+) missing, ([0-9]+) beyond ([0-9.]+) um, largest distance ([0-9.]+) um \((.*)\), ([0-9]+) pipeline registers without a site$} \
            $summary -> placed missing over report_limit - - without]} {
        error "unknown summary line '$summary'"
    }

    # registers of each unit, with and without a site
    set unit_registers 0
    set unit_unsited 0
    foreach line [lrange $lines 1 3] {
        if {![regexp {^# (filter\.lane_unit|compactor|gather) +([0-9]+) registers, +([0-9]+) with a site, +([0-9]+) without$} \
                $line -> unit total sited unsited]} {
            error "unknown unit line '$line'"
        }
        if {$total == 0 || $total != $sited + $unsited} {
            error "unit line '$line' does not add up"
        }
        incr unit_registers $total
        incr unit_unsited $unsited
    }
    if {![regexp {^# +register +group +site_x +site_y +x +y +um$} [lindex $lines 4]]} {
        error "unknown header line '[lindex $lines 4]'"
    }
    set rows 0
    set absent 0
    set no_site 0
    set beyond 0
    set worst 0.0
    set worst_name ""
    set unknown 0
    set number {-?[0-9]+\.[0-9]+}
    foreach line [lrange $lines 5 end] {
        if {[regexp "^(\\S+) +\\S+ +$number +$number +$number +$number +($number)\$" $line -> name distance]} {
            incr rows
            if {$distance > $limit} {
                incr beyond
            }
            if {$distance > $worst} {
                set worst $distance
                set worst_name $name
            }
        } elseif {[regexp {^(\S+) +\S+ +missing$} $line -> name]} {
            incr absent
        } elseif {[regexp {^(\S+) +- +no site$} $line -> name]} {
            incr no_site
        } else {
            incr unknown
        }
    }
    set agrees [expr {$rows == $placed && $absent == $missing && $over == $beyond && $report_limit == $limit \
        && $no_site == $without && $unit_unsited == $without}]
    set largest [format "largest distance %.3f um" $worst]
    if {$worst > 0} {
        append largest " ($worst_name)"
    }
    check [expr {$::env(BITSLICE_STATUS) == 0 && $rows > 0 && $absent == 0 && $beyond == 0 && $no_site == 0 && $unknown == 0 && $agrees}] \
        [format "bit-slice: %d registers, %d missing, %d beyond %.1f um, %s, %d of the %d lane, compactor and gather registers without a site, %d unknown lines, report exit %s%s" \
            $rows $absent $beyond $limit $largest $no_site $unit_registers $unknown $::env(BITSLICE_STATUS) \
            [expr {$agrees ? "" : ", summary line disagrees with the rows"}]]
}

puts "final check: $checks checks, $failures failed"
if {$failures} {
    exit 1
}
