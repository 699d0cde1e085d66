# Timebase interface of the macro at chip level, from the hand-off views
# alone: setup in a slow session, hold in a fast one

set corner $::env(CORNER)
set side $::env(SIDE)
set folder $::env(HANDOFF)
set out $::env(OUT)
set top albertite_trg
set macro u_macro
set failures 0
proc fail {text} {
    global failures
    puts "FAIL $text"
    incr failures
}

# Clock and the timebase's share of the period outside the macro
set period 7.111
set budget [expr {0.65 * $period}]

# Latency that the integration notes ask of the timebase's clock, in the
# table's column counted from the macro's clk pin
set handle [open $::env(NOTES)]
set lines [split [read $handle] \n]
close $handle
set rows {}
set inside 0
foreach line $lines {
    if {[string match {*list-table:: Mean clock insertion at the port registers*} $line]} {
        set inside 1
    } elseif {$inside && [regexp {^\s+\* - (.*)$} $line -> cell]} {
        lappend rows [list [string trim $cell]]
    } elseif {$inside && [llength $rows] && [regexp {^\s+- (.*)$} $line -> cell]} {
        lset rows end [concat [lindex $rows end] [list [string trim $cell]]]
    } elseif {$inside && [regexp {^\S} $line]} {
        break
    }
}
set column [lsearch -glob [lindex $rows 0] {*from the ``clk`` pin*}]
set latency ""
foreach row [lrange $rows 1 end] {
    if {$column > 0 && [string map {typical typ} [lindex [split [lindex $row 0]] 0]] eq $corner} {
        set latency [lindex $row $column]
    }
}
if {![string is double -strict $latency]} {
    error "$::env(NOTES): no insertion from the clk pin at the $corner corner in the table of the port registers"
}
puts "budget run, $corner corner, [expr {$side eq "max" ? "setup" : "hold"}]: timebase clock latency $latency ns from the macro's clk pin, $budget ns outside"

# Views: the kit's cells, the macro by its abstract and timing model
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $folder/$top.lef
read_liberty $::env(CELL_LIB)
read_liberty $folder/${top}_$corner.lib

# Chip netlist: the macro, a timebase register on every trig_* port and
# the sg13g2_buf_4 that the macro's constraints assume on clk. The buffer
# drives the macro's clk pin and the timebase's clock tree alike, so both
# count from that pin.
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
    error "$folder/$top.lef: no macro $top"
}
set buses [dict create]
set directions [dict create]
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {![string match trig_* $name]} {
        continue
    }
    set base $name
    set bit ""
    regexp {^(.+)\[(\d+)\]$} $name -> base bit
    dict set directions $base [string tolower [$mterm getIoType]]
    if {$bit ne ""} {
        dict lappend buses $base $bit
    } else {
        dict set buses $base {}
    }
}
if {[dict get $directions trig_arm] ne "input" || [llength [dict keys $directions]] < 2} {
    error "$folder/$top.lef: trig_arm input and trig_* outputs wanted, found [dict keys $directions]"
}
set declarations {}
set connections {}
set registers {}
set timebase_pins {}
dict for {base bits} $buses {
    if {[llength $bits]} {
        set high [tcl::mathfunc::max {*}$bits]
        lappend declarations "  wire \[$high:0\] $base;"
        set names [lmap bit $bits {format "%s\[%d\]" $base $bit}]
    } else {
        lappend declarations "  wire $base;"
        set names [list $base]
    }
    lappend connections "    .$base\($base\)"
    foreach name $names {
        set register "u_timebase_[string map {[ _ ] {}} $name]"
        if {[dict get $directions $base] eq "input"} {
            lappend registers "  sg13g2_dfrbpq_1 $register (.D(arm_request), .CLK(clk_macro), .RESET_B(timebase_reset_n), .Q($name));"
            lappend timebase_pins [list $register/Q $macro/$name]
        } else {
            lappend registers "  sg13g2_dfrbpq_1 $register (.D($name), .CLK(clk_macro), .RESET_B(timebase_reset_n), .Q());"
            lappend timebase_pins [list $macro/$name $register/D]
        }
    }
}
file mkdir $out
set handle [open $out/chip_$corner.v w]
puts $handle "module timebase_chip (clk, timebase_reset_n, arm_request);"
puts $handle "  input clk, timebase_reset_n, arm_request;"
puts $handle "  wire clk_macro;"
puts $handle [join $declarations \n]
puts $handle "  sg13g2_buf_4 u_clock_driver (.A(clk), .X(clk_macro));"
puts $handle "  $top $macro (\n    .clk(clk_macro),\n[join $connections ,\n]\n  );"
puts $handle [join $registers \n]
puts $handle "endmodule"
close $handle
read_verilog $out/chip_$corner.v
link_design timebase_chip

# Clock, with the specification's uncertainty and 5% on-chip variation
create_clock -name clk -period $period [get_ports clk]
set_propagated_clock [get_clocks clk]
set_clock_uncertainty -setup 0.21 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The macro's model was written with these derates in force, so it is not
# derated a second time
set_timing_derate -early 1.0 -cell_delay [get_cells $macro]
set_timing_derate -late 1.0 -cell_delay [get_cells $macro]

# The chip's tree from the macro's clk pin to the timebase's registers
# stands as a wire of the notes' latency, which is derated like any other
set clock_root [get_pins u_clock_driver/X]
foreach pin [get_pins u_timebase_*/CLK] {
    set_assigned_delay -net -from $clock_root -to $pin $latency
}

# The budget outside the macro: every trig_* wire takes the whole of it in
# max paths and none in min paths. It is a figure of the specification, like
# a port delay, so it is kept out of the derates.
foreach pair $timebase_pins {
    lassign $pair from to
    set_assigned_delay -net -max -from [get_pins $from] -to [get_pins $to] $budget
    set_assigned_delay -net -min -from [get_pins $from] -to [get_pins $to] 0.0
    set net [get_nets -of_objects [get_pins $to]]
    set_timing_derate -early 1.0 -net_delay $net
    set_timing_derate -late 1.0 -net_delay $net
}

# Reset of the timebase and the arm request are left unconstrained
set_false_path -from [get_ports {timebase_reset_n arm_request}]

if {[info exists ::env(OVERRIDE)] && $::env(OVERRIDE) ne ""} {
    puts "override: $::env(OVERRIDE)"
    source $::env(OVERRIDE)
}

# Every timebase path timed, the worst of each direction reported
set check [expr {$side eq "max" ? "setup" : "hold"}]
set unconstrained 0
foreach pair $timebase_pins {
    lassign $pair from to
    if {![llength [find_timing_paths -from [get_pins $from] -to [get_pins $to] -path_delay $side]]} {
        incr unconstrained
    }
}
if {$unconstrained} {
    fail "$unconstrained of [llength $timebase_pins] timebase paths not timed"
}
foreach {direction through} [list "macro to timebase" [get_pins u_timebase_*/D] "timebase to macro" [get_pins $macro/trig_arm]] {
    set ends [find_timing_paths -through $through -path_delay $side -group_path_count 1]
    if {![llength $ends]} {
        fail "$direction: no $check path"
        continue
    }
    set end [lindex $ends 0]
    set slack [get_property $end slack]
    set text [format "%s %s: worst slack %.3f ns at %s" $direction $check $slack [get_full_name [get_property $end endpoint]]]
    if {$slack < 0} {
        fail $text
    } else {
        puts "pass $text"
    }
    report_checks -through $through -path_delay $side -format full_clock_expanded -digits 3
}

if {$failures} {
    puts "budget run $corner: $failures failures"
    exit 1
}
puts "budget run $corner: pass"
