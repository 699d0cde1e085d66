# trg_channel global placement and scan chains

global_placement -timing_driven -density $placement_density

# Chains by location, then the placement again with the scan wires
scan_stitch $scan_inputs $scan_outputs $scan_domains $scan_first_stage $scan_unchained \
    $reports/scan_chains.txt
global_placement -incremental -density $placement_density

check_constrained $reports/4_gplace.unconstrained.rpt
check_macros
check_supplies $supply_nets grid
