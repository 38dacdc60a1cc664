# Floorplan and scan check of a placed database against the plan
# Usage: CHECK_ODB=path openroad -exit check_floorplan.tcl, in the flow's
# environment (make check-floorplan).

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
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

proc um {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

proc near {value target tolerance} {
    return [expr {abs($value - $target) <= $tolerance}]
}

set core [$block getCoreArea]
set die [$block getDieArea]
set core_x [um [$core xMin]]
set core_y [um [$core yMin]]
set core_width [um [$core dx]]
set core_height [um [$core dy]]

# outline and utilization
check [near [expr {$core_width / $core_height}] 1.4 0.01] \
    [format "core %.3f x %.3f um, aspect %.3f (1.4)" $core_width $core_height [expr {$core_width / $core_height}]]
check [expr {[near $core_width $::env(CORE_WIDTH) 0.001] && [near $core_height $::env(CORE_HEIGHT) 0.001]}] \
    "core matches CORE_WIDTH and CORE_HEIGHT ($::env(CORE_WIDTH) x $::env(CORE_HEIGHT))"

set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
check [near $utilization 56.0 2.0] [format "utilization %.1f%% (56 +- 2)" $utilization]

# macros: banks 0 and 1 west of the bank channel facing east, banks 2 and 3
# east of it facing west, list buffer 0 facing east and 1 facing west
set expected {
    {fakeram_256x64  {position\[0\]} MY bank_west  north}
    {fakeram_256x64  {position\[1\]} MY bank_west  south}
    {fakeram_256x64  {position\[2\]} R0 bank_east  north}
    {fakeram_256x64  {position\[3\]} R0 bank_east  south}
    {fakeram_256x128 {list_buffer0}  MY list_west  middle}
    {fakeram_256x128 {list_buffer1}  R0 list_east  middle}
}
set macro_width 16.72
set channel 16.0
set column_x [dict create \
    bank_west [expr {$core_x + 6.0}] \
    bank_east [expr {$core_x + 6.0 + $macro_width + $channel}] \
    list_west [expr {$core_x + $core_width - 20.0 - 2 * $macro_width - $channel}] \
    list_east [expr {$core_x + $core_width - 20.0 - $macro_width}]]
check [expr {[llength $macros] == 6}] "[llength $macros] macros (6)"
foreach entry $expected {
    lassign $entry master pattern orient column stack
    set found {}
    foreach inst $macros {
        if {[[$inst getMaster] getName] eq $master && [regexp $pattern [string map {\\ {}} [$inst getName]]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        check 0 "one $master matching $pattern"
        continue
    }
    set inst [lindex $found 0]
    set box [$inst getBBox]
    set x [um [$box xMin]]
    set y0 [um [$box yMin]]
    set y1 [um [$box yMax]]
    set centre [expr {$core_y + $core_height / 2}]
    switch $stack {
        north {set y_ok [near $y0 [expr {$centre + 0.48}] 0.2]}
        south {set y_ok [near $y1 [expr {$centre - 0.48}] 0.2]}
        middle {set y_ok [near [expr {($y0 + $y1) / 2}] $centre 0.2]}
    }
    check [expr {[$inst getOrient] eq $orient}] "[$inst getName] orientation [$inst getOrient] ($orient)"
    check [near $x [dict get $column_x $column] 0.06] [format "%s origin x %.3f (%.3f)" [$inst getName] $x [dict get $column_x $column]]
    check $y_ok [format "%s spans y %.3f to %.3f, %s of the core centre %.3f (banks 0.96 um apart)" [$inst getName] $y0 $y1 $stack $centre]
    check [expr {[$inst getPlacementStatus] in {FIRM FIXED LOCKED}}] "[$inst getName] is fixed"
    check [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}] \
        "[$inst getName] lies inside the core"
}

# keep-outs: no row and no standard cell within 2 um of a macro
set halo [expr {int(round(1.99 * $dbu))}]
set row_hits 0
set cell_hits 0
foreach inst $macros {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    foreach row [$block getRows] {
        set rbox [$row getBBox]
        if {[$rbox xMin] < $x1 && [$rbox xMax] > $x0 && [$rbox yMin] < $y1 && [$rbox yMax] > $y0} {
            incr row_hits
        }
    }
}
# Cells are held to the keep-out once they are legalized. Global placement
# leaves them off the rows, where only the rows above hold them out.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set legalized 1
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    if {([lindex [$inst getLocation] 1] - [$core yMin]) % $row_height != 0} {
        set legalized 0
        break
    }
}
foreach inst [expr {$legalized ? [$block getInsts] : {}}] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set cbox [$inst getBBox]
    foreach macro $macros {
        set box [$macro getBBox]
        if {[$cbox xMin] < [$box xMax] + $halo && [$cbox xMax] > [$box xMin] - $halo &&
            [$cbox yMin] < [$box yMax] + $halo && [$cbox yMax] > [$box yMin] - $halo} {
            incr cell_hits
        }
    }
}
check [expr {$row_hits == 0}] "$row_hits rows inside the 2 um keep-out of a macro"
if {$legalized} {
    check [expr {$cell_hits == 0}] "$cell_hits standard cells inside the 2 um keep-out of a macro"
} else {
    puts "note: cells are not legalized yet, so only the rows are held to the keep-out"
}

# pin sides and the order of the pair lanes
set west {^(fill_|reg_|clk$|cfg_clk$|rst_n$|cfg_rst_n$|scan_)}
set east {^pair[0-3]_}
set misplaced {}
set lane_span {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [$bterm getBBox]
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend misplaced "$name (unplaced)"
        continue
    }
    if {[regexp $west $name]} {
        if {[$box xMin] != [$die xMin]} {
            lappend misplaced "$name (not west)"
        }
    } elseif {[regexp $east $name]} {
        if {[$box xMax] != [$die xMax]} {
            lappend misplaced "$name (not east)"
        }
        regexp {^pair([0-3])_} $name -> lane
        set y [$box yMin]
        if {[dict exists $lane_span $lane]} {
            lassign [dict get $lane_span $lane] low high
            dict set lane_span $lane [list [expr {min($low, $y)}] [expr {max($high, $y)}]]
        } else {
            dict set lane_span $lane [list $y $y]
        }
    } else {
        lappend misplaced "$name (no side assigned)"
    }
}
check [expr {[llength $misplaced] == 0}] "pin sides ([llength $misplaced] wrong: [lrange $misplaced 0 9])"
set ordered [expr {[dict size $lane_span] == 4}]
for {set lane 0} {$ordered && $lane < 3} {incr lane} {
    set lower [lindex [dict get $lane_span $lane] 0]
    set upper [lindex [dict get $lane_span [expr {$lane + 1}]] 1]
    if {$lower <= $upper} {
        set ordered 0
    }
}
check $ordered "pair lanes 0 to 3 run north to south on the east edge, each lane's pins together"

# routing layers and supply pins
check [expr {$::env(MIN_ROUTING_LAYER) eq "M2" && $::env(MAX_ROUTING_LAYER) eq "M7"}] \
    "signal routing layers $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER) (M2 to M7)"
set tech [[ord::get_db] getTech]
set high_wires 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [$wire getShapes] {
        if {[$shape isVia]} continue
        set level [[$shape getTechLayer] getRoutingLevel]
        if {$level < 2 || $level > 7} {
            incr high_wires
        }
    }
}
check [expr {$high_wires == 0}] "$high_wires signal wire shapes outside M2 to M7"
set signal_pins_high 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set level [[$box getTechLayer] getRoutingLevel]
            if {$level < 2 || $level > 7} {
                incr signal_pins_high
            }
        }
    }
}
check [expr {$signal_pins_high == 0}] "$signal_pins_high signal pin shapes outside M2 to M7"
foreach supply {VDD VSS} {
    set net [$block findNet $supply]
    set layers {}
    if {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            foreach pin [$bterm getBPins] {
                foreach box [$pin getBoxes] {
                    lappend layers [[$box getTechLayer] getName]
                }
            }
        }
    }
    check [expr {[llength $layers] > 0 && [llength [lsort -unique $layers]] == 1 && [lindex $layers 0] eq "M9"}] \
        "$supply pins on [lsort -unique $layers] (M9)"
}

# supplies of every cell
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr unconnected
        }
    }
}
check [expr {$unconnected == 0}] "$unconnected supply pins of cells and macros unconnected"

# scan: every flop a scan flop on scan_en, except the reset synchronizers
set scan_enable [[$block findBTerm scan_en] getNet]
set plain {}
set loose 0
set flops 0
set slvt 0
set cells 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(TAPCELL|FILLER|DECAP)} $master] && ![[$inst getMaster] isBlock]} {
        incr cells
        if {[string match *_ASAP7_75t_SL $master]} {
            incr slvt
        }
    }
    if {[string match SDF* $master]} {
        incr flops
        if {[[$inst findITerm SE] getNet] ne $scan_enable} {
            incr loose
        }
    } elseif {[regexp {^(DFF|DHL|DLL)} $master] && ![regexp {reset_sync/} [$inst getName]]} {
        lappend plain [$inst getName]
    }
}
check [expr {[llength $plain] == 0}] "[llength $plain] flops without scan outside the reset synchronizers [lrange $plain 0 4]"
check [expr {$loose == 0}] "$loose of $flops scan flops with SE off scan_en"

# density by region, west to east, with the region edges taken from the macros
set bank_west 1e9
set bank_east -1e9
set list_west 1e9
set list_east -1e9
foreach inst $macros {
    set box [$inst getBBox]
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
        set bank_west [expr {min($bank_west, [um [$box xMin]])}]
        set bank_east [expr {max($bank_east, [um [$box xMax]])}]
    } else {
        set list_west [expr {min($list_west, [um [$box xMin]])}]
        set list_east [expr {max($list_east, [um [$box xMax]])}]
    }
}
set edges [list $core_x $bank_west $bank_east $list_west $list_east [expr {$core_x + $core_width}]]
set names {west bank_pair lane_array list_pair east}
set used [lrepeat 5 0.0]
set blocked [lrepeat 5 0.0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    set middle [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
    for {set region 0} {$region < 5} {incr region} {
        if {$middle >= [lindex $edges $region] && $middle < [lindex $edges [expr {$region + 1}]]} {
            set area [expr {[um [$box getDX]] * [um [$box getDY]]}]
            if {[$master isBlock]} {
                lset blocked $region [expr {[lindex $blocked $region] + $area}]
            } elseif {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
                lset used $region [expr {[lindex $used $region] + $area}]
            }
            break
        }
    }
}
for {set region 0} {$region < 5} {incr region} {
    set width [expr {[lindex $edges [expr {$region + 1}]] - [lindex $edges $region]}]
    set free [expr {$width * $core_height - [lindex $blocked $region]}]
    set density [expr {$free > 0 ? 100.0 * [lindex $used $region] / $free : 0.0}]
    check [expr {$width > 0 && $density <= 90.0}] [format "%s region %.2f um wide, cell density %.1f%% of its free area (90%% at most)" \
        [lindex $names $region] $width $density]
}

# settings
check [expr {[lindex $::env(ASAP7_USE_VT) 0] eq "LVT"}] "first threshold flavour $::env(ASAP7_USE_VT) (LVT)"
check [expr {100.0 * $slvt / $cells <= 28.0}] [format "SLVT %.1f%% of %d cells (28%% at most)" [expr {100.0 * $slvt / $cells}] $cells]
check [expr {"DFFHQx4_*" in $::env(DONT_USE_CELLS)}] "DFFHQx4 barred"
check [expr {$::env(CORNERS) eq "slow fast"}] "corners $::env(CORNERS) (slow fast)"

puts "floorplan check: $checks checks, $failures failed"
if {$failures} {
    exit 1
}
