# ECO on the routed database
# Cells that the routed block still needs go in here, with the rest of the
# placement held and only the touched nets routed again.
source $::env(PROJECT_FLOW_DIR)/load.tcl
set ::clock_tree_built 1
load_stage [results 5_3_route.odb]
source $::env(FASTROUTE_TCL)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set touched {}

global_route -start_incremental
remove_fillers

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

# Only the new cells move in legalization.
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ne $buffer} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# The old wires of the touched nets end on pins that have moved to other
# nets, so they are taken out and routed again.
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

detailed_route \
    -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
    -droute_end_iter 64 \
    -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.rpt

write_db [results 5_4_eco.odb]

if {![design_is_routed]} {
    error "nets are left unrouted"
}
set in [open $::env(REPORTS_DIR)/5_4_eco_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $in]]
close $in
puts "eco: [llength $touched] nets touched, $violations routing violations left"
