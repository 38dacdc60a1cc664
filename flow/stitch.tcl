# Scan chain stitching by placement
source $::env(PROJECT_FLOW_DIR)/load.tcl
load_stage [results 3_3_repair.odb]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# clock port behind a net, through buffers and clock gates
set roots [dict create]
proc clock_root {net} {
    global roots
    if {[dict exists $roots $net]} {
        return [dict get $roots $net]
    }
    set root ""
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set root [$bterm getName]
        }
    }
    foreach iterm [$net getITerms] {
        if {$root ne "" || ![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set input [$inst findITerm CLK]
        } elseif {[string match BUF* $master]} {
            set input [$inst findITerm A]
        } else {
            error "clock of [$net getName] comes from [$inst getName] ($master)"
        }
        set root [clock_root [$input getNet]]
    }
    dict set roots $net $root
    return $root
}

# scan flops by domain
set domains [dict create clk {} cfg_clk {}]
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {![dict exists $domains $root]} {
        error "scan flop [$inst getName] is clocked from '$root'"
    }
    dict lappend domains $root $inst
}

# Order a group of flops as a loop that starts and ends at its west end: the
# south half runs east and the north half comes back west, each half in
# columns 3 um wide, up and down in turn.
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc loop_order {flops} {
    global dbu
    set column_width [expr {3 * $dbu}]
    set keyed {}
    foreach inst $flops {
        lassign [centre $inst] x y
        lappend keyed [list $inst $x $y]
    }
    set keyed [lsort -integer -index 2 $keyed]
    set half [expr {[llength $keyed] / 2}]
    set order {}
    foreach part [list [lrange $keyed 0 [expr {$half - 1}]] [lrange $keyed $half end]] direction {increasing decreasing} {
        set columns [dict create]
        foreach entry $part {
            dict lappend columns [expr {[lindex $entry 1] / $column_width}] $entry
        }
        foreach column [lsort -integer -$direction [dict keys $columns]] {
            set vertical [expr {$column % 2 ? "decreasing" : "increasing"}]
            foreach entry [lsort -integer -$vertical -index 2 [dict get $columns $column]] {
                lappend order [lindex $entry 0]
            }
        }
    }
    return $order
}

# A chain that ends on a synchronizer's first stage fails the crossing
# check, so such a flop trades places with the one before it.
proc first_stage {inst} {
    return [string match */*_sync/capture* [$inst getName]]
}

# chains 0 to 15 take bands of the clk flops from south to north
set main_chains 16
set main [lsort -integer -index 1 [lmap inst [dict get $domains clk] {list $inst [lindex [centre $inst] 1]}]]
set total [llength $main]
set chains {}
for {set chain 0} {$chain < $main_chains} {incr chain} {
    set first [expr {$chain * $total / $main_chains}]
    set last [expr {($chain + 1) * $total / $main_chains - 1}]
    lappend chains [loop_order [lmap entry [lrange $main $first $last] {lindex $entry 0}]]
}

# chain 16 on cfg_clk
lappend chains [loop_order [dict get $domains cfg_clk]]

# stitch
proc stitch {chain flops} {
    global block dbu
    if {[first_stage [lindex $flops end]]} {
        set flops [lreplace $flops end-1 end [lindex $flops end] [lindex $flops end-1]]
    }
    if {[first_stage [lindex $flops end]]} {
        error "chain $chain ends on the synchronizer stage [[lindex $flops end] getName]"
    }

    # Each scan_in port gets a buffer of its own, as every other port does.
    set port [$block findBTerm "scan_in\[$chain\]"]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_in_${chain}_buffer"]
    set box [$port getBBox]
    $buffer setLocation [expr {[$box xMax] + 2 * $dbu}] [$box yMin]
    $buffer setPlacementStatus PLACED
    set previous [odb::dbNet_create $block "scan_in_${chain}_buffered"]
    [$buffer findITerm A] connect [$port getNet]
    [$buffer findITerm Y] connect $previous
    foreach flop $flops {
        set scan_input [$flop findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [[$flop findITerm QN] getNet]
    }

    # The RTL ties scan_out low through the port's output buffer. The buffer
    # stays and takes the last QN in place of the tie cell.
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set buffer {}
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set buffer [$iterm getInst]
        }
    }
    if {$buffer eq ""} {
        error "scan_out\[$chain\] has no driving buffer"
    }
    set buffer_input [$buffer findITerm A]
    set tie_net [$buffer_input getNet]
    $buffer_input disconnect
    $buffer_input connect $previous
    if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
        set loads 0
        set ties {}
        foreach iterm [$tie_net getITerms] {
            if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
                lappend ties [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads == 0} {
            foreach tie $ties {
                odb::dbInst_destroy $tie
            }
            odb::dbNet_destroy $tie_net
        }
    }
    return $flops
}

set stitched {}
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    lappend stitched [stitch $chain [lindex $chains $chain]]
}

# The scan ports sit together at the south end of the west edge, so the
# ends of the northern chains need buffers on the way to them.
source $::env(FASTROUTE_TCL)
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
global_connect

# report
set out [open [results scan_chains.txt] w]
puts $out "# chain clock length first last"
puts [format "%-5s %-8s %6s %9s  %s" chain clock length wire_um "first / last"]
set longest 0
set shortest $total
for {set chain 0} {$chain < [llength $stitched]} {incr chain} {
    set flops [lindex $stitched $chain]
    set clock [expr {$chain < $main_chains ? "clk" : "cfg_clk"}]
    set wire 0
    for {set i 1} {$i < [llength $flops]} {incr i} {
        lassign [centre [lindex $flops [expr {$i - 1}]]] x0 y0
        lassign [centre [lindex $flops $i]] x1 y1
        incr wire [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    set first [[lindex $flops 0] getName]
    set last [[lindex $flops end] getName]
    puts [format "%-5d %-8s %6d %9.1f  %s / %s" $chain $clock [llength $flops] [expr {double($wire) / $dbu}] $first $last]
    puts $out "$chain $clock [llength $flops] $first $last"
    if {$chain < $main_chains} {
        set longest [expr {max($longest, [llength $flops])}]
        set shortest [expr {min($shortest, [llength $flops])}]
    }
}
close $out
set flops [expr {$total + [llength [dict get $domains cfg_clk]]}]
puts "scan: $flops flops on [llength $stitched] chains, clk chains $shortest to $longest long"

if {$longest - $shortest > 1} {
    error "clk chains differ by more than one flop"
}

write_db [results 3_4_stitch.odb]
