# Timing of one level at one corner, extracted without and with its metal fill

set level $::env(LEVEL)
set corner $::env(CORNER)
set check $::env(CHECK)
set side [dict get {setup max hold min} $check]
set count $::env(COUNT)
set out $::env(OUT)
set rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules

# The layout tool's database is of a newer schema than OpenROAD reads, so
# the layout comes in as DEF
foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)
foreach lib $::env(LIBS) {
    read_liberty $lib
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set report [open $out.txt w]
puts $report "session $level $corner $check"

proc extract_and_read {name} {
    global rules out
    extract_parasitics -ext_model_file $rules
    write_spef $out.$name.spef
    read_spef $out.$name.spef
}

proc worst_endpoints {side count} {
    set found {}
    foreach end [find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
        lappend found [list [get_full_name [get_property $end endpoint]] [get_property $end slack]]
    }
    return [lrange [lsort -real -index 1 $found] 0 [expr {$count - 1}]]
}

proc endpoint_slack {name side} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [get_ports $name]
    }
    return [get_property $pin slack_$side]
}

# Without fill. The port budgets ask for the clock arrival, so the wires
# are read before the constraints.
extract_and_read base
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

set base [worst_endpoints $side $count]
if {![llength $base]} {
    puts "FAIL no timed endpoint before fill"
    exit 1
}
puts $report "base worst [lindex $base 0 1]"
report_checks -path_delay $side -format full_clock_expanded -fields {input_pins slew cap fanout} -digits 4 \
    > $out.base.rpt

# Fill as grounded special wires of a net of its own
set fill_net [odb::dbNet_create $block fill_ground]
$fill_net setSpecial
$fill_net setSigType GROUND
set fill_wire [odb::dbSWire_create $fill_net ROUTED]
set units [$block getDbUnitsPerMicron]
set added 0
set handle [open $::env(SHAPES)]
while {[gets $handle line] >= 0} {
    if {[string match #* $line]} {
        continue
    }
    lassign $line layer_name x1 y1 x2 y2
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} {
        puts "FAIL no layer $layer_name in the database"
        exit 1
    }
    odb::dbSBox_create $fill_wire $layer [expr {round($x1 * $units)}] [expr {round($y1 * $units)}] \
        [expr {round($x2 * $units)}] [expr {round($y2 * $units)}] FILLWIRE
    incr added
}
close $handle
puts $report "fill shapes $added"

# With fill
extract_and_read fill
set filled [worst_endpoints $side $count]
puts $report "fill worst [lindex $filled 0 1]"
report_checks -path_delay $side -to [lindex $base 0 0] -format full_clock_expanded \
    -fields {input_pins slew cap fanout} -digits 4 > $out.fill.rpt
foreach entry $base {
    lassign $entry name slack
    puts $report "endpoint $name $slack [endpoint_slack $name $side]"
}
foreach entry $filled {
    lassign $entry name slack
    puts $report "filled $name $slack"
}
close $report
puts "fill timing $level $corner $check: done"
