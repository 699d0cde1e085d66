# Worst paths through the nets that release 1.4's ECO made or routed again,
# on sign-off's netlist and parasitics of the ECO's top, timed as sign-off
# times them, one mode and corner a session

foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design albertite_trg
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc constraints/albertite_trg.$::env(MODE).sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1

set nets [get_nets -quiet eco_*]
if {[llength $nets] != 9} {
    puts "FAIL [llength $nets] nets of the ECO found, it makes 9"
    exit 1
}
set side [dict get {setup max hold min} $::env(CHECK)]
puts "eco paths: $::env(MODE) mode, $::env(CORNER) corner, $::env(CHECK), through the ECO's 9 new nets"
report_checks -through $nets -path_delay $side -group_path_count 5 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {cap slew fanout} -digits 3
with_output_to_variable text {report_checks -through $nets -path_delay $side -format end}
puts $text
