# ECO on the routed database, in two passes
# Cells that the routed block still needs go in here, and timing is
# repaired on the extracted wires, with the rest of the placement held and
# only the touched nets routed again. The design pass adds the scan_en port
# buffer and repairs slew, and the timing pass repairs setup and hold on
# the extraction of the design pass's result.
#
# The resizer judges every net that it changes on wire load models, with
# no wire (EST-0027 after read_spef). In run 008 one pass did both: a
# slew buffer that repair_design put on a pair2_ready fanout net cost
# 45 ps once routed, which the setup repair after it could not see, and
# sign-off found the path 0.2 ps short (2.3 ps in a rerun of that ECO).
# Hence timing is repaired only once the slew buffers are routed and
# extracted.
source $::env(PROJECT_FLOW_DIR)/load.tcl
set ::clock_tree_built 1
set pass $::env(ECO_PASS)
set input [dict get {design 5_3_route timing 5_4_eco} $pass]
set output [dict get {design 5_4_eco timing 5_5_eco_timing} $pass]

# Timing repair reads the routed wires, extracted in a session of its own.
# Extracted here, the wires lost the router's patches, and the ECO's
# detailed routing then began with two million markers.
load_stage [results $input.odb] "" [results $input.spef]
source $::env(FASTROUTE_TCL)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set touched {}

# each signal net's pins and their places, and each cell's master
proc net_shapes {} {
    set shapes [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]]
        }
        dict set shapes [$net getName] [lsort $pins]
    }
    return $shapes
}
set shapes_before [net_shapes]
set masters_before [dict create]
foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental
remove_fillers

if {$pass eq "design"} {
    # scan_en port buffer
    # The trunk of the scan enable tree stands at the middle of its branches,
    # about 150 um from the pin, and the port's driver reached it at 324 ps
    # against the 320 ps slew limit (run 006). A buffer beside the pin drives
    # that wire instead.
    set port [$block findBTerm scan_en]
    set port_net [$port getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx8_ASAP7_75t_L] scan_enable_port]
    set box [$port getBBox]
    $buffer setLocation [expr {[$box xMax] + 2 * $dbu}] [$box yMin]
    $buffer setPlacementStatus PLACED
    set driven [odb::dbNet_create $block scan_enable_port_net]
    foreach iterm [$port_net getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $driven
        }
    }
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $driven
    lappend touched $port_net $driven

    # slew repair on extracted wires
    # Extraction found slew over the 320 ps limit on 54 pins of long replay
    # and gather nets (run 006), which global-route estimates had not shown.
    repair_design

    # long nets over the slew limit
    # After read_spef the resizer has no estimate of its own (EST-0027), so a
    # net that it buffers is judged on wire load models, with no wire. It sees
    # the extracted slew of a net before the repair but not the routed wire
    # after it, and in run 006 it left one gather net of 72 loads at 342 ps
    # against the 320 ps limit. Estimating placement parasitics before
    # read_spef stops repair_design with EST-0104 (inconsistent parasitics
    # state), so the tool gives no way to mix the two. Each net with a load
    # over 300 ps at either corner therefore gets a second buffer here, placed
    # among the farther half of its loads, which it then drives.
    set slow_nets [dict create]
    foreach pin [get_pins -of_objects [get_cells *] -filter "direction == input"] {
        if {[get_property $pin slew_max] <= 300.0} continue
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK"} continue
        dict set slow_nets [[$iterm getNet] getName] 1
    }
    set split_buffer [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
    foreach name [dict keys $slow_nets] {
        set net [$block findNet $name]
        lassign [[[$net getFirstOutput] getInst] getLocation] driver_x driver_y
        set loads {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            lassign [[$iterm getInst] getLocation] x y
            lappend loads [list $iterm $x $y [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]
        }
        set far [lrange [lsort -integer -index 3 $loads] [expr {[llength $loads] / 2}] end]
        set x 0
        set y 0
        foreach load $far {
            incr x [lindex $load 1]
            incr y [lindex $load 2]
        }
        set split_name "[string map {/ _} $name]_split"
        set split_cell [odb::dbInst_create $block $split_buffer $split_name]
        $split_cell setLocation [expr {$x / [llength $far]}] [expr {$y / [llength $far]}]
        $split_cell setPlacementStatus PLACED
        set far_net [odb::dbNet_create $block ${split_name}_net]
        foreach load $far {
            [lindex $load 0] disconnect
            [lindex $load 0] connect $far_net
        }
        [$split_cell findITerm A] connect $net
        [$split_cell findITerm Y] connect $far_net
        puts "eco: $name, [llength $loads] loads, the farther [llength $far] moved behind $split_name"
    }
    puts "eco: [dict size $slow_nets] nets split for slew"
} else {
    # setup and hold repair on extracted wires
    # Setup gets the clock-tree stage's 10 ps margin, for the nets that are
    # routed again after it. Hold is repaired after setup, with the delay
    # cells free. Its 10 ps margin leaves room for flat timing at the chip
    # level, where a block's own hold paths read a few ps worse than alone
    # (run 010 left +1.9 ps at FF after a 5 ps margin here).
    repair_timing -setup -setup_margin 10 -skip_last_gasp -max_iterations 300
    unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
    repair_timing -hold -hold_margin 10 -max_buffer_percent 2
}

# Only new and resized cells move in legalization.
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $masters_before $name]} continue
    if {[dict get $masters_before $name] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend held $inst
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Every net whose pins changed or moved is taken off its old wires and
# routed again.
set shapes_after [net_shapes]
dict for {name pins} $shapes_after {
    if {[dict exists $shapes_before $name] && [dict get $shapes_before $name] eq $pins} continue
    set net [$block findNet $name]
    if {$net ni $touched} {
        lappend touched $net
    }
}
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_$output.rpt

detailed_route \
    -output_drc $::env(REPORTS_DIR)/${output}_drc.rpt \
    -droute_end_iter 64 \
    -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/${output}_antennas.rpt

write_db [results $output.odb]

if {![design_is_routed]} {
    error "nets are left unrouted"
}
set in [open $::env(REPORTS_DIR)/${output}_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $in]]
close $in
puts "eco: $pass pass, [llength $touched] nets touched, $violations routing violations left"
