# Worst paths of one level, mode and corner, timed as sign-off times them.
# CHECK is setup, hold, or setupreg: the setup paths from a register's clock
# pin to another register's data input (the asynchronous reset pins left
# out, whose checks are recovery), so that the datapath shows apart from
# the ports and resets.

set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set check $::env(CHECK)
set count $::env(COUNT)
set side [dict get {setup max hold min setupreg max} $check]

puts "worst paths: $level, $mode mode, $corner corner, $check"
puts "netlist: $::env(NETLIST)"
puts "parasitics: $::env(SPEF)"

foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $level

# The port budgets ask for the clock arrival, so the wires must be read first
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc constraints/$level.$mode.sdc
set_propagated_clock [all_clocks]

# Sign-off's analysis settings
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Agreement with sign-off's own report of the same layout
with_output_to_variable text [list report_worst_slack -$side -digits 4]
if {![regexp {worst slack \S+ (-?[0-9.]+)} $text -> ours]} {
    puts "FAIL no worst slack from the timer: $text"
    exit 1
}
set handle [open $::env(SIGNOFF_REPORT)]
set report [read $handle]
close $handle
set theirs ""
foreach {-> slack} [regexp -all -inline -line {^\s*(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)} $report] {
    if {$theirs eq "" || $slack < $theirs} {
        set theirs $slack
    }
}
if {$theirs eq ""} {
    puts "FAIL no slack in $::env(SIGNOFF_REPORT)"
    exit 1
}
set difference [expr {abs($ours - $theirs)}]
set text [format "%s worst slack %.4f ns, sign-off %.4f ns (%s), %.1f ps apart, limit 10 ps" \
    $check $ours $theirs $::env(SIGNOFF_REPORT) [expr {1000 * $difference}]]
if {$difference > 0.010} {
    puts "FAIL $text"
    exit 1
}
puts "pass $text"

# Worst paths, with input pins so that wire and cell delays show apart
set scope {}
if {$check eq "setupreg"} {
    set ends {}
    foreach pin [all_registers -edge_triggered -data_pins] {
        if {[get_property $pin lib_pin_name] ni {RESET_B SET_B}} {
            lappend ends $pin
        }
    }
    set starts [all_registers -edge_triggered -clock_pins]
    if {![llength $ends] || ![llength $starts]} {
        puts "FAIL no register data or clock pins"
        exit 1
    }
    puts "registers: [llength $starts] clock pins, [llength $ends] data pins"
    set scope [list -from $starts -to $ends]
}
report_checks -path_delay $side {*}$scope -group_path_count $count -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {input_pins slew cap fanout} -digits 4 > $::env(OUT)
puts "paths: $::env(OUT)"
