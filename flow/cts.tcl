# Clock trees, scan enable tree and timing repair with propagated clocks
source $::env(PROJECT_FLOW_DIR)/load.tcl
load_stage [results 3_4_stitch.odb]
source $::env(FASTROUTE_TCL)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# wire models
# The platform's clock estimate is 51 ohm/um, while the trunks are built on
# M5 at 19. Signal wires are mostly short M2 and M3 runs between the columns.
set_wire_rc -clock -layer M5
set_wire_rc -signal -layer M3

# scan enable tree
# scan_en is held by case analysis in both modes, so repair_design and
# buffer_ports leave its 7,700 loads on the port. The tree is built here in
# three levels by region: leaves in 10 um squares, then branches in 45 um
# squares, then one trunk buffer. A square holds up to 110 flops where the
# bit-slice columns stand, which gave 418 ps of slew on a BUFx4f against the
# 320 ps limit, so a square's loads are split, column by column, into leaves
# of at most 32.
proc buffer_by_region {net master size limit level} {
    global block dbu
    set bins [dict create]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        dict lappend bins "[expr {$x / ($size * $dbu)}] [expr {$y / ($size * $dbu)}]" [list $iterm $x $y]
    }
    set groups {}
    dict for {bin loads} $bins {
        set loads [lsort -integer -index 1 [lsort -integer -index 2 $loads]]
        set count [expr {([llength $loads] + $limit - 1) / $limit}]
        set per_group [expr {([llength $loads] + $count - 1) / $count}]
        for {set first 0} {$first < [llength $loads]} {incr first $per_group} {
            lappend groups [lrange $loads $first [expr {$first + $per_group - 1}]]
        }
    }
    set index 0
    foreach loads $groups {
        set x 0
        set y 0
        foreach load $loads {
            incr x [lindex $load 1]
            incr y [lindex $load 2]
        }
        set n [llength $loads]
        set name scan_enable_${level}_$index
        set buffer [odb::dbInst_create $block $master $name]
        $buffer setLocation [expr {$x / $n}] [expr {$y / $n}]
        $buffer setPlacementStatus PLACED
        set branch [odb::dbNet_create $block ${name}_net]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $branch
        foreach load $loads {
            set iterm [lindex $load 0]
            $iterm disconnect
            $iterm connect $branch
        }
        incr index
    }
    return $index
}

set scan_enable [[$block findBTerm scan_en] getNet]
set leaves [buffer_by_region $scan_enable [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L] 10 32 leaf]
set branches [buffer_by_region $scan_enable [[ord::get_db] findMaster BUFx8_ASAP7_75t_L] 45 32 branch]
set trunk [buffer_by_region $scan_enable [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] 400 32 trunk]
puts "scan_en: $leaves leaf, $branches branch and $trunk trunk buffers"
detailed_placement

# SRAM clock pins
# The tree builder puts macros on a tree of their own and clocks them well
# ahead of the registers around them. Their pins leave the clock net here and
# join the register tree afterwards.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    lappend macro_clocks [list $pin [$pin getNet]]
    $pin disconnect
}

# clock trees
clock_tree_synthesis \
    -root_buf BUFx24_ASAP7_75t_L \
    -buf_list {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable \
    -sink_clustering_size 20 \
    -sink_clustering_max_diameter 30 \
    -balance_levels \
    -repair_clock_nets

# leaf nets of the ungated tree below a clock net, through buffers only
proc ungated_leaves {net} {
    set leaves {}
    set registers 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[string match BUF* [$master getName]]} {
            set output [[[$iterm getInst] findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend leaves {*}[ungated_leaves $output]
            }
        } elseif {[string match *DFF* [$master getName]] || [string match SDF* [$master getName]]} {
            incr registers
        }
    }
    if {$registers} {
        lappend leaves $net
    }
    return $leaves
}

proc distance {iterm net} {
    set from [$iterm getBBox]
    set to [[[$net getFirstOutput] getInst] getBBox]
    return [expr {abs([$from xMin] - [$to xMin]) + abs([$from yMin] - [$to yMin])}]
}

# net feeding the buffer that drives a net, or the net itself at the root
proc net_above {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        return $net
    }
    return [[[$driver getInst] findITerm A] getNet]
}

# Hung on a leaf net, a macro's clock pin and its wire slowed that leaf by
# 90 ps and gave 120 ps of slew, which the list buffer read paths lost. Each
# macro gets its own buffer beside the pin instead, fed from a net above the
# nearest leaf, so that it is clocked ahead of the registers around it. That
# time goes to the read paths and to the hold of the macro inputs, while the
# write paths into the macros keep over 50 ps.
#
# A bank is fed two levels above its leaf, about one tree level (30 ps)
# early. A list buffer is fed three levels above, because its read path into
# the replay queue binds. Fed two levels above, list buffer 0 was still
# clocked 32 ps after the queue registers, which missed by 11.9 ps after
# routing (run 005).
set sram_buffer [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
foreach entry $macro_clocks {
    lassign $entry pin root
    set nearest ""
    foreach leaf [ungated_leaves $root] {
        set length [distance $pin $leaf]
        if {$nearest eq "" || $length < $best} {
            set nearest $leaf
            set best $length
        }
    }
    set parent [net_above [net_above $nearest]]
    if {[[[$pin getInst] getMaster] getName] eq "fakeram_256x128"} {
        set parent [net_above $parent]
    }
    set name "[[$pin getInst] getName]_clock"
    set buffer [odb::dbInst_create $block $sram_buffer $name]
    set box [$pin getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    set branch [odb::dbNet_create $block ${name}_net]
    $branch setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $branch
    $pin connect $branch
    puts "[[$pin getInst] getName] clk from [$parent getName] through $name"
}

detailed_placement
estimate_parasitics -placement

# Port budgets count from the mean clock arrival, so the constraints are
# read again with propagated clocks.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC_FILE)
estimate_parasitics -placement

puts "after the clock trees"
report_clock_skew -setup -digits 1
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1

# setup repair
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_last_gasp -max_iterations 300 -verbose
detailed_placement

# hold repair
# Every corner is checked, and the fast one binds. The SRAM inputs want
# about 50 ps of hold, and the scan links from QN to SI have no logic at all,
# so those two take nearly every buffer.
# The delay cells take the place of strings of BUFx2 on the scan links,
# which took 7,200 of the 9,000 hold buffers without them. They are barred
# in synthesis with the rest of the xp cells.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 20 -verbose
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

write_db [results 4_1_cts.odb]

# figures
source $::env(PROJECT_FLOW_DIR)/figures.tcl
report_cells
report_clocks

puts "after repair"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_slack_without_scan_ports
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -corner fast -group_path_count 3 -digits 1
report_units
