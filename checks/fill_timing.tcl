# Slack of every timed endpoint of one level in one mode and corner, on parasitics without or with its metal fill

set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set side $::env(SIDE)
set out $::env(OUT)

foreach lef $::env(LEFS) {
    read_lef $lef
}
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_def $::env(DEF)

# The port budgets ask for the clock arrival, so the wires must be read first
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc constraints/$level.$mode.sdc
set_propagated_clock [all_clocks]

# Sign-off's analysis settings
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

set report [open $out.txt w]
puts $report "session $level $mode $corner $side"
puts $report "parasitics $::env(SPEF)"

with_output_to_variable text { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
    puts "FAIL no parasitic annotation report: $text"
    exit 1
}
puts $report "unannotated $unannotated"

with_output_to_variable text [list report_worst_slack -$side -digits 6]
if {![regexp {worst slack \S+ (-?[0-9.]+)} $text -> worst]} {
    puts "FAIL no worst slack from the timer: $text"
    exit 1
}
puts $report "worst $worst"

# One path to each endpoint. Every endpoint is a pin or a port, so their
# number bounds the count in each path group.
set block [ord::get_db_block]
set limit [expr {[llength [$block getITerms]] + [llength [$block getBTerms]] + 1}]
set paths [find_timing_paths -path_delay $side -group_path_count $limit -endpoint_path_count 1 \
    -unique_paths_to_endpoint]
puts $report "paths [llength $paths]"
foreach path $paths {
    puts $report "endpoint [get_full_name [get_property $path endpoint]] [format %.6f [get_property $path slack]]"
}
puts $report end
close $report

report_checks -path_delay $side -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {input_pins slew cap fanout} -digits 4 > $out.rpt
puts "fill timing $level $mode $corner $side: [llength $paths] paths, worst slack $worst"
