# Clock insertion from the clk pin into one corner's timing model

set corner $::env(CORNER)
set liberty $::env(LIBERTY)
set clock clk

# Layout as sign-off timed it: its netlist and parasitics, the tiles and SRAMs
# by their models
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(LAYOUT)
read_spef $::env(PARASITICS)

# The insertion is timed with the driver taken off. The project's constraints
# put a sg13g2_buf_4 on clk, whose delay and slew belong to the chip's side of
# the pin, and the timer has no command that removes a driving cell once set.
# So the constraints are read without it, as the model's arcs were written.
set handle [open $::env(SDC)]
set lines [split [read -nonewline $handle] \n]
close $handle
set kept [lsearch -all -inline -not $lines {set_driving_cell *}]
if {[llength $kept] == [llength $lines]} {
    error "$::env(SDC): no driving cell to take off"
}
set sdc $::env(WORK)/insertion_$corner.sdc
set handle [open $sdc w]
puts $handle [join $kept \n]
close $handle
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Rising edge: the mean over the port registers, as the port budgets count it
set insertion [mean_clock_arrival $clock]
if {$insertion <= 0} {
    error "no clock arrival at the registers of $clock"
}

# Falling edge: no port register takes it, so it is taken at the register
# that the constraints chose as the reference of the port delays
write_sdc $sdc.effective
set handle [open $sdc.effective]
set references [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} [read $handle]]]
close $handle
file delete $sdc.effective
if {[llength $references] != 1} {
    error "$sdc: [llength $references] reference pins of the port delays, one wanted: $references"
}
regexp {\{([^\}]+)\}} [lindex $references 0] -> reference_name
with_output_to_variable text [list report_arrival -digits 6 [get_pins $reference_name]]
if {![regexp -line "^\\($clock v\\) r \\S+ f (\\S+):(\\S+)" $text -> fall_early fall_late] || $fall_late eq "---"} {
    error "no falling arrival of $clock at $reference_name: $text"
}
set clock_object [lindex [get_clocks $clock] 0]
set half [expr {[get_property $clock_object period] * [lindex [$clock_object waveform] 1] / [$clock_object period]}]
set insertion_fall [expr {($fall_early + $fall_late) / 2 - $half}]
puts [format "insertion %s: %s from its pin %.6f ns rising, %.6f ns falling (at %s)" \
    $corner $clock $insertion $insertion_fall $reference_name]

# Both clock tree path groups of the clock pin take these values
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
puts "$liberty: clock tree paths of $clock set to the insertion from its pin"
