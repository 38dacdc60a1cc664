# Deliberate test bug: the scan inputs of links 10 and 20 of chain 0 trade
# nets, so chain 0 loses ten flops, which shift round a loop of their own
# FAULT_ODB is read, FAULT_OUT written and FAULT_CHAINS names the chain list.
read_db $::env(FAULT_ODB)
set block [ord::get_db_block]

# The chain list is plain text, and instance names hold backslashes.
set first ""
set in [open $::env(FAULT_CHAINS)]
while {[gets $in line] >= 0} {
    set fields [regexp -all -inline {\S+} $line]
    if {[lindex $fields 0] eq "0"} {
        set first [lindex $fields 3]
    }
}
close $in
set inst [$block findInst $first]
if {$first eq "" || $inst eq "NULL"} {
    error "first flop '$first' of chain 0 not found"
}

# next flop of the chain, through any buffers that repair put on the way
proc next_flop {inst} {
    set nets [list [[$inst findITerm QN] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set sink [$iterm getInst]
            set master [[$sink getMaster] getName]
            if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                return $sink
            }
            if {[regexp {^(BUF|HB)} $master]} {
                lappend nets [[$sink findITerm Y] getNet]
            }
        }
    }
    return ""
}

set links [list $inst]
while {[llength $links] < 21} {
    set inst [next_flop $inst]
    if {$inst eq ""} {
        error "chain 0 ends after [llength $links] flops"
    }
    lappend links $inst
}

set early [[lindex $links 10] findITerm SI]
set late [[lindex $links 20] findITerm SI]
set early_net [$early getNet]
set late_net [$late getNet]
$early disconnect
$late disconnect
$early connect $late_net
$late connect $early_net
puts "swapped the scan inputs of [[lindex $links 10] getName] and [[lindex $links 20] getName]"

write_db $::env(FAULT_OUT)
