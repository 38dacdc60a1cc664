# Outline, rows and tracks
source $::env(PROJECT_FLOW_DIR)/load.tcl
load_stage [results 1_synth.odb]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

lassign [cell_areas] cell_area macro_area
puts [format "netlist: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]

# fixed outline, derived once from the first synthesis
set width $::env(CORE_WIDTH)
set height $::env(CORE_HEIGHT)
set margin_x 1.08
set margin_y 1.35
initialize_floorplan \
    -die_area [list 0 0 [expr {$width + 2 * $margin_x}] [expr {$height + 2 * $margin_y}]] \
    -core_area [list $margin_x $margin_y [expr {$width + $margin_x}] [expr {$height + $margin_y}]] \
    -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
puts [format "core %.3f x %.3f um, utilization %.1f%%" \
    [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] \
    [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# tie cells
foreach tie [list $::env(TIELO_CELL_AND_PORT) $::env(TIEHI_CELL_AND_PORT)] {
    lassign $tie cell port
    set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
    repair_tie_fanout -separation $::env(TIE_SEPARATION) $library/$cell/$port
}

write_db [results 2_1_floorplan.odb]
