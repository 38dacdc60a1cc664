# Electrical and timing repair after global placement
source $::env(PROJECT_FLOW_DIR)/load.tcl
load_stage [results 3_2_global_place.odb]
source $::env(FASTROUTE_TCL)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The bit-slice registers stay fixed, so the legalizer moves other cells
# around them. Their columns are wide enough for the largest scan flop, so
# a resized register still fits its site.
set sliced {}
set in [open [results bitslice_sites.txt]]
while {[gets $in line] >= 0} {
    if {[string match #* $line]} continue
    lappend sliced [$block findInst [lindex $line 0]]
}
close $in

# port buffers
# Every signal port gets a buffer of its own, so that the top sees one
# known load or driver at each pin. scan_en is held by case analysis, which
# buffer_ports skips, and gets its tree in the clock-tree stage.
buffer_ports -inputs -outputs

estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement

puts "after repair_design"
report_worst_slack -max -digits 1
report_tns -max -digits 1

repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_last_gasp
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

# figures
set resized 0
foreach inst $sliced {
    if {![string match SDFHx1_* [[$inst getMaster] getName]]} {
        incr resized
    }
}
puts "bitslice: $resized of [llength $sliced] registers resized"
proc count_cells {} {
    set cells 0
    set slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[$inst getMaster] eq "NULL" || [[$inst getMaster] isBlock]} continue
        if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
        incr cells
        if {[string match *_ASAP7_75t_SL $master]} {
            incr slvt
        }
    }
    return [list $cells $slvt]
}
lassign [count_cells] cells slvt
lassign [cell_areas] cell_area macro_area
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
puts [format "placed: %d cells (taps and fill left out), %.1f%% SLVT, cells %.1f um2, macros %.1f um2, utilization %.1f%%" \
    $cells [expr {100.0 * $slvt / $cells}] $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

puts "after repair_timing"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -corner slow -group_path_count 5 -fields {fanout cap slew} -digits 1

report_units

write_db [results 3_3_repair.odb]
