# Picture of the bit-slice columns on a placed or routed database, as SVG
# Registers with a site are drawn where they stand, in the colour of their
# group, over the other cells in grey. Fill, tap and decap cells are left out.
read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set scale 8.0

# colour of each group kind
set colours {
    lane/home #1f4e9e
    lane/shadow #3f7fd6
    lane/distance #7fb2ec
    lane/square #7fb2ec
    lane/pass #7fb2ec
    compactor/* #2e8b3e
    pair/cross #e07b00
    pair/skid* #f0b840
    pair/out #c0392b
    pair/fetch #8e44ad
    reuse #8e44ad
}
set legend {
    "lane home" #1f4e9e
    "lane shadow" #3f7fd6
    "lane differences, squares, pass" #7fb2ec
    "compactor" #2e8b3e
    "gather crossbar" #e07b00
    "gather skid entries" #f0b840
    "gather output" #c0392b
    "gather fetch and reuse" #8e44ad
}

proc colour_of {group} {
    set kind [regsub {^(lane|pair)[0-9]+/} $group {\1/}]
    foreach {pattern colour} $::colours {
        if {[string match $pattern $kind]} {
            return $colour
        }
    }
    error "bitslice-picture: no colour for group $group"
}

# sited registers and their groups
set groups {}
set in [open $::env(PICTURE_SITES)]
while {[gets $in line] >= 0} {
    if {[string match #* $line]} continue
    lassign $line name group
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "bitslice-picture: register $name is not in the database"
    }
    dict set groups [$inst getName] $group
}
close $in

set die [$block getDieArea]
set width [expr {[$die xMax] / $dbu * $scale}]
set height [expr {[$die yMax] / $dbu * $scale}]
set legend_height 24

proc rect {out box fill {stroke none}} {
    global dbu scale height
    set x [expr {[$box xMin] / $dbu * $scale}]
    set y [expr {$height - [$box yMax] / $dbu * $scale}]
    set w [expr {([$box xMax] - [$box xMin]) / $dbu * $scale}]
    set h [expr {([$box yMax] - [$box yMin]) / $dbu * $scale}]
    puts $out [format {<rect x="%.1f" y="%.1f" width="%.1f" height="%.1f" fill="%s" stroke="%s"/>} $x $y $w $h $fill $stroke]
}

set out [open $::env(PICTURE_SVG) w]
puts $out [format {<svg xmlns="http://www.w3.org/2000/svg" width="%.0f" height="%.0f">} $width [expr {$height + $legend_height}]]
puts $out [format {<rect x="0" y="0" width="%.0f" height="%.0f" fill="white"/>} $width [expr {$height + $legend_height}]]
rect $out [$block getCoreArea] white #808080

# macros, other cells, then the sited registers on top
set drawn 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        rect $out [$inst getBBox] #b8b8b8 #606060
    }
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    if {[dict exists $groups [$inst getName]]} continue
    rect $out [$inst getBBox] #dcdcdc
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $groups $name]} continue
    rect $out [$inst getBBox] [colour_of [dict get $groups $name]]
    incr drawn
}

set x 6
foreach {label colour} $legend {
    puts $out [format {<rect x="%d" y="%.0f" width="12" height="12" fill="%s"/>} $x [expr {$height + 6}] $colour]
    puts $out [format {<text x="%d" y="%.0f" font-family="DejaVu Sans" font-size="12">%s</text>} [expr {$x + 16}] [expr {$height + 17}] $label]
    incr x [expr {30 + 7 * [string length $label]}]
}
puts $out "</svg>"
close $out

if {$drawn != [dict size $groups]} {
    error "bitslice-picture: drew $drawn of [dict size $groups] sited registers"
}
puts "bitslice-picture: $drawn registers in [llength [lsort -unique [dict values $groups]]] groups, $::env(PICTURE_SVG)"
