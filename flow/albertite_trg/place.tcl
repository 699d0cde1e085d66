# albertite_trg global placement, capture registers, scan chains, spares

source flow/albertite_trg/capture_place.tcl
source flow/albertite_trg/spares.tcl

set capture [capture_registers]

global_placement -timing_driven -density $placement_density

# Capture registers at their SRAM's pins before the chains are made, so that
# stitching by location keeps their links local
place_capture_registers $capture $sram_halo $reports/capture_registers.txt
global_placement -incremental -density $placement_density

# Chains by location, then the placement again with the scan wires
scan_stitch $scan_inputs $scan_outputs $scan_domains $scan_first_stage $scan_unchained \
    $reports/scan_chains.txt
global_placement -incremental -density $placement_density
release_capture_registers $capture

# Spares once the chains are made, so that none joins them
place_spares $spare_groups $spare_mix $reports/spares.txt

check_constrained $reports/4_gplace.unconstrained.rpt
check_macros
check_supplies $supply_nets grid

# Each reset group gets a planned tree from its own place
source flow/albertite_trg/reset_trees.tcl
build_reset_trees $reports/reset_trees.txt
