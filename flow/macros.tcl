# Macro placement and keep-outs
source $::env(PROJECT_FLOW_DIR)/load.tcl
load_stage [results 2_2_scan.odb]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]

# macros by master and instance path
proc find_macro {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {[[$inst getMaster] getName] eq $master && [regexp $pattern $name]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one $master matching $pattern, found [llength $found]"
    }
    return [lindex $found 0]
}

set bank_width [expr {[[[find_macro fakeram_256x64 {position.*\[0\]}] getMaster] getWidth] / double($dbu)}]
set bank_height [expr {[[[find_macro fakeram_256x64 {position.*\[0\]}] getMaster] getHeight] / double($dbu)}]
set list_width [expr {[[[find_macro fakeram_256x128 {list_buffer0}] getMaster] getWidth] / double($dbu)}]
set list_height [expr {[[[find_macro fakeram_256x128 {list_buffer0}] getMaster] getHeight] / double($dbu)}]

# regions, west to east
set west_strip 6.0
set channel 16.0
set east_strip 20.0
set bank_pair [expr {2 * $bank_width + $channel}]
set list_pair [expr {2 * $list_width + $channel}]
set lane_array [expr {$core_width - $west_strip - $bank_pair - $list_pair - $east_strip}]
puts [format "regions: west %.2f, banks %.2f, lanes %.2f, lists %.2f, east %.2f um" \
    $west_strip $bank_pair $lane_array $list_pair $east_strip]

# Origins go on the site grid in x and on the M4 pitch in y, so the macro
# pins stay on their tracks.
proc snap {value pitch} {
    return [expr {round($value / $pitch) * $pitch}]
}
set site 0.054
set track 0.048

set bank_x0 [expr {$core_x + [snap $west_strip $site]}]
set bank_x1 [expr {$bank_x0 + [snap [expr {$bank_width + $channel}] $site]}]
# The stacked banks stand 0.96 um (20 M4 tracks) apart. Abutted, the wire to
# the lowest pin of the upper bank broke M4 spacing to the lower bank's
# outline, which detailed routing could not mend.
set bank_gap 0.96
set bank_y0 [snap [expr {$core_y + ($core_height - 2 * $bank_height - $bank_gap) / 2}] $track]
set bank_y1 [expr {$bank_y0 + $bank_height + $bank_gap}]

# Banks 0 and 1 face east and banks 2 and 3 face west, into the bank channel.
place_macro -macro_name [[find_macro fakeram_256x64 {position.*\[0\]}] getName] -location [list $bank_x0 $bank_y1] -orientation MY
place_macro -macro_name [[find_macro fakeram_256x64 {position.*\[1\]}] getName] -location [list $bank_x0 $bank_y0] -orientation MY
place_macro -macro_name [[find_macro fakeram_256x64 {position.*\[2\]}] getName] -location [list $bank_x1 $bank_y1] -orientation R0
place_macro -macro_name [[find_macro fakeram_256x64 {position.*\[3\]}] getName] -location [list $bank_x1 $bank_y0] -orientation R0

set list_x0 [expr {$core_x + [snap [expr {$west_strip + $bank_pair + $lane_array}] $site]}]
set list_x1 [expr {$list_x0 + [snap [expr {$list_width + $channel}] $site]}]
set list_y [snap [expr {$core_y + ($core_height - $list_height) / 2}] $track]

# List buffer 0 faces east and list buffer 1 west, into the list channel.
place_macro -macro_name [[find_macro fakeram_256x128 {list_buffer0}] getName] -location [list $list_x0 $list_y] -orientation MY
place_macro -macro_name [[find_macro fakeram_256x128 {list_buffer1}] getName] -location [list $list_x1 $list_y] -orientation R0

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
        set box [$inst getBBox]
        puts [format "macro %s %s at %.3f %.3f" [$inst getName] [$inst getOrient] \
            [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
    }
}

# keep-outs
# No row within 2 um of a macro. The M4 pins need room for their access
# vias, and the hold buffers on the macro inputs sit just outside this band.
cut_rows -halo_width_x 2.0 -halo_width_y 2.0

write_db [results 2_3_macros.odb]
