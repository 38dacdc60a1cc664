# Deliberate test bug: one bit-slice register moved 3 um off its site
# FAULT_ODB is read, FAULT_OUT written and FAULT_SITES names the recorded sites.
read_db $::env(FAULT_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# first register with a recorded site
set in [open $::env(FAULT_SITES)]
set name ""
while {[gets $in line] >= 0} {
    if {![string match #* $line]} {
        set name [lindex $line 0]
        break
    }
}
close $in
set inst [$block findInst $name]
if {$name eq "" || $inst eq "NULL"} {
    error "no register of $::env(FAULT_SITES) found"
}

# 56 sites of 0.054 um, east unless that leaves the core
set step [expr {56 * round(0.054 * $dbu)}]
lassign [$inst getLocation] x y
if {[[$inst getBBox] xMax] + $step > [[$block getCoreArea] xMax]} {
    set step [expr {-$step}]
}

# The registers are held where the script put them, so this one is
# released for the move and held again.
set status [$inst getPlacementStatus]
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + $step}] $y
$inst setPlacementStatus $status
puts [format "moved %s by %.3f um in x" $name [expr {$step / double($dbu)}]]

write_db $::env(FAULT_OUT)
