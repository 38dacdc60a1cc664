# Bit-slice placement of the lane, compactor and gather pipeline registers
# Each stage takes as many bit-ordered columns as its bits need in the rows
# of its strip, bit 0 southmost. Run as a stage, the script places the
# registers, fixes them for global placement and records their sites. With
# BITSLICE_REPORT_ODB set, it reports how far each register of that database
# lies from its recorded site.
source $::env(PROJECT_FLOW_DIR)/load.tcl

set sites_file [results bitslice_sites.txt]
set limit 2.0

# Every register of the filter lanes, the compactor and the gather is a
# pipeline register and must have a site.
set unit_pattern {^(filter\[[0-9]+\]\.lane_unit|compactor|gather)$}

proc bitslice_report {sites_file report_file limit} {
    global unit_pattern
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set worst 0.0
    set worst_name ""
    set over 0
    set missing 0
    set count 0
    set lines {}
    set sited {}

    set in [open $sites_file]
    while {[gets $in line] >= 0} {
        if {[string match #* $line]} continue
        lassign $line name group x y
        dict set sited [string map {\\ {}} $name] 1
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            incr missing
            lappend lines [format "%-60s %-24s missing" $name $group]
            continue
        }
        lassign [$inst getLocation] px py
        set px [expr {$px / double($dbu)}]
        set py [expr {$py / double($dbu)}]
        set distance [expr {hypot($px - $x, $py - $y)}]
        if {$distance > $worst} {
            set worst $distance
            set worst_name $name
        }
        if {$distance > $limit} {
            incr over
        }
        incr count
        lappend lines [format "%-60s %-24s %9.3f %9.3f %9.3f %9.3f %7.3f" $name $group $x $y $px $py $distance]
    }
    close $in

    # every register of the three units, against the rule
    set unit_registers {}
    set unsited {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isSequential]} continue
        set name [string map {\\ {}} [$inst getName]]
        set path [string range $name 0 [expr {[string last / $name] - 1}]]
        if {![regexp $unit_pattern $path]} continue
        set unit [regsub {\[[0-9]+\]} $path {}]
        if {[dict exists $sited $name]} {
            dict incr unit_registers "$unit sited"
        } else {
            dict incr unit_registers "$unit unsited"
            lappend unsited $name
        }
    }
    set unit_lines {}
    foreach unit {filter.lane_unit compactor gather} {
        set counts {}
        foreach kind {sited unsited} {
            lappend counts [expr {[dict exists $unit_registers "$unit $kind"] ? [dict get $unit_registers "$unit $kind"] : 0}]
        }
        lassign $counts sited_count unsited_count
        lappend unit_lines [format "# %-20s %6d registers, %6d with a site, %4d without" \
            $unit [expr {$sited_count + $unsited_count}] $sited_count $unsited_count]
        if {$sited_count == 0} {
            lappend unsited "(no register of $unit found)"
        }
    }
    foreach name $unsited {
        lappend lines [format "%-60s %-24s no site" $name -]
    }

    set out [open $report_file w]
    puts $out "# bit-slice registers: $count placed, $missing missing, $over beyond $limit um, largest distance [format %.3f $worst] um ($worst_name), [llength $unsited] pipeline registers without a site"
    puts $out [join $unit_lines \n]
    puts $out [format "# %-58s %-24s %9s %9s %9s %9s %7s" register group site_x site_y x y um]
    puts $out [join $lines \n]
    close $out
    puts "bitslice: $count registers, $missing missing, $over beyond $limit um, largest distance [format %.3f $worst] um ($worst_name), [llength $unsited] pipeline registers without a site"
    puts [join $unit_lines \n]
    return [expr {$missing == 0 && $over == 0 && [llength $unsited] == 0}]
}

if {[info exists ::env(BITSLICE_REPORT_ODB)]} {
    read_db $::env(BITSLICE_REPORT_ODB)
    set report_file $::env(REPORTS_DIR)/bitslice_[file rootname [file tail $::env(BITSLICE_REPORT_ODB)]].rpt
    if {![bitslice_report $sites_file $report_file $limit]} {
        puts "bitslice: see $report_file"
        exit 1
    }
} else {
    load_stage [results 2_6_pdn.odb]

    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set core_x [expr {[$core xMin] / double($dbu)}]
    set core_y [expr {[$core yMin] / double($dbu)}]
    set core_top [expr {[$core yMax] / double($dbu)}]
    set core_right [expr {[$core xMax] / double($dbu)}]
    set row_height 0.27
    set site 0.054
    set halo 2.0
    set rows [expr {int(round(($core_top - $core_y) / $row_height))}]

    # A column holds the widest scan flop (SDFHx4, 1.674 um) with room to spare.
    set pitch 1.728

    # regions from the placed macros
    set bank_east 0.0
    set list_west 1e9
    set list_east 0.0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        set box [$inst getBBox]
        if {$master eq "fakeram_256x64"} {
            set bank_east [expr {max($bank_east, [$box xMax] / double($dbu))}]
        } elseif {$master eq "fakeram_256x128"} {
            set list_west [expr {min($list_west, [$box xMin] / double($dbu))}]
            set list_east [expr {max($list_east, [$box xMax] / double($dbu))}]
        }
    }
    set lane_west [expr {$bank_east + $halo}]
    set lane_east [expr {$list_west - $halo}]
    set lane_width [expr {$lane_east - $lane_west}]

    # The list channel lies between the two list buffers.
    set list_channel_west 1e9
    set list_channel_east 0.0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
        set box [$inst getBBox]
        set x0 [expr {[$box xMin] / double($dbu)}]
        set x1 [expr {[$box xMax] / double($dbu)}]
        if {$x0 > $list_west + 1} {
            set list_channel_east [expr {$x0 - $halo}]
        } else {
            set list_channel_west [expr {$x1 + $halo}]
        }
    }
    set east_strip_east $core_right

    # The skid entries share the east strip with the output register, one
    # column each, spread over the width that the output register leaves.
    set skid_pitch [expr {min(2 * $pitch, ($east_strip_east - $list_east - $halo - 2 * $pitch) / 4.0)}]
    if {$skid_pitch < $pitch} {
        error [format "the east strip is too narrow for four skid columns (%.3f um a column)" $skid_pitch]
    }

    # Taps are the only cells placed so far. A site must lie inside a row
    # segment, clear of the taps and of the registers placed before it, and
    # it moves to the nearest such place.
    set taps {}
    foreach inst [$block getInsts] {
        if {[string match TAPCELL* [[$inst getMaster] getName]]} {
            set box [$inst getBBox]
            dict lappend taps [$box yMin] [list [$box xMin] [$box xMax]]
        }
    }
    set segments {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend segments [$box yMin] [list [$box xMin] [$box xMax]]
    }
    set flop_width [expr {int(round($pitch * $dbu))}]
    proc legal {x row_y} {
        global taps segments flop_width
        set inside 0
        foreach span [dict get $segments $row_y] {
            lassign $span r0 r1
            if {$x >= $r0 && $x + $flop_width <= $r1} {
                set inside 1
            }
        }
        if {!$inside} {
            return 0
        }
        if {[dict exists $taps $row_y]} {
            foreach span [dict get $taps $row_y] {
                lassign $span t0 t1
                if {$x < $t1 && $x + $flop_width > $t0} {
                    return 0
                }
            }
        }
        return 1
    }
    proc free_x {x row_y} {
        global dbu site
        set x [expr {int(round($x * $dbu))}]
        set step [expr {int(round($site * $dbu))}]
        for {set offset 0} {$offset < 200} {incr offset} {
            foreach candidate [list [expr {$x + $offset * $step}] [expr {$x - $offset * $step}]] {
                if {[legal $candidate $row_y]} {
                    return [expr {$candidate / double($dbu)}]
                }
            }
        }
        error "no legal site near [expr {$x / double($dbu)}] in the row at [expr {$row_y / double($dbu)}]"
    }

    # Rows alternate in orientation, and a flop takes its row's.
    set row_orient {}
    foreach row [$block getRows] {
        lassign [$row getOrigin] row_x row_y
        dict set row_orient $row_y [$row getOrient]
    }

    # registers by unit, group and bit
    set registers {}
    foreach inst [$block getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} continue
        set name [string map {\\ {}} [$inst getName]]
        if {![regexp {^(.*)/([A-Za-z_0-9]+)(\[([0-9]+)\])?\$} $name -> path register -> bit]} continue
        if {$bit eq ""} {
            set bit 0
        }
        dict lappend registers $path [list $register $bit [$inst getName]]
    }

    # Bits of the named registers, in the order given, each register's bits
    # ascending. A register given as NAME/WIDTH/INDEX takes only its
    # entry INDEX of WIDTH bits.
    proc collect {path names} {
        global registers
        set bits {}
        if {![dict exists $registers $path]} {
            return $bits
        }
        foreach entry $names {
            lassign [split $entry /] name width index
            set found {}
            foreach register [dict get $registers $path] {
                lassign $register register bit inst
                if {$register ne $name} continue
                if {$width ne "" && $bit / $width != $index} continue
                lappend found [list $bit $inst]
            }
            foreach register [lsort -integer -index 0 $found] {
                lappend bits [lindex $register 1]
            }
        }
        return $bits
    }

    # Columns start at x and go east. Rows run from first_row (counted from
    # the bottom of the core) up through row_count rows, and the bits are
    # centred in them.
    # A group given per_column fills each column with that many bits, so that
    # its bits share rows with another group of that height.
    set sites {}
    proc place_group {group bits x first_row row_count {per_column 0}} {
        global sites pitch core_y row_height dbu taps flop_width
        set count [llength $bits]
        if {$count == 0} {
            error "bit-slice group $group has no registers"
        }
        set usable [expr {$row_count - 2}]
        if {$per_column == 0} {
            set columns [expr {($count + $usable - 1) / $usable}]
            set per_column [expr {($count + $columns - 1) / $columns}]
        } elseif {$per_column > $usable} {
            error "bit-slice group $group wants $per_column rows, its band has $usable"
        } else {
            set columns [expr {($count + $per_column - 1) / $per_column}]
        }
        set bottom [expr {$first_row + ($row_count - $per_column) / 2}]
        for {set index 0} {$index < $count} {incr index} {
            set column [expr {$index / $per_column}]
            set row [expr {$bottom + $index % $per_column}]
            set y [expr {$core_y + $row * $row_height}]
            set row_y [expr {int(round($y * $dbu))}]
            set site_x [free_x [expr {$x + $column * $pitch}] $row_y]
            set left [expr {int(round($site_x * $dbu))}]
            dict lappend taps $row_y [list $left [expr {$left + $flop_width}]]
            lappend sites [list [lindex $bits $index] $group $site_x $y]
        }
        return $columns
    }

    proc snap_x {x} {
        global core_x site
        return [expr {$core_x + round(($x - $core_x) / $site) * $site}]
    }

    # filter lanes, lane 0 northmost, stages west to east
    set lanes $::env(LANES)
    set strip_rows [expr {$rows / $lanes}]
    for {set lane 0} {$lane < $lanes} {incr lane} {
        set path "filter\[$lane\].lane_unit"
        set first_row [expr {$rows - ($lane + 1) * $strip_rows}]
        foreach {group fraction names} {
            shadow   0.03 {shadow_atom}
            home     0.10 {home_atom}
            distance 0.40 {distance far candidate_distance}
            square   0.70 {square_held candidate_square}
            pass     0.84 {pass}
        } {
            place_group lane$lane/$group [collect $path $names] \
                [snap_x [expr {$lane_west + $fraction * $lane_width}]] $first_row $strip_rows
        }
    }

    # Gather pipelines, pair lane 0 northmost. The fetch and crossbar
    # registers close the lane array on the east, halfway to the pair pins,
    # and the output registers stand beside the pins. The four skid entries
    # stand west of the output register, entry 0 nearest, since the output
    # register loads from entry 0 and each entry from the one behind it. The
    # crossbar, skid and output registers put bit k of a pair in the same row.
    set quarter_rows [expr {$rows / 4}]
    set pair_bits 120
    set skid_entries 4
    for {set pair 0} {$pair < 4} {incr pair} {
        set first_row [expr {$rows - ($pair + 1) * $quarter_rows}]
        place_group pair$pair/fetch \
            [collect gather [list fetch_valid/1/$pair fetch_set/1/$pair fetch_lane/4/$pair fetch_home_slot/10/$pair fetch_neighbor_slot/10/$pair]] \
            [snap_x [expr {$lane_east - 3 * $pitch}]] $first_row $quarter_rows
        place_group pair$pair/cross [collect gather [list cross_data/120/$pair cross_valid/1/$pair]] \
            [snap_x [expr {$lane_east - $pitch}]] $first_row $quarter_rows $pair_bits
        place_group pair$pair/out [collect gather [list pair_data/120/$pair out_valid/1/$pair skid_count/3/$pair]] \
            [snap_x [expr {$east_strip_east - 2 * $pitch}]] $first_row $quarter_rows $pair_bits
        for {set entry 0} {$entry < $skid_entries} {incr entry} {
            place_group pair$pair/skid$entry \
                [collect gather [list skid_data/120/[expr {$skid_entries * $pair + $entry}]]] \
                [snap_x [expr {$east_strip_east - 2 * $pitch - ($entry + 1) * $skid_pitch}]] \
                $first_row $quarter_rows $pair_bits
        }
    }

    # The reuse register and the lane of the last pair serve the crossbar of
    # all four pair lanes, so they stand west of the fetch registers, centred
    # on the middle two bands.
    place_group reuse [collect gather {reuse_position reuse_slot reuse_valid last_lane}] \
        [snap_x [expr {$lane_east - 5 * $pitch}]] [expr {$rows / 2 - $quarter_rows / 2}] $quarter_rows

    # Compactor in the list channel: the write registers beside their list
    # buffers, the word register and the control registers between them.
    set compactor_names {}
    foreach register [dict get $registers compactor] {
        set name [lindex $register 0]
        if {$name ni {list_wdata0 list_waddr0 list_wdata1 list_waddr1 word_entries} && $name ni $compactor_names} {
            lappend compactor_names $name
        }
    }
    set channel_rows [expr {$rows - 4}]
    place_group compactor/write0 [collect compactor {list_wdata0 list_waddr0}] \
        [snap_x $list_channel_west] 2 $channel_rows
    place_group compactor/control [collect compactor [lsort $compactor_names]] \
        [snap_x [expr {$list_channel_west + 2 * $pitch}]] 2 $channel_rows
    place_group compactor/word [collect compactor {word_entries}] \
        [snap_x [expr {$list_channel_east - 4 * $pitch}]] 2 $channel_rows
    place_group compactor/write1 [collect compactor {list_wdata1 list_waddr1}] \
        [snap_x [expr {$list_channel_east - $pitch}]] 2 $channel_rows

    # place, fix and record
    set out [open $sites_file w]
    puts $out "# bit-slice sites: register group x y (um), written by flow/bitslice.tcl"
    foreach entry $sites {
        lassign $entry name group x y
        set inst [$block findInst $name]
        $inst setOrient [dict get $row_orient [expr {int(round($y * $dbu))}]]
        $inst setLocation [expr {int(round($x * $dbu))}] [expr {int(round($y * $dbu))}]
        $inst setPlacementStatus FIRM
        puts $out [list $name $group [format %.3f $x] [format %.3f $y]]
    }
    close $out

    set groups {}
    foreach entry $sites {
        dict incr groups [lindex $entry 1]
    }
    dict for {group count} $groups {
        puts "bitslice: $group $count"
    }
    puts "bitslice: [llength $sites] registers placed"

    write_db [results 3_1_bitslice.odb]
}
