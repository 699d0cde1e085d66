# Hand-off views of a routed level, in a session with one corner

source flow/lib/setup.tcl

set handoff $::env(HANDOFF)
set corner $corners

# Parasitics from the corner's extraction rules
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(RULES)
write_spef $handoff/${level}_$corner.spef

if {"lib" in $::env(HANDOFF_VIEWS)} {
    read_spef $handoff/${level}_$corner.spef

    # Port budgets again, now that the clock arrival at the port registers
    # comes from the extracted wires. The final database carries no stage
    # number, so the built tree is stated here.
    set ::clock_tree_built 1
    flow_constraints 0
    write_timing_model -library_name ${level}_$corner $handoff/${level}_$corner.lib
}

if {"lef" in $::env(HANDOFF_VIEWS) && $corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $handoff/$level.lef
}
