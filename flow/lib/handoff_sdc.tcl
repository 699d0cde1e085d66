# Stand-alone constraints of the top for one mode and corner, and in
# functional mode the clock insertion of the corner's timing model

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

# Early and late arrival of a clock's rising or falling edge at a pin
proc edge_arrival {clock pin edge} {
    set pattern [expr {$edge eq "rise" ? "^\\($clock \\^\\) r (\\S+):(\\S+)" : "^\\($clock v\\) r \\S+ f (\\S+):(\\S+)"}]
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    foreach line [split $text \n] {
        if {[regexp $pattern $line -> early late] && $late ne "---"} {
            return [list $early $late]
        }
    }
    error "no $edge arrival of $clock at [get_full_name $pin]: $text"
}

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
lassign [edge_arrival $clock $reference rise] early late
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
set corner_names {slow "slow corner (1.08 V, 125 C, maximum RC)" typ "typical corner (1.20 V, 25 C)"
    fast "fast corner (1.32 V, -40 C, minimum RC)"}
set result [linsert $result 1 "# [string toupper [dict get $corner_names $corner] 0 0], written by make handoff"]
set handle [open $target_sdc w]
puts $handle [join $result \n]
close $handle
puts "$target_sdc: $rewritten port delays with the clock arrival as numbers"

if {$mode eq "func"} {
    # Clock insertion to the port registers, for the chip's clock tree builder:
    # the mean rising arrival, as the port budgets count it. No port register
    # takes the falling edge, so that one is the reference register's.
    set insertion [mean_clock_arrival $clock]
    lassign [edge_arrival $clock $reference fall] fall_early fall_late
    set clock_object [lindex [get_clocks $clock] 0]
    set half [expr {[get_property $clock_object period] * [lindex [$clock_object waveform] 1] / [$clock_object period]}]
    set insertion_fall [expr {($fall_early + $fall_late) / 2 - $half}]
    puts [format "%s %s: insertion %.6f rising, %.6f falling" $mode $corner $insertion $insertion_fall]

    # Both clock tree path groups of the clock pin take these values
    set liberty $::env(LIBERTY)
    set handle [open $liberty]
    set text [read $handle]
    close $handle
    set pin_at [string first "pin(\"$clock\") \{" $text]
    if {$pin_at < 0} {
        error "$liberty: no pin $clock"
    }
    foreach type {min_clock_tree_path max_clock_tree_path} {
        set type_at [string first "timing_type : $type;" $text $pin_at]
        set start [string last "timing() \{" $text $type_at]
        if {$type_at < 0 || $start < $pin_at} {
            error "$liberty: no $type group on pin $clock"
        }
        set depth 0
        for {set end $start} {$end < [string length $text]} {incr end} {
            set character [string index $text $end]
            if {$character eq "\{"} {
                incr depth
            } elseif {$character eq "\}" && [incr depth -1] == 0} {
                break
            }
        }
        set group [format "timing() \{\n        timing_sense : positive_unate;\n        timing_type : %s;\n" $type]
        append group [format "        cell_rise(scalar) \{\n          values(\"%.5f\");\n        \}\n" $insertion]
        append group [format "        cell_fall(scalar) \{\n          values(\"%.5f\");\n        \}\n      \}" $insertion_fall]
        set text [string replace $text $start $end $group]
    }
    set handle [open $liberty w]
    puts -nonewline $handle $text
    close $handle
    puts "$liberty: clock tree paths of $clock set to the insertion"
}
