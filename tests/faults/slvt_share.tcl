# Deliberate test bug: LVT cells swapped for their SLVT twins until SLVT
# holds 35% of the standard cells
# FAULT_ODB is read and FAULT_OUT written.
read_db $::env(FAULT_ODB)
set block [ord::get_db_block]
set db [ord::get_db]

# counted as the final check counts them
set cells {}
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    lappend cells $inst
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}
set target [expr {int(ceil(0.35 * [llength $cells]))}]

# combinational cells only, so the flops and clock gates stay as built
set swapped 0
foreach inst $cells {
    if {$slvt >= $target} break
    set master [$inst getMaster]
    if {[$master isSequential] || ![string match *_ASAP7_75t_L [$master getName]]} continue
    set twin [$db findMaster "[string range [$master getName] 0 end-1]SL"]
    if {$twin eq "NULL"} continue
    if {[$inst swapMaster $twin]} {
        incr slvt
        incr swapped
    }
}
if {$slvt < $target} {
    error "only $slvt of [llength $cells] cells could be made SLVT"
}
puts "swapped $swapped cells, SLVT now $slvt of [llength $cells]"

write_db $::env(FAULT_OUT)
