# Deliberate test bug: the clock-to-output table of fill_ready in a Liberty
# model is scaled by 1.2.
# The model file is rewritten in place.
set model [lindex $argv 0]
set in [open $model]
set text [read $in]
close $in

set pin [string first {pin("fill_ready")} $text]
set table [string first {cell_rise(} $text $pin]
set values [string first {values("} $text $table]
set end [string first {");} $text $values]
if {$pin < 0 || $table < 0 || $values < 0 || $end < 0} {
    puts "scale_model_table: no cell_rise table of fill_ready in $model"
    exit 1
}
set first [expr {$values + [string length {values("}]}]
set scaled {}
foreach value [split [string range $text $first [expr {$end - 1}]] ,] {
    lappend scaled [format %.5f [expr {1.2 * [string trim $value]}]]
}
set text [string replace $text $first [expr {$end - 1}] [join $scaled ,]]

set out [open $model w]
puts -nonewline $out $text
close $out
puts "scale_model_table: fill_ready cell_rise scaled by 1.2 in $model"
