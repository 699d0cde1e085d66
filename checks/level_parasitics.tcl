# Netlist and parasitics of one level's layout for the flat checks:
# extracted where it is routed, else estimated from the placement

foreach lef $::env(LEFS) {
    read_lef $lef
}
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_def $::env(DEF)

# Clock nets take the clock wire's RC in the estimate, as in the flow
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Both files come from the same database, so their net names agree
write_verilog $::env(OUT).v
if {$::env(ROUTED)} {
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
    write_spef $::env(OUT).spef
    puts "parasitics of $::env(DEF) extracted with the platform's rules into $::env(OUT).spef"
} else {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics -placement -spef_file $::env(OUT).spef
    puts "parasitics of $::env(DEF) estimated from the placement into $::env(OUT).spef"
}
