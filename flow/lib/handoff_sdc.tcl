# Stand-alone constraints of the top for one mode and corner

set mode $::env(MODE)
set corner $::env(CORNER)
set source_sdc $::env(SDC)
set target_sdc $::env(OUT)

# Layout as sign-off timed it: its netlist and parasitics, the tiles and SRAMs
# by their models
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(LAYOUT)
read_spef $::env(PARASITICS)

# Project constraints behind the built tree
set ::clock_tree_built 1
read_sdc $source_sdc
set_propagated_clock [all_clocks]

# Reference register of the port budgets, as the constraints chose it while
# they were read. Asked again now, with the derates set, at_mean_arrival can
# name another register, so it is taken from the constraints as written.
set handle [open $source_sdc]
set lines [split [read -nonewline $handle] \n]
close $handle
set clock ""
foreach line $lines {
    if {[regexp {^set outside \[at_mean_arrival (\S+)\]$} $line -> clock]} {
        break
    }
}
if {$clock eq ""} {
    error "$source_sdc: no port budget against at_mean_arrival"
}
write_sdc $target_sdc.effective
set handle [open $target_sdc.effective]
set references [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} [read $handle]]]
close $handle
file delete $target_sdc.effective
if {[llength $references] != 1} {
    error "$source_sdc: [llength $references] reference pins of the port delays, one wanted: $references"
}
regexp {\{([^\}]+)\}} [lindex $references 0] -> reference_name
set reference [get_pins $reference_name]
with_output_to_variable text [list report_arrival -digits 6 $reference]
if {![regexp -line "^\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late] || $late eq "---"} {
    error "no rising arrival of $clock at $reference_name: $text"
}
puts [format "%s %s: reference %s, %s arrival %.6f early, %.6f late" $mode $corner $reference_name $clock $early $late]

# The budgets count from the reference register's clock arrival, which the
# timer takes late in max paths and early in min paths, for inputs and
# outputs alike. So the arrival is added to an input delay and taken from an
# output delay, late for -max and early for -min.
set result {}
set rewritten 0
foreach line $lines {
    if {$line eq "source /opt/signoff/sdc.tcl"} {
        continue
    }
    if {[regexp {^set outside \[at_mean_arrival} $line]} {
        lappend result "# Arrival of $clock at the port register nearest the mean arrival,"
        lappend result "# $reference_name, from the routed layout"
        lappend result "# and its sign-off parasitics"
        lappend result [format "set late_arrival %.6f" $late]
        lappend result [format "set early_arrival %.6f" $early]
        continue
    }
    if {![string match {*$outside*} $line]} {
        lappend result $line
        continue
    }
    if {![regexp {^(set_input_delay|set_output_delay) \{\*\}\$outside (?:-(max|min) )?(\[expr \{[^\]]*\}\]|[-0-9.]+) (.+)$} \
            $line -> command side value objects]} {
        error "$source_sdc: no rule to write \"$line\" with numbers"
    }
    regexp {^\[expr \{(.*)\}\]$} $value -> value
    set sign [expr {$command eq "set_input_delay" ? "+" : "-"}]
    foreach {bound arrival} {max late_arrival min early_arrival} {
        if {$side eq "" || $side eq $bound} {
            lappend result "$command -clock $clock -$bound \[expr {$value $sign \$$arrival}\] $objects"
        }
    }
    incr rewritten
}
if {!$rewritten} {
    error "$source_sdc: no port delay counts from the clock arrival"
}
set corner_names {slow "slow corner (1.08 V, 125 C, wire capacitance x1.12)" typ "typical corner (1.20 V, 25 C)"
    fast "fast corner (1.32 V, -40 C, wire capacitance x0.88)"}
set result [linsert $result 1 "# [string toupper [dict get $corner_names $corner] 0 0], written by make handoff"]
set handle [open $target_sdc w]
puts $handle [join $result \n]
close $handle
puts "$target_sdc: $rewritten port delays with the clock arrival as numbers"
