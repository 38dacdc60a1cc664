# Scan flop swap
# Every DFFHQN and DFFLQN becomes the SDFH or SDFL of the same drive and
# threshold, with SE on scan_en. Until the chains are stitched after
# placement, each SI takes its own flop's QN, so the pin is driven and timed.
source $::env(PROJECT_FLOW_DIR)/load.tcl
load_stage [results 2_1_floorplan.odb]

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(L|SL)$} $master -> edge drive flavour]} {
        continue
    }
    set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavour]

    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$flop findITerm $pin] connect $net
        }
    }
    [$flop findITerm SE] connect $scan_enable
    set output [dict get $nets QN]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block ${name}_scan]
        [$flop findITerm QN] connect $output
    }
    [$flop findITerm SI] connect $output
    incr swapped
}

# flops that have no scan twin
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL)} $master]} {
        lappend kept "[$inst getName] ($master)"
    }
}
puts "scan: $swapped flops swapped, [llength $kept] left without scan"
foreach line $kept {
    puts "  not scanned: $line"
}

lassign [cell_areas] cell_area macro_area
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
puts [format "scan netlist: cells %.1f um2, macros %.1f um2, utilization %.1f%%" $cell_area $macro_area \
    [expr {100.0 * ($cell_area + $macro_area) * $dbu * $dbu / ([$core dx] * double([$core dy]))}]]

write_db [results 2_2_scan.odb]
