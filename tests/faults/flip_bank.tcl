# Deliberate test bug: position bank 0 turned from MY to R0 in place
# FAULT_ODB is read and FAULT_OUT written.
read_db $::env(FAULT_ODB)
set block [ord::get_db_block]

set bank ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64" && [string match {*position\[0\]*} [string map {\\ {}} [$inst getName]]]} {
        set bank $inst
    }
}
if {$bank eq ""} {
    error "position bank 0 not found"
}
# A fixed instance can't be turned, so it is released and fixed again. The
# origin of an R0 macro is its lower left corner, so the macro keeps its box.
set status [$bank getPlacementStatus]
set box [$bank getBBox]
set x [$box xMin]
set y [$box yMin]
$bank setPlacementStatus PLACED
$bank setOrient R0
$bank setLocation $x $y
$bank setPlacementStatus $status
puts "[$bank getName] now [$bank getOrient]"

write_db $::env(FAULT_OUT)
