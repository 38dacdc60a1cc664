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

proc placed {status} {
    return [expr {$status in {PLACED LOCKED FIRM COVER}}]
}

# a file of figures, one key and value a line
proc read_figures {file what} {
    need $file $what
    set in [open $file]
    set figures {}
    foreach line [split [string trimright [read $in] \n] \n] {
        if {[catch {llength $line} count] || $count != 2} {
            fail "$file: can't read '$line'"
        }
        dict set figures {*}$line
    }
    close $in
    return $figures
}

proc figure {figures key file} {
    if {![dict exists $figures $key]} {
        fail "$file has no $key"
    }
    return [dict get $figures $key]
}

# a set of values, one when the figure is uniform
proc values {list} {
    if {![llength $list]} {
        return -
    }
    return [join [lsort -unique -real [lmap value $list {format %.3f $value}]] " and "]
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
    # Their arguments are kept, so that the driver of scan_en can be put back.
    source $::env(PROJECT_FLOW_DIR)/load.tcl
    set ::clock_tree_built 1
    set passed_over {set_driving_cell set_load set_input_delay set_output_delay}
    foreach command $passed_over {
        set ::passed_over_calls($command) {}
        rename $command figures_$command
        proc $command {args} "lappend ::passed_over_calls($command) \$args"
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

        # the same with the driving cell of the constraints, without derate
        unset_timing_derate
        set port [lindex [get_ports scan_en] 0]
        set driver {}
        foreach call $::passed_over_calls(set_driving_cell) {
            if {[lsearch -exact [lindex $call end] $port] >= 0} {
                set driver [lrange $call 0 end-1]
            }
        }
        set lib_cell [lindex $driver [expr {[lsearch -exact $driver -lib_cell] + 1}]]
        if {$lib_cell eq ""} {
            fail "func.sdc gives scan_en no driving cell"
        }
        # The timer puts the driver's delay on the port net, so it is read at
        # the net's loads and not at the port.
        set port_loads [get_pins -of_objects [get_nets scan_en] -filter "direction == input"]
        foreach edge {rise fall} {
            puts $out [list se_load_$edge [tcl::mathfunc::max {*}[lmap pin $port_loads {pin_figure $pin arrival_max_$edge}]]]
        }
        set_driving_cell {*}$driver $port
        puts $out [list se_driver $lib_cell]
        foreach edge {rise fall} {
            puts $out [list se_load_driven_$edge [tcl::mathfunc::max {*}[lmap pin $port_loads {pin_figure $pin arrival_max_$edge}]]]
        }
        lassign [settling $flop_pins] latest
        puts $out [list se_latest_driven $latest]
    }
    close $out
} elseif {$step eq "layout"} {
    set database $::env(FIGURES_ODB)
    set sites_file $::env(FIGURES_SITES)
    need $database "database"
    need $sites_file "bit-slice site list"
    read_db $database
    set block [ord::get_db_block]
    if {$block eq "NULL"} {
        fail "$database holds no block"
    }
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set out [open $work/figures_layout.txt w]
    puts $out [list database [file normalize $database]]

    # outline
    set die [$block getDieArea]
    set core [$block getCoreArea]
    foreach {key box} [list die $die core $core] {
        if {[$box dx] <= 0 || [$box dy] <= 0} {
            fail "the $key area is empty"
        }
        puts $out [list $key [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / $dbu}}]]
    }

    # signal pin groups, each in the order of the notes, south to north
    set pin_groups {
        {reg_req reg_write reg_ack reg_addr[15:0] reg_wdata[31:0] reg_rdata[31:0]}
        {cfg_clk cfg_rst_n}
        {clk rst_n}
        {fill_valid fill_ready fill_data[127:0]}
        {scan_en scan_in[16:0] scan_out[16:0]}
    }
    for {set lane 0} {$lane < 4} {incr lane} {
        lappend pin_groups [list pair${lane}_data\[119:0\] pair${lane}_valid pair${lane}_ready]
    }
    set grouped {}
    set pin_centres {}
    set index 0
    foreach group $pin_groups {
        set ports {}
        foreach item $group {
            if {[regexp {^(\w+)\[(\d+):0\]$} $item -> bus msb]} {
                for {set bit 0} {$bit <= $msb} {incr bit} {
                    lappend ports "$bus\[$bit\]"
                }
            } else {
                lappend ports $item
            }
        }
        set edges {}
        set layers {}
        set sizes {}
        set centres_x {}
        set centres_y {}
        foreach port $ports {
            set bterm [$block findBTerm $port]
            if {$bterm eq "NULL"} {
                fail "port $port is missing from the database"
            }
            if {[dict exists $grouped $port]} {
                fail "port $port is in two pin groups"
            }
            dict set grouped $port 1
            set boxes {}
            foreach bpin [$bterm getBPins] {
                if {![placed [$bpin getPlacementStatus]]} {
                    fail "port $port is not placed"
                }
                lappend boxes {*}[$bpin getBoxes]
            }
            if {![llength $boxes]} {
                fail "port $port has no pin shape"
            }
            if {[llength $boxes] > 1} {
                fail "port $port has [llength $boxes] pin shapes, where one is expected"
            }
            set box [lindex $boxes 0]
            set edge {}
            if {[$box xMin] == [$die xMin]} {lappend edge West}
            if {[$box xMax] == [$die xMax]} {lappend edge East}
            if {[$box yMin] == [$die yMin]} {lappend edge South}
            if {[$box yMax] == [$die yMax]} {lappend edge North}
            if {![llength $edge]} {
                set edge inside
            }
            dict set edges $edge 1
            dict set layers [[$box getTechLayer] getName] 1
            dict set sizes [format "%.3f x %.3f" [expr {[$box getDX] / $dbu}] [expr {[$box getDY] / $dbu}]] 1
            dict set centres_x [format %.3f [expr {([$box xMin] + [$box xMax]) / (2 * $dbu)}]] 1
            lappend centres_y [expr {([$box yMin] + [$box yMax]) / (2 * $dbu)}]
            dict set pin_centres $port [lindex $centres_y end]
        }
        set in_order [expr {$centres_y eq [lsort -real $centres_y]}]
        set sorted [lsort -real $centres_y]
        set pitches {}
        for {set i 1} {$i < [llength $sorted]} {incr i} {
            dict set pitches [format %.3f [expr {[lindex $sorted $i] - [lindex $sorted $i-1]}]] 1
        }
        puts $out [list "pins $index" [list $group [dict keys $edges] [dict keys $layers] [llength $ports] \
            [dict keys $sizes] [lindex $sorted 0] [lindex $sorted end] [lsort -real [dict keys $pitches]] \
            [dict keys $centres_x] $in_order]]
        incr index
    }
    puts $out [list pin_groups $index]
    for {set lane 0} {$lane < 4} {incr lane} {
        foreach port [list pair${lane}_valid pair${lane}_ready] {
            puts $out [list "pin_y $port" [dict get $pin_centres $port]]
        }
    }

    # every signal pin must be in one of the groups above
    set signal_pins 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        incr signal_pins
        if {![dict exists $grouped [$bterm getName]]} {
            fail "port [$bterm getName] is in none of the pin groups"
        }
    }
    puts $out [list signal_pins $signal_pins]

    # supply pins
    foreach net {VDD VSS} {
        set bterm [$block findBTerm $net]
        if {$bterm eq "NULL"} {
            fail "supply port $net is missing"
        }
        set shapes {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend shapes [list [[$box getTechLayer] getName] [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
                    [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
            }
        }
        if {![llength $shapes]} {
            fail "supply port $net has no pin shape"
        }
        puts $out [list "supply $net" [lsort -real -index 1 $shapes]]
    }

    # macros
    set macros {}
    set macro_boxes {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} continue
        if {![placed [$inst getPlacementStatus]]} {
            fail "macro [$inst getName] is not placed"
        }
        lassign [$inst getLocation] x y
        lassign [$inst getOrigin] origin_x origin_y
        set box [$inst getBBox]
        lappend macros [list [$inst getName] [$master getName] [expr {$x / $dbu}] [expr {$y / $dbu}] [$inst getOrient] \
            [expr {$origin_x / $dbu}] [expr {$origin_y / $dbu}]]
        lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {![llength $macros]} {
        fail "the database holds no macro"
    }
    puts $out [list macros $macros]
    set listing [open $work/macro_masters.txt w]
    puts $listing [join [lsort -unique [lmap macro $macros {lindex $macro 1}]] \n]
    close $listing

    # power grid, from the special wires of each net
    # A strap inside a macro's outline belongs to that macro's own grid and
    # is kept apart from the core grid.
    set grid_layers {M1 M2 M5 M6 M7 M8 M9}
    foreach net {VDD VSS} {
        set dbnet [$block findNet $net]
        if {$dbnet eq "NULL" || ![$dbnet isSpecial]} {
            fail "$net is not a special net"
        }
        set wires {}
        set others {}
        foreach swire [$dbnet getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} continue
                set layer [[$box getTechLayer] getName]
                set shape [$box getWireShapeType]
                if {$shape ni {STRIPE FOLLOWPIN}} {
                    dict incr others "$layer $shape"
                    continue
                }
                set inside -1
                for {set macro 0} {$macro < [llength $macro_boxes]} {incr macro} {
                    lassign [lindex $macro_boxes $macro] x0 y0 x1 y1
                    if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
                        set inside $macro
                        break
                    }
                }
                if {[$box getDX] > [$box getDY]} {
                    set record [list horizontal [$box getDY] [$box yMin] [$box xMin] [$box xMax] $shape]
                } else {
                    set record [list vertical [$box getDX] [$box xMin] [$box yMin] [$box yMax] $shape]
                }
                dict lappend wires [list $layer [expr {$inside < 0 ? "core" : "macro"}]] [list $inside {*}$record]
            }
        }
        foreach layer $grid_layers {
            if {![dict exists $wires [list $layer core]]} {
                fail "$net has no special wires on $layer outside the macros"
            }
        }
        dict for {key records} $wires {
            lassign $key layer class
            set directions [lsort -unique [lmap record $records {lindex $record 1}]]
            set shapes [lsort -unique [lmap record $records {lindex $record 6}]]
            set widths [lsort -unique -integer [lmap record $records {lindex $record 2}]]
            set low [tcl::mathfunc::min {*}[lmap record $records {lindex $record 4}]]
            set high [tcl::mathfunc::max {*}[lmap record $records {lindex $record 5}]]
            # positions by macro, so that a macro grid's pitch is taken inside one macro
            set by_macro {}
            foreach record $records {
                dict lappend by_macro [lindex $record 0] [lindex $record 3]
            }
            set pitches {}
            set counts {}
            set firsts {}
            dict for {macro positions} $by_macro {
                set positions [lsort -unique -integer $positions]
                lappend counts [llength $positions]
                if {$macro < 0} {
                    lappend firsts [lindex $positions 0]
                } else {
                    set macro_box [lindex $macro_boxes $macro]
                    set origin [lindex $macro_box [expr {[lindex $directions 0] eq "vertical" ? 0 : 1}]]
                    lappend firsts [expr {[lindex $positions 0] - $origin}]
                }
                for {set i 1} {$i < [llength $positions]} {incr i} {
                    dict incr pitches [expr {[lindex $positions $i] - [lindex $positions $i-1]}]
                }
            }
            set um_widths [lmap value $widths {expr {$value / $dbu}}]
            set um_firsts [lmap value [lsort -unique -integer $firsts] {expr {$value / $dbu}}]
            set um_pitches [lmap value [lsort -integer [dict keys $pitches]] {expr {$value / $dbu}}]
            puts $out [list "grid $net $layer $class" [list $directions $shapes $um_widths [lsort -unique -integer $counts] \
                [dict size $by_macro] $um_firsts $um_pitches [expr {$low / $dbu}] [expr {$high / $dbu}]]]
        }
        puts $out [list "grid $net other" $others]
    }

    # followpins along the rows
    set row_edges {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict set row_edges [$box yMin] 1
        dict set row_edges [$box yMax] 1
    }
    set rails {}
    foreach net {VDD VSS} {
        foreach swire [[$block findNet $net] getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [$box getWireShapeType] eq "FOLLOWPIN"} {
                    dict set rails [expr {([$box yMin] + [$box yMax]) / 2}] 1
                }
            }
        }
    }
    set bare 0
    foreach edge [dict keys $row_edges] {
        if {![dict exists $rails $edge]} {
            incr bare
        }
    }
    puts $out [list followpins [list [dict size $row_edges] [dict size $rails] $bare]]

    # pair lanes: output register and skid entries by their bit-slice sites
    set in [open $sites_file]
    set sited {}
    while {[gets $in line] >= 0} {
        if {[string match #* $line]} continue
        if {[catch {lassign $line name group x y}] || ![string is double -strict $y]} {
            fail "$sites_file: can't read '$line'"
        }
        dict lappend sited $group [list $name $x $y]
    }
    close $in
    for {set lane 0} {$lane < 4} {incr lane} {
        foreach group [list pair$lane/out pair$lane/skid0 pair$lane/skid1 pair$lane/skid2 pair$lane/skid3] {
            if {![dict exists $sited $group]} {
                fail "$sites_file has no group $group"
            }
            set registers {}
            set worst 0.0
            foreach site [dict get $sited $group] {
                lassign $site name x y
                set inst [$block findInst $name]
                if {$inst eq "NULL"} {
                    fail "register $name of $group is missing from the database"
                }
                if {![placed [$inst getPlacementStatus]]} {
                    fail "register $name of $group is not placed"
                }
                lassign [$inst getLocation] px py
                set px [expr {$px / $dbu}]
                set py [expr {$py / $dbu}]
                set worst [expr {max($worst, hypot($px - $x, $py - $y))}]
                lappend registers [list $px $py $x $y]
            }
            set xs [lmap item $registers {lindex $item 0}]
            set ys [lmap item $registers {lindex $item 1}]
            set site_ys [lmap item $registers {lindex $item 3}]
            puts $out [list "sited $group" [list [llength $registers] \
                [tcl::mathfunc::min {*}$site_ys] [tcl::mathfunc::max {*}$site_ys] \
                [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys] [llength [lsort -unique -real $ys]] \
                [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] $worst]]
        }
    }
    close $out
    puts "integration-figures: layout figures written to $work/figures_layout.txt"
} elseif {$step eq "report"} {
    # both corners
    set corners {slow SS fast FF}
    set clock_keys {sinks earliest mean latest port_net}
    set scan_keys {scan_flops clock_gates se_latest se_earliest se_transition gate_latest se_latest_flop
        se_buffers se_other_cells se_port_loads se_port_net se_latest_derated gate_latest_derated
        se_load_rise se_load_fall se_driver se_load_driven_rise se_load_driven_fall se_latest_driven}
    foreach {corner label} $corners {
        set file $work/figures_$corner.txt
        set figures($corner) [read_figures $file "figures from the $corner session"]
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
            if {$key ni {database spef se_latest_flop se_driver}} {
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

    # layout and GDS
    set layout_file $work/figures_layout.txt
    set layout [read_figures $layout_file "figures from the layout session"]
    if {[figure $layout database $layout_file] ne [dict get $figures(slow) database]} {
        fail "the layout session read another database than the timing sessions"
    }
    set gds_file $work/figures_gds.txt
    set gds [read_figures $gds_file "figures from the GDS"]

    # report
    set slow $figures(slow)
    set lines {}
    lappend lines "Figures of [dict get $slow database]"
    lappend lines "with the extracted SPEF of each corner, [file dirname [dict get $slow spef]]/${design}_<corner>.spef"
    lappend lines "and the GDS [figure $gds gds $gds_file]"
    lappend lines ""

    # outline
    lappend lines "Outline (um)"
    foreach key {die core} label {Die Core} {
        lassign [figure $layout $key $layout_file] x0 y0 x1 y1
        lappend lines [format "%-5s %.3f x %.3f, (%.3f, %.3f) to (%.3f, %.3f)" $label \
            [expr {$x1 - $x0}] [expr {$y1 - $y0}] $x0 $y0 $x1 $y1]
        set $key [list $x0 $y0 $x1 $y1]
    }
    lappend lines ""

    # signal pins
    lappend lines "Signal pins from their shapes, span and pitch from centre to centre (um)"
    lappend lines [format "%-5s %-76s %-5s %4s %-20s %-6s %-14s %-8s %s" edge "ports, south to north" layer pins \
        "span in y" pitch size "centre x" "in order"]
    set edge_counts {}
    set pin_groups [figure $layout pin_groups $layout_file]
    for {set index 0} {$index < $pin_groups} {incr index} {
        lassign [figure $layout "pins $index" $layout_file] ports edges layers count sizes south north pitches centres_x in_order
        set pitch [values $pitches]
        lappend lines [format "%-5s %-76s %-5s %4d %-20s %-6s %-14s %-8s %s" [join $edges /] [join $ports ", "] \
            [join $layers /] $count [format "%.3f to %.3f" $south $north] $pitch [join $sizes " and "] \
            [join $centres_x " and "] [expr {$in_order ? "yes" : "no"}]]
        dict incr edge_counts [join $edges /] $count
        set lane_pins([lindex $ports 0]) [list $south $north]
    }
    set signal_pins [figure $layout signal_pins $layout_file]
    lappend lines "$signal_pins signal pins, [join [lmap {edge count} $edge_counts {format "%d on %s" $count $edge}] ", "]"
    lappend lines ""

    # pair lanes
    lappend lines "Pair lanes, registers as placed, by the lower edge of their rows (um)"
    lappend lines [format "%-4s %-20s %4s %-18s %-20s %-9s %-9s %-20s %-18s %s" lane "output register rows" rows \
        "register x" "pins (y)" "valid (y)" "ready (y)" "skid entry rows" "skid x" "largest distance from site"]
    for {set lane 0} {$lane < 4} {incr lane} {
        set key "pair${lane}_data\[119:0\]"
        if {![info exists lane_pins($key)]} {
            fail "no pin group of pair lane $lane"
        }
        lassign [figure $layout "sited pair$lane/out" $layout_file] count site_low site_high low high rows x_low x_high worst
        set skid_low {}
        set skid_high {}
        set skid_x {}
        foreach entry {0 1 2 3} {
            lassign [figure $layout "sited pair$lane/skid$entry" $layout_file] - - - entry_low entry_high - entry_x_low entry_x_high entry_worst
            lappend skid_low $entry_low
            lappend skid_high $entry_high
            lappend skid_x $entry_x_low $entry_x_high
            set worst [expr {max($worst, $entry_worst)}]
        }
        lappend lines [format "%-4d %-20s %4d %-18s %-20s %-9.3f %-9.3f %-20s %-18s %.3f" $lane \
            [format "%.3f to %.3f" $low $high] $rows [format "%.3f to %.3f" $x_low $x_high] \
            [format "%.3f to %.3f" {*}$lane_pins($key)] \
            [figure $layout "pin_y pair${lane}_valid" $layout_file] [figure $layout "pin_y pair${lane}_ready" $layout_file] \
            [format "%.3f to %.3f" [tcl::mathfunc::min {*}$skid_low] [tcl::mathfunc::max {*}$skid_high]] \
            [format "%.3f to %.3f" [tcl::mathfunc::min {*}$skid_x] [tcl::mathfunc::max {*}$skid_x]] $worst]
    }
    lappend lines ""

    # supply pins
    lappend lines "Supply pins (um)"
    lappend lines [format "%-4s %-5s %-6s %-7s %-32s %-18s %s" net layer width pitch "left edges (x)" "y" "short of the south and north edges"]
    foreach net {VSS VDD} {
        set shapes [figure $layout "supply $net" $layout_file]
        set lefts [lmap shape $shapes {lindex $shape 1}]
        set pitches {}
        for {set i 1} {$i < [llength $lefts]} {incr i} {
            lappend pitches [expr {[lindex $lefts $i] - [lindex $lefts $i-1]}]
        }
        set pitch [values $pitches]
        if {[llength [lsort -unique [lmap value $pitches {format %.3f $value}]]] == 1} {
            set edges [format "%.3f + %s k, k = 0 to %d" [lindex $lefts 0] $pitch [llength $pitches]]
        } else {
            set edges [values $lefts]
        }
        set bottoms [lmap shape $shapes {lindex $shape 2}]
        set tops [lmap shape $shapes {lindex $shape 4}]
        lappend lines [format "%-4s %-5s %-6s %-7s %-32s %-18s %s and %s" $net [join [lsort -unique [lmap shape $shapes {lindex $shape 0}]] /] \
            [values [lmap shape $shapes {expr {[lindex $shape 3] - [lindex $shape 1]}}]] $pitch $edges \
            "[values $bottoms] to [values $tops]" \
            [values [lmap bottom $bottoms {expr {$bottom - [lindex $die 1]}}]] [values [lmap top $tops {expr {[lindex $die 3] - $top}}]]]
        set first_left($net) [lindex $lefts 0]
    }
    lappend lines [format "%d pins of each net, the first VDD pin %.3f east of the first VSS pin" \
        [llength $shapes] [expr {$first_left(VDD) - $first_left(VSS)}]]
    lappend lines ""

    # power grid
    lappend lines "Power grid from the special wires of VDD and VSS, edges are left or lower edges (um)"
    lappend lines [format "%-5s %-4s %-12s %-10s %-6s %-6s %5s %-10s %s" layer net use direction width pitch count "first edge" "extent along"]
    set grid_keys [lsearch -all -inline -glob [dict keys $layout] {grid * M* *}]
    if {![llength $grid_keys]} {
        fail "$layout_file has no power grid"
    }
    set grid_keys [lsort -decreasing -dictionary -index 2 [lsort -decreasing -index 1 [lsort -index 3 $grid_keys]]]
    foreach key $grid_keys {
        lassign $key - net layer class
        lassign [dict get $layout $key] directions shapes widths counts macros firsts pitches low high
        set use [join [lmap shape $shapes {string map {STRIPE straps FOLLOWPIN followpins} $shape}] /]
        if {$class eq "core"} {
            lappend lines [format "%-5s %-4s %-12s %-10s %-6s %-6s %5s %-10s %.3f to %.3f" $layer $net $use [join $directions /] \
                [values $widths] [values $pitches] [join $counts /] [values $firsts] $low $high]
        } else {
            set side [expr {$directions eq "vertical" ? "west" : "south"}]
            lappend lines [format "%-5s %-4s %-12s %-10s %-6s %-6s %5s %-10s %.3f to %.3f, %s in each of %d macros, first edge from the macro's %s edge" \
                $layer $net "macro $use" [join $directions /] [values $widths] [values $pitches] [join $counts /] [values $firsts] \
                $low $high [join $counts /] $macros $side]
        }
    }
    lassign [figure $layout followpins $layout_file] row_edges rails bare
    lappend lines "$rails followpins centred on $row_edges row edges, $bare row edges without one"
    foreach net {VDD VSS} {
        set others [figure $layout "grid $net other" $layout_file]
        if {[dict size $others]} {
            lappend lines "$net also holds special shapes that are not grid: [join [lmap {kind count} $others {format "%d %s" $count $kind}] ", "]"
        }
    }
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
    lappend lines [format "Driving cell of func.sdc on scan_en (%s), no derate: arrival at the port's load %.1f ps rising and %.1f ps falling" \
        [dict get $slow se_driver] [dict get $slow se_load_driven_rise] [dict get $slow se_load_driven_fall]]
    lappend lines [format "  (%.1f and %.1f ps without it), latest arrival at a scan flop's SE pin %.1f ps (%+.1f ps against the %.0f ps edge)" \
        [dict get $slow se_load_rise] [dict get $slow se_load_fall] [dict get $slow se_latest_driven] \
        [expr {[dict get $slow se_latest_driven] - [dict get $slow se_latest]}] [dict get $slow transition]]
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
    lappend lines ""

    # macros, matched with the GDS by cell, orientation and origin
    set gds_codes {R0 r0 R90 r90 R180 r180 R270 r270 MX m0 MY m90 MXR90 m45 MYR90 m135}
    set masters {}
    lappend lines "Macros in the database, lower left corner (um), and in the GDS"
    lappend lines [format "%-30s %-16s %-18s %-11s %s" instance master location orientation "in the GDS"]
    foreach macro [lsort -index 0 [figure $layout macros $layout_file]] {
        lassign $macro name master x y orient origin_x origin_y
        if {![dict exists $masters $master]} {
            set placements [figure $gds "gds_placements $master" $gds_file]
            dict set masters $master [list 0 [llength $placements] $placements]
        }
        lassign [dict get $masters $master] count gds_count unmatched
        set expected [list [dict get $gds_codes $orient] [format %.3f $origin_x] [format %.3f $origin_y]]
        set found [lsearch -exact $unmatched $expected]
        if {$found >= 0} {
            set unmatched [lreplace $unmatched $found $found]
        }
        dict set masters $master [list [incr count] $gds_count $unmatched]
        lappend lines [format "%-30s %-16s %-18s %-11s %s" [string map {\\ {}} $name] $master [format "%.3f, %.3f" $x $y] $orient \
            [expr {$found >= 0 ? "same place" : "not found"}]]
    }
    dict for {master counts} $masters {
        lassign $counts count gds_count unmatched
        lassign [figure $gds "gds_cell $master" $gds_file] shapes children
        set cell [expr {$shapes + $children ? "holds $shapes shapes and $children instances" : "holds no shape"}]
        lappend lines [format "%s: %d in the database, %d in the GDS, %d of them elsewhere, its GDS cell %s" \
            $master $count $gds_count [llength $unmatched] $cell]
    }

    set report $work/figures.txt
    set out [open $report w]
    puts $out [join $lines \n]
    close $out
    puts [join $lines \n]
    puts "integration-figures: written to $report"
} else {
    fail "unknown step '$step'"
}
