# Extraction rules of one corner: tclsh flow/lib/handoff_rules.tcl NOMINAL
#   KIT_NOMINAL KIT_CORNER OUT
#
# The kit's minimum and maximum rules come with a nominal set of their own,
# which read 2.5 times the wire capacitance of the calibrated nominal rules
# on the routed tile. We keep the calibrated tables and scale each entry by
# the kit's ratio of corner to nominal at the same place, since the files
# share their layout line for line.

lassign $argv nominal kit_nominal kit_corner out

proc lines {path} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    return [split $text \n]
}
set nominal_lines [lines $nominal]
set kit_nominal_lines [lines $kit_nominal]
set kit_corner_lines [lines $kit_corner]
if {[llength $nominal_lines] != [llength $kit_nominal_lines] || [llength $nominal_lines] != [llength $kit_corner_lines]} {
    puts stderr "rules: $nominal, $kit_nominal and $kit_corner differ in length"
    exit 1
}

set result {}
set scaled 0
foreach line $nominal_lines base $kit_nominal_lines corner $kit_corner_lines {
    if {![regexp {^[-0-9.eE+ \t]+$} $line] || [string trim $line] eq ""} {
        if {$line ne $base || $line ne $corner} {
            puts stderr "rules: the files part at \"$line\""
            exit 1
        }
        lappend result $line
        continue
    }
    set values {}
    foreach value $line base_value $base corner_value $corner {
        if {$base_value eq "" || $corner_value eq ""} {
            puts stderr "rules: rows differ at \"$line\""
            exit 1
        }
        if {$base_value == 0 || $corner_value == $base_value} {
            lappend values $value
        } else {
            lappend values [format %.6g [expr {$value * $corner_value / $base_value}]]
            incr scaled
        }
    }
    lappend result [join $values " "]
}

file mkdir [file dirname $out]
set handle [open $out w]
puts -nonewline $handle [join $result \n]
close $handle
puts "rules: $out, $scaled entries scaled by [file tail $kit_corner] against [file tail $kit_nominal]"
