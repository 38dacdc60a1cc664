# Deliberate test bug: the arc from rst_n to fill_ready is taken out of a
# Liberty model.
# The model file is rewritten in place.
set model [lindex $argv 0]
set in [open $model]
set text [read $in]
close $in

set pin [string first {pin("fill_ready")} $text]
set related [string first {related_pin : "rst_n";} $text $pin]
set start [string last {timing()} $text $related]
set next [string first {timing()} $text $related]
set end [string first "\n    \}" $text $related]
if {$pin < 0 || $related < 0 || $start < $pin || $end < 0} {
    puts "drop_reset_arc: no arc from rst_n to fill_ready in $model"
    exit 1
}
if {$next >= 0 && $next < $end} {
    set end $next
}
set text [string replace $text $start [expr {$end - 1}]]

set out [open $model w]
puts -nonewline $out $text
close $out
puts "drop_reset_arc: the arc from rst_n to fill_ready taken out of $model"
